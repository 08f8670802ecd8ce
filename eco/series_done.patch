diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -8,6 +8,8 @@
     "rtl/bb_band.sv",
     "rtl/bb_clock_gate.sv",
     "rtl/bb_clock_mux.sv",
+    "rtl/bb_event_rx.sv",
+    "rtl/bb_event_tx.sv",
     "rtl/bb_frame_timer.sv",
     "rtl/bb_front_end.sv",
     "rtl/bb_pass_engine.sv",
@@ -94,7 +96,8 @@
       "+test=reset_bus",
       "+test=settings",
       "+test=access",
-      "+test=scan_clock"
+      "+test=scan_clock",
+      "+test=series_done"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/bb_model_pkg.sv b/model/bb_model_pkg.sv
--- a/model/bb_model_pkg.sv
+++ b/model/bb_model_pkg.sv
@@ -300,4 +300,148 @@
     end
   endfunction
 
+  // bus registers
+
+  localparam logic [23:0] ID_MARK = 24'h5CAF01;
+  localparam logic [3:0]  ID_REVISION = 4'd1;
+  localparam logic [31:0] STATUS_BITS = 32'h0000_0FF1;
+  localparam logic [31:0] IRQ_ENABLE_BITS = 32'h0000_0FF1;
+
+  function automatic logic [31:0] id_value(input int taps);
+    return {ID_MARK, ID_REVISION, 4'(taps)};
+  endfunction
+
+  function automatic logic irq_level(input logic [31:0] status, input logic [31:0] enable);
+    return |(status & enable & IRQ_ENABLE_BITS);
+  endfunction
+
+  // end of a series
+
+  typedef enum int {SERIES_FINISHED, SERIES_CUT, SERIES_SAMPLE_RESET, SERIES_CORE_RESET} series_end_t;
+
+  // A series raises one done event if any of its passes dumped, and none otherwise.
+  // A core reset loses the passes in flight and their event.
+  function automatic int series_events(input series_end_t how, input int dumped);
+    if (how == SERIES_CORE_RESET)
+      return 0;
+    return (dumped > 0) ? 1 : 0;
+  endfunction
+
+  // Bounds of BAND_STATS.passes once a series has ended, from the passes that dumped.
+  // A cut counts passes complete at the cut, so up to two in flight may be missing.
+  // A series without a dump leaves the previous figure.
+  function automatic void series_stats(input series_end_t how, input int count, input int dumped, input int previous,
+                                       output int low, output int high);
+    case (how)
+      SERIES_FINISHED: begin
+        low = count;
+        high = count;
+      end
+      SERIES_CUT: begin
+        low = (dumped > 2) ? dumped - 2 : 0;
+        high = dumped;
+      end
+      SERIES_SAMPLE_RESET: begin
+        low = (dumped > 0) ? dumped : previous;
+        high = low;
+      end
+      default: begin
+        low = 0;
+        high = 0;
+      end
+    endcase
+  endfunction
+
+  // done events seen through STATUS
+
+  localparam real DONE_SPACING_CYCLES = 128.0;
+
+  // A done event of band b is raised in the core domain at some time e and sets STATUS
+  // between e + latency_low and e + latency_high. The bench only sees the bit at reads,
+  // so each event is known to have reached STATUS within a window. The class keeps those
+  // windows and judges spacing, counts and the value of each read.
+  class bb_done_model;
+
+    real     core_period;
+    real     latency_low;
+    real     latency_high;
+
+    // last time each band's bit was known clear, and whether it is owed a new event
+    realtime clear_time [4];
+    bit      known_clear [4];
+    realtime arrival_low [4][$];
+    realtime arrival_high [4][$];
+    int      seen [4];
+
+    function new(input real core_ns, input real bus_ns);
+      core_period = core_ns;
+
+      // three hclk stages and the edge, guard of up to eight core cycles, the register
+      latency_low = 2.0 * bus_ns;
+      latency_high = 12.0 * core_ns + 7.0 * bus_ns;
+      for (int band = 0; band < 4; band++) begin
+        clear_time[band] = 0;
+        known_clear[band] = 1;
+        seen[band] = 0;
+      end
+    endfunction
+
+    // a clearing write or a bus reset, whose effect lands at start or later
+    function void cleared(input logic [3:0] bands, input realtime start);
+      for (int band = 0; band < 4; band++)
+        if (bands[band]) begin
+          clear_time[band] = start;
+          known_clear[band] = 1;
+        end
+    endfunction
+
+    // A read of STATUS that ended at finish. Returns the bands whose bit shows an event
+    // not seen before, each with its window of arrival.
+    function logic [3:0] read(input logic [3:0] done, input realtime start, input realtime finish);
+      logic [3:0] fresh;
+
+      fresh = '0;
+      for (int band = 0; band < 4; band++) begin
+        if (done[band] && known_clear[band]) begin
+          fresh[band] = 1'b1;
+          arrival_low[band].push_back(clear_time[band]);
+          arrival_high[band].push_back(finish);
+          known_clear[band] = 0;
+          seen[band]++;
+        end else if (!done[band]) begin
+          known_clear[band] = 1;
+          clear_time[band] = start;
+        end
+      end
+      return fresh;
+    endfunction
+
+    // narrows the window of the last event of a band to a known arrival
+    function void arrived(input int band, input realtime low, input realtime high);
+      int last;
+
+      last = arrival_low[band].size() - 1;
+      if (last < 0)
+        return;
+      if (low > arrival_low[band][last])
+        arrival_low[band][last] = low;
+      if (high < arrival_high[band][last])
+        arrival_high[band][last] = high;
+    endfunction
+
+    // Two events of a band are at least 128 core cycles apart. The check fails only if
+    // every pair of raise times that fits both windows is closer than that.
+    function bit spacing_broken(input int band, output realtime apart);
+      int last;
+
+      last = arrival_low[band].size() - 1;
+      apart = 0;
+      if (last < 1)
+        return 0;
+      apart = (arrival_high[band][last] - latency_low) - (arrival_low[band][last - 1] - latency_high);
+      return apart < DONE_SPACING_CYCLES * core_period;
+    endfunction
+
+  endclass
+
 endpackage
diff -ruN a/rtl/bb_event_rx.sv b/rtl/bb_event_rx.sv
--- a/rtl/bb_event_rx.sv
+++ b/rtl/bb_event_rx.sv
@@ -0,0 +1,44 @@
+module bb_event_rx #(
+  parameter int WIDTH = 4
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             peer_rst_n,
+  input  logic [WIDTH-1:0] toggle,
+  output logic [WIDTH-1:0] event_valid
+);
+
+  logic             peer_up;
+  logic [WIDTH-1:0] toggle_sync;
+  logic [WIDTH-1:0] toggle_seen;
+
+  bb_sync #(.STAGES(2)) u_peer_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(peer_rst_n),
+    .q(peer_up)
+  );
+
+  for (genvar i = 0; i < WIDTH; i++) begin : g_lane
+    bb_sync #(.STAGES(3)) u_toggle_sync (
+      .clk(clk),
+      .rst_n(rst_n),
+      .d(toggle[i]),
+      .q(toggle_sync[i])
+    );
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      toggle_seen <= '0;
+    end else if (!peer_up) begin
+      toggle_seen <= '0;
+    end else begin
+      toggle_seen <= toggle_sync;
+    end
+  end
+
+  // left unregistered, as the status bit that takes it is a flop
+  assign event_valid = {WIDTH{peer_up}} & (toggle_sync ^ toggle_seen);
+
+endmodule
diff -ruN a/rtl/bb_event_tx.sv b/rtl/bb_event_tx.sv
--- a/rtl/bb_event_tx.sv
+++ b/rtl/bb_event_tx.sv
@@ -0,0 +1,51 @@
+module bb_event_tx #(
+  parameter int WIDTH = 4,
+  parameter int GUARD = 8
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             peer_rst_n,
+  input  logic [WIDTH-1:0] event_valid,
+  output logic [WIDTH-1:0] toggle
+);
+
+  logic                     peer_up;
+  logic [WIDTH-1:0]         pending;
+  logic [WIDTH-1:0]         flip;
+  logic [$clog2(GUARD)-1:0] guard_count;
+  logic                     guard_idle;
+
+  bb_sync #(.STAGES(2)) u_peer_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(peer_rst_n),
+    .q(peer_up)
+  );
+
+  // the lanes share one guard, so after a flip of any lane every lane waits GUARD cycles
+  // and an event that meets a waiting one of its lane is merged with it
+  assign guard_idle = (guard_count == '0);
+  assign flip = (pending | event_valid) & {WIDTH{guard_idle}};
+
+  // events are dropped while the receiver is in reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      toggle <= '0;
+      pending <= '0;
+      guard_count <= '0;
+    end else if (!peer_up) begin
+      toggle <= '0;
+      pending <= '0;
+      guard_count <= '0;
+    end else begin
+      toggle <= toggle ^ flip;
+      pending <= (pending | event_valid) & ~flip;
+      if (|flip) begin
+        guard_count <= $bits(guard_count)'(GUARD - 1);
+      end else if (!guard_idle) begin
+        guard_count <= guard_count - 1'b1;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/bb_regs.sv b/rtl/bb_regs.sv
--- a/rtl/bb_regs.sv
+++ b/rtl/bb_regs.sv
@@ -12,6 +12,7 @@
   input  logic [16:0]      frame_data,
   input  logic             overrun_valid,
   input  logic [3:0]       overrun_mask,
+  input  logic [3:0]       done_valid,
   output logic             irq,
 
   output logic [3:0][31:0] fe_cfg_freq,
@@ -28,12 +29,14 @@
   localparam logic [6:2] ADDR_FRAME = 5'h03;
   localparam logic [6:2] ADDR_FE_UPDATE = 5'h04;
 
-  localparam logic [31:0] ID_VALUE = {24'h5CAF01, 4'h0, 4'(bb_pkg::TAPS)};
+  localparam logic [31:0] ID_VALUE = {24'h5CAF01, 4'h1, 4'(bb_pkg::TAPS)};
 
   logic        status_frame;
   logic [3:0]  status_overrun;
+  logic [3:0]  status_done;
   logic        enable_frame;
   logic [3:0]  enable_overrun;
+  logic [3:0]  enable_done;
   logic [15:0] frame_number;
   logic        frame_half;
   logic        frame_loaded;
@@ -53,9 +56,11 @@
     if (!rst_n) begin
       status_frame <= 1'b0;
       status_overrun <= '0;
+      status_done <= '0;
     end else begin
       status_frame <= (status_frame & ~(status_write & reg_wdata[0])) | frame_valid;
       status_overrun <= (status_overrun & ~({4{status_write}} & reg_wdata[7:4])) | (overrun_mask & {4{overrun_valid}});
+      status_done <= (status_done & ~({4{status_write}} & reg_wdata[11:8])) | done_valid;
     end
   end
 
@@ -63,9 +68,11 @@
     if (!rst_n) begin
       enable_frame <= 1'b0;
       enable_overrun <= '0;
+      enable_done <= '0;
     end else if (reg_write && reg_addr == ADDR_IRQ_ENABLE) begin
       enable_frame <= reg_wdata[0];
       enable_overrun <= reg_wdata[7:4];
+      enable_done <= reg_wdata[11:8];
     end
   end
 
@@ -73,7 +80,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= (status_frame & enable_frame) | (|(status_overrun & enable_overrun));
+      irq <= (status_frame & enable_frame) | (|(status_overrun & enable_overrun)) | (|(status_done & enable_done));
     end
   end
 
@@ -211,8 +218,8 @@
     reg_rdata = 32'd0;
     case (reg_addr)
       ADDR_ID: reg_rdata = ID_VALUE;
-      ADDR_STATUS: reg_rdata = {24'd0, status_overrun, 3'd0, status_frame};
-      ADDR_IRQ_ENABLE: reg_rdata = {24'd0, enable_overrun, 3'd0, enable_frame};
+      ADDR_STATUS: reg_rdata = {20'd0, status_done, status_overrun, 3'd0, status_frame};
+      ADDR_IRQ_ENABLE: reg_rdata = {20'd0, enable_done, enable_overrun, 3'd0, enable_frame};
       ADDR_FRAME: reg_rdata = {frame_loaded, 14'd0, frame_half, frame_number};
       ADDR_FE_UPDATE: reg_rdata = {28'd0, update_pending};
       default: begin
diff -ruN a/rtl/bb_sequencer.sv b/rtl/bb_sequencer.sv
--- a/rtl/bb_sequencer.sv
+++ b/rtl/bb_sequencer.sv
@@ -9,6 +9,7 @@
 
   output logic                overrun_valid,
   output logic [3:0]          overrun_mask,
+  output logic [3:0]          series_done,
 
   output logic [3:0]          region_en,
   output logic [3:0]          pass_half,
@@ -851,6 +852,22 @@
     end
   end
 
+  // series ends
+  logic [3:0] dump_own;
+  logic [3:0] dump_cut_last;
+  logic [3:0] cut_drained;
+  logic [3:0] series_wrote;
+
+  // after a cut, the cut series' passes are the only slots left with the other series id
+  always_comb begin
+    for (int b = 0; b < BANDS; b++) begin
+      dump_own[b] = dump_take[b] && (slot_series[b][dump_slot[b]] == series_id[b]);
+      dump_cut_last[b] = dump_take[b] && (slot_series[b][dump_slot[b]] != series_id[b]) && !((dump_depth[b] > 3'd1) && (slot_series[b][dump_slot[b] + 2'd1] != series_id[b]));
+      cut_drained[b] = passes_open[b] == {8'd0, dump_own[b]};
+      series_wrote[b] = passes_done[b] != 9'd0;
+    end
+  end
+
   // series, passes and statistics
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -872,6 +889,7 @@
       code_length <= '0;
       overrun_valid <= 1'b0;
       overrun_mask <= 4'd0;
+      series_done <= 4'd0;
     end else begin
       overrun_valid <= |series_overrun;
       if (|series_overrun) begin
@@ -879,7 +897,10 @@
       end
 
       for (int b = 0; b < BANDS; b++) begin
-        if (series_cut[b] || series_finish[b]) begin
+        series_done[b] <= (series_finish[b] && series_wrote[b]) || (series_cut[b] && cut_drained[b]) || dump_cut_last[b];
+
+        // a series that a sample domain reset ends before its first fetch leaves the figures alone
+        if (series_cut[b] || (series_finish[b] && series_wrote[b])) begin
           stats_passes[b] <= passes_done[b];
           stats_interval[b] <= interval_max[b];
         end
diff -ruN a/rtl/scafell_bb.sv b/rtl/scafell_bb.sv
--- a/rtl/scafell_bb.sv
+++ b/rtl/scafell_bb.sv
@@ -138,6 +138,7 @@
   // sequencer and its memories
   logic                overrun_valid;
   logic [3:0]          overrun_mask;
+  logic [3:0]          series_done;
   logic [3:0]          region_en;
   logic [3:0]          pass_half;
   logic [3:0]          pass_start;
@@ -192,6 +193,7 @@
     .smp_in_reset(smp_in_reset),
     .overrun_valid(overrun_valid),
     .overrun_mask(overrun_mask),
+    .series_done(series_done),
     .region_en(region_en),
     .pass_half(pass_half),
     .pass_start(pass_start),
@@ -293,6 +295,27 @@
     .peer_in_reset()
   );
 
+  // series done events to the bus domain
+  logic [3:0] done_toggle;
+  logic [3:0] regs_done_valid;
+
+  // a band's toggle flips at most every 8 clk_core cycles (68 ns), longer than three hclk periods
+  bb_event_tx #(.WIDTH(4), .GUARD(8)) u_done_tx (
+    .clk(core_clk),
+    .rst_n(core_rst),
+    .peer_rst_n(bus_rst),
+    .event_valid(series_done),
+    .toggle(done_toggle)
+  );
+
+  bb_event_rx #(.WIDTH(4)) u_done_rx (
+    .clk(bus_clk),
+    .rst_n(bus_rst),
+    .peer_rst_n(core_rst),
+    .toggle(done_toggle),
+    .event_valid(regs_done_valid)
+  );
+
   // bus slave, registers and bridge
   logic [6:2]  reg_addr;
   logic        reg_write;
@@ -355,6 +378,7 @@
     .frame_data(regs_frame_data),
     .overrun_valid(regs_overrun_valid),
     .overrun_mask(regs_overrun_mask),
+    .done_valid(regs_done_valid),
     .irq(irq),
     .fe_cfg_freq(fe_cfg_freq),
     .fe_cfg_select(fe_cfg_select),
diff -ruN a/tb/bb_tb_ahb_master.sv b/tb/bb_tb_ahb_master.sv
--- a/tb/bb_tb_ahb_master.sv
+++ b/tb/bb_tb_ahb_master.sv
@@ -12,7 +12,7 @@
   input  logic        hresp
 );
 
-  localparam int BLOCK = 64;
+  localparam int BLOCK = 200;
   localparam int WAIT_LIMIT = 4000;
 
   typedef struct {
diff -ruN a/tb/scafell_bb_tb.sv b/tb/scafell_bb_tb.sv
--- a/tb/scafell_bb_tb.sv
+++ b/tb/scafell_bb_tb.sv
@@ -415,6 +415,11 @@
     end
   endtask
 
+  // done events seen through STATUS reads
+  bb_done_model done_model;
+  int           done_count [BANDS];
+  bit           done_checks = 1;
+
   // mirrors of the design's state
 
   logic [127:0] ctx_m [CHANNELS];
@@ -704,13 +709,14 @@
       @(posedge hclk);
     bus.check_enable = 1;
     bus_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h5CAF01)
+    if (id[31:8] !== ID_MARK)
       fail($sformatf("ID reads %08h", id));
     taps = int'(id[3:0]);
     if (taps < 6 || taps > 8)
       fail($sformatf("ID gives %0d taps", taps));
-    if (id[7:4] !== 4'd0)
-      fail($sformatf("ID reserved bits %08h", id));
+    if (id !== id_value(taps))
+      fail($sformatf("ID reads %08h, expected revision %0d", id, ID_REVISION));
+    done_model = new(core_period, bus_period);
   endtask
 
   task automatic set_band(input int band, input int first, input int count, input bit family, input int length);
@@ -831,11 +837,29 @@
   // Waits for frame event "frame + 1", predicts the series and checks every dump at a
   // fixed time after the mark.
   task automatic check_frame_body(input int frame, input int context_stride);
-    int longest;
-    int channels [$];
+    int         longest;
+    int         channels [$];
+    int         start_counts [BANDS];
+    int         low [BANDS];
+    int         high [BANDS];
+    logic [3:0] fresh;
+    realtime    cleared;
+    realtime    earliest;
 
     wait_frame(frame + 1);
     predict_frame_body(frame);
+
+    // A series' event comes a pass after its mark at the soonest, so only a clear that
+    // lands before that can demand it.
+    if (done_checks) begin
+      take_done(fresh, cleared);
+      start_counts = done_count;
+      earliest = mark_time[frame + 1] + DONE_SPACING_CYCLES * core_period + done_model.latency_low;
+      for (int band = 0; band < BANDS; band++) begin
+        high[band] = 1;
+        low[band] = (enable_m && count_m[band] > 0 && cleared < earliest) ? 1 : 0;
+      end
+    end
     longest = 0;
     for (int band = 0; band < BANDS; band++)
       if (enable_m && count_m[band] > longest)
@@ -850,6 +874,10 @@
       range_channels(band, channels);
       check_band_dumps_body(band, channels, "dump");
     end
+    if (done_checks) begin
+      take_done(fresh, cleared);
+      check_done_counts(start_counts, low, high, $sformatf("series of frame %0d", frame_number[frame]));
+    end
     if (context_stride > 0) begin
       channels.delete();
       for (int band = 0; band < BANDS; band++)
@@ -858,6 +886,15 @@
             channels.push_back((int'(base_m[band]) + index) % CHANNELS);
       check_contexts_body(channels, "context");
     end
+
+    // one event a series, and the next series cannot end before a pass after the next mark
+    if (done_checks && $realtime < mark_time[frame + 1] + SMP_PER_FRAME * smp_period + DONE_SPACING_CYCLES * core_period) begin
+      start_counts = done_count;
+      low = '{0, 0, 0, 0};
+      high = '{0, 0, 0, 0};
+      take_done(fresh, cleared);
+      check_done_counts(start_counts, low, high, $sformatf("after the series of frame %0d", frame_number[frame]));
+    end
   endtask
 
   // Channels of a cut series: the ones that ran form a prefix of the range.
@@ -905,6 +942,101 @@
     bus_write(ADDR_STATUS, 32'h0000_00F1);
   endtask
 
+  // done events and irq
+
+  bit           irq_done_only = 0;
+  realtime      status_zero_start = -1.0;
+  realtime      irq_rises [$];
+
+  // irq is registered on hclk, so a rise carries the time of its edge
+  always @(posedge irq)
+    irq_rises.push_back($realtime);
+
+  function automatic logic [3:0] note_status(input logic [31:0] status, input realtime start);
+    logic [3:0] fresh;
+    realtime    apart;
+    realtime    rise;
+    int         rises;
+
+    if ((status & ~STATUS_BITS) != 0)
+      fail($sformatf("STATUS reads %08h, reserved bits set", status));
+    fresh = done_model.read(status[11:8], start, $realtime);
+
+    // with only done bits enabled, a single rise of irq dates a single new event
+    if (irq_done_only && status_zero_start >= 0 && $countones(fresh) == 1) begin
+      rises = 0;
+      rise = 0;
+      foreach (irq_rises[index])
+        if (irq_rises[index] > status_zero_start) begin
+          rises++;
+          rise = irq_rises[index];
+        end
+      if (rises == 1)
+        for (int band = 0; band < BANDS; band++)
+          if (fresh[band])
+            done_model.arrived(band, rise - 2.0 * bus_period, rise);
+    end
+    status_zero_start = (status[11:8] == 0) ? start : -1.0;
+
+    for (int band = 0; band < BANDS; band++)
+      if (fresh[band]) begin
+        done_count[band]++;
+        if (done_model.spacing_broken(band, apart))
+          fail($sformatf("done events of band %0d at most %0.1f ns apart", band, apart));
+      end
+    return fresh;
+  endfunction
+
+  task automatic read_status(output logic [31:0] status);
+    realtime start;
+
+    start = $realtime;
+    bus_read(ADDR_STATUS, status);
+    void'(note_status(status, start));
+  endtask
+
+  // compares all but the done bits, which the done model judges
+  task automatic check_status(input logic [31:0] expected, input string what);
+    logic [31:0] status;
+
+    read_status(status);
+    if ((status & ~32'h0000_0F00) !== expected)
+      fail($sformatf("%s: STATUS reads %08h, expected %08h besides the done bits", what, status, expected));
+  endtask
+
+  task automatic clear_done(input logic [3:0] bands);
+    realtime start;
+
+    start = $realtime;
+    bus_write(ADDR_STATUS, {20'd0, bands, 8'd0});
+    done_model.cleared(bands, start);
+  endtask
+
+  // reads STATUS and clears the done bits it saw
+  task automatic take_done(output logic [3:0] fresh, output realtime finish);
+    logic [31:0] status;
+    realtime     start;
+
+    start = $realtime;
+    bus_read(ADDR_STATUS, status);
+    fresh = note_status(status, start);
+    if (status[11:8] != 0)
+      clear_done(status[11:8]);
+    finish = $realtime;
+  endtask
+
+  function automatic void check_done_counts(input int start_counts [BANDS], input int low [BANDS], input int high [BANDS],
+                                            input string what);
+    for (int band = 0; band < BANDS; band++) begin
+      int events;
+
+      events = done_count[band] - start_counts[band];
+      if (events < low[band] || events > high[band])
+        fail($sformatf("%s: %0d done events of band %0d, expected %0d to %0d", what, events, band, low[band],
+                       high[band]));
+    end
+  endfunction
+
   task automatic check_frame_register(input int frame, input string what);
     logic [31:0] value;
 
@@ -1158,6 +1290,11 @@
     int          waits;
     int          longest_wait;
     int          cut;
+    int          done_before [BANDS];
+    int          done_low [BANDS];
+    int          done_high [BANDS];
+    logic [3:0]  fresh;
+    realtime     cleared;
 
     start_up();
     stage_settings(1);
@@ -1199,13 +1336,14 @@
       fail($sformatf("code memory access waited %0d hclk cycles during LFSR passes", longest_wait));
 
     wait_until(mark_time[first + 1] + 195000.0);
-    bus_read(ADDR_STATUS, status);
-    if (status[7:4] !== 4'd0)
-      fail($sformatf("overrun before the cut, STATUS %08h", status));
+    read_status(status);
+    if (status[7:4] !== 4'd0 || status[11:8] !== 4'd0)
+      fail($sformatf("overrun or done event before the cut, STATUS %08h", status));
+    done_before = done_count;
 
     wait_frame(first + 2);
     wait_until(mark_time[first + 2] + 3000.0);
-    bus_read(ADDR_STATUS, status);
+    read_status(status);
     if (status[7:4] !== 4'b0001 || !status[0])
       fail($sformatf("STATUS %08h after the cut, expected overrun of band 0 and a frame", status));
     if (irq !== 1'b0)
@@ -1230,7 +1368,7 @@
       @(posedge hclk);
     if (irq !== 1'b0)
       fail("irq still high after the frame bit was cleared");
-    bus_check(ADDR_STATUS, 32'h0, "STATUS after clearing");
+    check_status(32'h0, "STATUS after clearing");
     check_frame_register(first + 1, "frame after the cut");
 
     bus_read(addr_band_stats(0), stats);
@@ -1241,24 +1379,34 @@
     count_m[0] = 0;
     check_prefix(0, 0, 200, passes, passes + 1, 1'b0, "overload");
 
+    // the cut series ends with one event, and no band starts another
+    take_done(fresh, cleared);
+    done_low = '{1, 0, 0, 0};
+    done_high = '{1, 0, 0, 0};
+    check_done_counts(done_before, done_low, done_high, "cut of band 0");
+    done_before = done_count;
+
     // Bands 1 to 3 are overloaded in turn, each for one frame. The next band's range
     // goes in with the cut of the previous one.
     while (near_mark(3000.0, 2000.0))
       @(posedge hclk);
     clear_status();
     bus_write(addr_band_range(1), {7'd0, 9'd200, 8'd0, 8'd0});
+    take_done(fresh, cleared);
+    done_before = done_count;
     cut = gframe + 2;
     for (int band = 1; band < BANDS; band++) begin
       wait_frame(cut - 1);
       wait_until(mark_time[cut - 1] + 20000.0);
       bus_write(addr_band_range(band), {7'd0, 9'd0, 8'd0, 8'd0});
+      // the last band takes the whole table
       if (band + 1 < BANDS)
-        bus_write(addr_band_range(band + 1), {7'd0, 9'd200, 8'd0, 8'd0});
+        bus_write(addr_band_range(band + 1), {7'd0, (band + 1 < BANDS - 1) ? 9'd200 : 9'd256, 8'd0, 8'd0});
 
       wait_frame(cut);
       wait_until(mark_time[cut] + 3000.0);
-      bus_read(ADDR_STATUS, status);
-      if (status !== 32'((1 << (band + 4)) | 1))
+      read_status(status);
+      if ((status & ~32'h0000_0F00) !== 32'((1 << (band + 4)) | 1))
         fail($sformatf("STATUS %08h after the cut of band %0d", status, band));
       clear_status();
       bus_read(addr_band_stats(band), stats);
@@ -1268,6 +1416,13 @@
         fail($sformatf("overload: band %0d BAND_STATS %08h", band, stats));
       cut++;
     end
+
+    // each cut series raises one event, after its passes in flight
+    wait_until(mark_time[cut - 1] + 6000.0);
+    take_done(fresh, cleared);
+    done_low = '{0, 1, 1, 1};
+    done_high = '{0, 1, 1, 1};
+    check_done_counts(done_before, done_low, done_high, "cuts of bands 1 to 3");
   endtask
 
   // series of one and of 64 channels, read at a fixed time
@@ -1714,6 +1869,10 @@
     int          epoch;
     logic [31:0] rdata;
     real         phases [4];
+    int          done_before [BANDS];
+    int          done_one [BANDS];
+    logic [3:0]  fresh;
+    realtime     cleared;
 
     start_up();
     same_settings(0);
@@ -1735,7 +1894,8 @@
     wait_until(mark_time[first + 1] + 1000.0);
     clear_status();
     wait_until(mark_time[first + 1] + 8000.0);
-    bus_read(ADDR_STATUS, rdata);
+    take_done(fresh, cleared);
+    done_before = done_count;
     rst_smp_n = 1'b0;
     #200;
     release_at(1, 0.4);
@@ -1757,7 +1917,10 @@
     wait_until(mark_time[first + 1] + series_time(16));
     for (int band = 0; band < BANDS; band++)
       check_prefix(band, 16 * band, 16, 1, 16, 1'b0, "sample reset");
-    bus_check(ADDR_STATUS, 32'h0, "STATUS after the sample reset");
+    check_status(32'h0, "STATUS after the sample reset");
+    done_one = '{1, 1, 1, 1};
+    take_done(fresh, cleared);
+    check_done_counts(done_before, done_one, done_one, "series ended by the sample reset");
     bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE after the sample reset");
 
     phases = '{0.4, 0.03, 0.52, 0.97};
@@ -1792,6 +1955,10 @@
     int          waits;
     int          retries;
     int          channels [$];
+    int          done_before [BANDS];
+    int          done_one [BANDS];
+    logic [3:0]  fresh;
+    realtime     cleared;
 
     start_up();
     stage_settings(6);
@@ -1833,6 +2000,7 @@
           @(posedge hclk);
         #4.3;
         hresetn = 1'b0;
+        done_model.cleared(4'hF, $realtime);
         #5;
         if (irq !== 1'b0)
           fail("irq did not fall with the bus reset");
@@ -1858,6 +2026,7 @@
       fail("code memory write after the bus reset answered ERROR");
 
     bus_check(ADDR_STATUS, 32'h0, "STATUS after the bus reset");
+    done_before = done_count;
     bus_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the bus reset");
     bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE after the bus reset");
     for (int band = 0; band < BANDS; band++) begin
@@ -1879,6 +2048,9 @@
 
     // the sequencer ran on through the bus reset
     wait_until(mark_time[first + 1] + series_time(16));
+    take_done(fresh, cleared);
+    done_one = '{1, 1, 1, 1};
+    check_done_counts(done_before, done_one, done_one, "series across the bus reset");
     for (int band = 0; band < BANDS; band++) begin
       int interval;
 
@@ -2080,7 +2252,7 @@
     // read-only and reserved places take writes and keep their value
     bus_write(ADDR_ID, 32'h0);
     bus_read(ADDR_ID, rdata);
-    if (rdata[31:8] !== 24'h5CAF01)
+    if (rdata !== id_value(taps))
       fail("ID changed by a write");
     bus_write(addr_dump(64, 1), 32'hDEAD_BEEF);
     bus_write(addr_context(70, 'h18), 32'hFFFF_FFFF);
@@ -2097,6 +2269,405 @@
     check_frame(first + 2, 4);
   endtask
 
+  // series-done events
+
+  bit          poll_running = 0;
+  bit          poll_busy = 0;
+  int          watch [BANDS][$];
+  int          seen_band [$];
+  logic [31:0] seen_stats [$];
+  int          seen_first [$];
+  int          seen_channel [$];
+  logic [31:0] seen_dump [$];
+
+  // Reads STATUS back to back. At each new event it clears the bit, then reads the band's
+  // BAND_STATS and tap 0 of its watched channels at once.
+  task automatic poll_done();
+    poll_busy = 1;
+    while (poll_running) begin
+      logic [31:0] status;
+      logic [3:0]  fresh;
+      realtime     start;
+
+      start = $realtime;
+      bus_read(ADDR_STATUS, status);
+      fresh = note_status(status, start);
+      if (status[11:8] != 0)
+        clear_done(status[11:8]);
+      for (int band = 0; band < BANDS; band++)
+        if (fresh[band]) begin
+          bus.acquire();
+          bus.block_addr[0] = addr_band_stats(band);
+          bus.block_write[0] = 1'b0;
+          for (int index = 0; index < watch[band].size(); index++) begin
+            bus.block_addr[index + 1] = addr_dump(watch[band][index], 0);
+            bus.block_write[index + 1] = 1'b0;
+          end
+          bus_block(watch[band].size() + 1);
+          seen_band.push_back(band);
+          seen_stats.push_back(bus.block_rdata[0]);
+          seen_first.push_back(seen_channel.size());
+          for (int index = 0; index < watch[band].size(); index++) begin
+            seen_channel.push_back(watch[band][index]);
+            seen_dump.push_back(bus.block_rdata[index + 1]);
+          end
+          bus.release_bus();
+        end
+    end
+    poll_busy = 0;
+  endtask
+
+  task automatic start_polling();
+    poll_running = 1;
+    fork
+      poll_done();
+    join_none
+    wait (poll_busy);
+  endtask
+
+  task automatic stop_polling();
+    poll_running = 0;
+    wait (!poll_busy);
+  endtask
+
+  function automatic int first_seen(input int band, input int from);
+    for (int index = from; index < seen_band.size(); index++)
+      if (seen_band[index] == band)
+        return index;
+    return -1;
+  endfunction
+
+  localparam int CUT_WINDOW = 5;
+  localparam int SHORT_COUNT = 3;
+  localparam int LAST_BASE [BANDS] = '{240, 242, 244, 246};
+
+  // Band 0 runs more channels than a frame holds and is cut. A new series of every band
+  // starts at the cut, and a sample reset follows the mark by the point's offset.
+  task automatic cut_and_sample_reset(input int frame, input int count, input real offset, inout realtime cluster,
+                                      output int completed);
+    logic [31:0]  progress;
+    logic [31:0]  stats;
+    int           passes;
+    logic [127:0] contexts [$];
+    logic [127:0] heads [$];
+    logic [127:0] head_before [$];
+    int           window [$];
+    int           head [$];
+    int           start_counts [BANDS];
+    int           low [BANDS];
+    int           high [BANDS];
+    int           seen_from;
+    int           cut_event;
+    int           ran;
+    int           ran_new [BANDS];
+    logic [3:0]   fresh;
+    realtime      cleared;
+    logic [31:0]  status;
+    int           rises;
+    realtime      block_start;
+
+    wait_frame(frame + 1);
+
+    // Bands 1 to 3 end early in the frame. At the first point clearing writes in every
+    // cycle across their events leave each one high for a cycle, and the second rise dates
+    // the cluster. At the next point a bus reset is aimed into it.
+    if (cluster == 0) begin
+      rises = irq_rises.size();
+      bus.acquire();
+      for (int index = 0; index < 200; index++) begin
+        bus.block_addr[index] = ADDR_STATUS;
+        bus.block_write[index] = 1'b1;
+        bus.block_wdata[index] = 32'h0000_0F00;
+      end
+      wait_until(mark_time[frame + 1] + 2000.0);
+      block_start = $realtime;
+      bus_block(200);
+      bus.release_bus();
+      done_model.cleared(4'hF, block_start);
+      rises = irq_rises.size() - rises;
+      if (rises < 1 || rises > BANDS - 1)
+        fail($sformatf("%0d rises of irq under clearing writes, expected 1 to 3", rises));
+      cluster = irq_rises[irq_rises.size() - rises + ((rises > 1) ? 1 : 0)] - mark_time[frame + 1];
+      $display("clearing writes in every cycle: irq rose %0d times, from %0.1f ns after the mark", rises, cluster);
+    end else begin
+      start_counts = done_count;
+      wait_until(mark_time[frame + 1] + cluster - 100.0);
+      hresetn = 1'b0;
+      done_model.cleared(4'hF, $realtime);
+      #200;
+      release_at(2, 0.35);
+      @(posedge hclk);
+      read_status(status);
+      if ((status & ~32'h0000_0F00) !== 32'h0)
+        fail($sformatf("STATUS %08h in the first cycle after the bus reset", status));
+      bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
+      wait_until(mark_time[frame + 1] + cluster + 3000.0);
+      read_status(status);
+      low = '{0, 0, 0, 0};
+      high = '{0, 1, 1, 1};
+      check_done_counts(start_counts, low, high, "events in flight at the bus reset");
+    end
+    wait_until(mark_time[frame + 1] + SMP_PER_FRAME * smp_period - 6000.0);
+
+    // the first two channels of every band, then the channels about to run at the cut
+    for (int band = 0; band < BANDS; band++)
+      for (int index = 0; index < 2; index++)
+        head.push_back(int'(base_m[band]) + index);
+    read_contexts(head, head_before);
+    wait_until(mark_time[frame + 1] + SMP_PER_FRAME * smp_period - 2500.0);
+    read_progress(0, progress);
+    for (int index = 0; index < CUT_WINDOW; index++)
+      if (int'(progress[7:0]) + 1 + index < count)
+        window.push_back(int'(progress[7:0]) + 1 + index);
+    if (window.size() == 0) begin
+      fail($sformatf("bench: band 0 at channel %0d, too near the end of its %0d", progress[7:0], count));
+      return;
+    end
+    read_contexts(window, contexts);
+    foreach (window[index])
+      ctx_m[window[index]] = contexts[index];
+    predict_series(frame, 0, window[0], window.size());
+
+    // latest first, so that an early event finds them unwritten
+    watch[0].delete();
+    for (int index = window.size() - 1; index >= 0; index--)
+      watch[0].push_back(window[index]);
+    for (int band = 1; band < BANDS; band++)
+      watch[band].delete();
+    seen_from = seen_band.size();
+    take_done(fresh, cleared);
+    start_counts = done_count;
+    start_polling();
+
+    wait_frame(frame + 2);
+    wait_until(mark_time[frame + 2] + offset);
+    rst_smp_n = 1'b0;
+    #150;
+    release_at(1, 0.4);
+    @(posedge hclk);
+    bus_check(ADDR_FE_UPDATE, 32'h0, "FE_UPDATE in the first cycle after the sample reset");
+
+    // passes in flight at the cut and at the reset are long done
+    wait_until(mark_time[frame + 2] + 9000.0);
+    stop_polling();
+    take_done(fresh, cleared);
+
+    // the cut series ran a prefix of the window, the rest kept its context
+    read_contexts(window, contexts);
+    ran = 0;
+    foreach (window[index]) begin
+      int channel;
+
+      channel = window[index];
+      if (contexts[index] === ctx_m[channel] && ran == index) begin
+        ran++;
+      end else if (contexts[index] !== ctx_before[channel]) begin
+        fail($sformatf("cut at %0.1f ns: channel %0d context %032h fits neither side", offset, channel, contexts[index]));
+      end
+    end
+    passes = window[0] + ran;
+    if (ran == 0 || (ran == window.size() && window[window.size() - 1] < count - 1))
+      fail($sformatf("cut at %0.1f ns: %0d of %0d watched channels ran", offset, ran, window.size()));
+
+    // a new series that fetched before the reset advanced its first channel
+    read_contexts(head, heads);
+    for (int band = 0; band < BANDS; band++) begin
+      ran_new[band] = 0;
+      for (int index = 0; index < 2; index++)
+        if (heads[2 * band + index] !== head_before[2 * band + index])
+          ran_new[band] = index + 1;
+      low[band] = series_events(SERIES_SAMPLE_RESET, ran_new[band]);
+      high[band] = low[band];
+    end
+    low[0] += series_events(SERIES_CUT, passes);
+    high[0] = low[0];
+    $display("cut at %0.1f ns after the mark: band 0 cut after %0d passes, new series ran %0d %0d %0d %0d", offset,
+             passes, ran_new[0], ran_new[1], ran_new[2], ran_new[3]);
+    check_done_counts(start_counts, low, high, $sformatf("sample reset %0.1f ns after the mark", offset));
+
+    // at the cut series' event its dumps were written and its figures loaded
+    cut_event = first_seen(0, seen_from);
+    if (cut_event >= 0) begin
+      series_stats(SERIES_CUT, count, passes, 0, low[0], high[0]);
+      if (int'(seen_stats[cut_event][8:0]) < low[0] || int'(seen_stats[cut_event][8:0]) > high[0])
+        fail($sformatf("cut at %0.1f ns: BAND_STATS %08h at the event, %0d channels ran", offset,
+                       seen_stats[cut_event], passes));
+      for (int index = seen_first[cut_event]; index < seen_channel.size() && index < seen_first[cut_event] + window.size();
+           index++) begin
+        int channel;
+
+        channel = seen_channel[index];
+        if (channel < passes && seen_dump[index] !== dump_cand[0][channel][31:0])
+          fail($sformatf("cut at %0.1f ns: dump of channel %0d read at the event is %08h, expected %08h", offset,
+                         channel, seen_dump[index], dump_cand[0][channel][31:0]));
+      end
+    end
+
+    // a series without a dump leaves the figures of the one before
+    for (int band = 0; band < BANDS; band++) begin
+      int expected;
+      int previous;
+      int highest;
+
+      bus_read(addr_band_stats(band), stats);
+      if (band == 0)
+        previous = (cut_event >= 0) ? int'(seen_stats[cut_event][8:0]) : -1;
+      else
+        previous = SHORT_COUNT;
+      series_stats(SERIES_SAMPLE_RESET, 2, ran_new[band], previous, expected, highest);
+      if (expected >= 0 && int'(stats[8:0]) != expected)
+        fail($sformatf("sample reset %0.1f ns after the mark: band %0d BAND_STATS %08h, expected %0d passes", offset,
+                       band, stats, expected));
+    end
+    foreach (window[index])
+      if (window[index] >= passes)
+        ctx_m[window[index]] = ctx_before[window[index]];
+    completed = (cut_event >= 0) ? int'(seen_stats[cut_event][8:0]) : count;
+  endtask
+
+  task automatic test_series_done();
+    int          first;
+    int          frame;
+    int          passes;
+    logic [31:0] status;
+    logic [31:0] rdata;
+    logic        error;
+    int          waits;
+    int          start_counts [BANDS];
+    int          one [BANDS];
+    int          none [BANDS];
+    int          maybe [BANDS];
+    int          rises;
+    realtime     release_time;
+    bit          okay_seen;
+    real         offset_cut;
+    real         offset_end;
+    realtime     cluster;
+
+    start_up();
+
+    // registers at reset and the new fields
+    bus_check(ADDR_STATUS, 32'h0, "STATUS after reset");
+    bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    bus_check(ADDR_IRQ_ENABLE, IRQ_ENABLE_BITS, "IRQ_ENABLE with every bit written");
+    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    bus_check(ADDR_STATUS, 32'h0, "STATUS after a write of ones");
+    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
+    bus_check(ADDR_IRQ_ENABLE, 32'h0000_0F00, "IRQ_ENABLE with the done bits");
+    irq_done_only = 1;
+    one = '{1, 1, 1, 1};
+    none = '{0, 0, 0, 0};
+    maybe = '{0, 0, 0, 0};
+
+    stage_settings(9);
+    fe_update(4'hF, 1'b1);
+    set_band(0, 0, 200, 1'b0, 1023);
+    contexts_for_band(0, 0, 200, 0, 0);
+    for (int band = 1; band < BANDS; band++) begin
+      set_band(band, 200 + 8 * band, SHORT_COUNT, 1'b0, 1023);
+      contexts_for_band(band, 200 + 8 * band, SHORT_COUNT, 0, 0);
+    end
+    for (int band = 0; band < BANDS; band++)
+      contexts_for_band(band, LAST_BASE[band], 1, 0, 0);
+    write_contexts(0, 256);
+    enable_series(first);
+
+    // Previous series cut with two passes in flight, then one of as many passes as the cut
+    // left complete, which ends near its mark. The first reset comes late enough for some
+    // bands to fetch.
+    if (!$value$plusargs("cut_reset=%f", offset_cut))
+      offset_cut = 9.0;
+    if (!$value$plusargs("end_reset=%f", offset_end))
+      offset_end = 3.0;
+    cluster = 0;
+    cut_and_sample_reset(first, 200, offset_cut * core_period, cluster, passes);
+    set_band(0, 0, passes, 1'b0, 1023);
+    wait (smp_edges >= 3);
+    cut_and_sample_reset(gframe, passes, offset_end * core_period, cluster, passes);
+
+    // four bands with one channel each end within a crossing time
+    for (int band = 0; band < BANDS; band++)
+      set_band(band, LAST_BASE[band], 1, 1'b0, 1023);
+    wait (smp_edges >= 3);
+    frame = gframe + 1;
+    wait_frame(frame);
+    start_counts = done_count;
+    rises = irq_rises.size();
+    do
+      read_status(status);
+    while (status[11:8] != 4'hF && $realtime < mark_time[frame] + series_time(1));
+    check_done_counts(start_counts, one, one, "four series of one channel");
+    cluster = (irq_rises.size() > rises) ? irq_rises[rises] - mark_time[frame] : 0;
+
+    // irq follows each enabled bit
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
+      logic expected;
+
+      if (!IRQ_ENABLE_BITS[bit_index])
+        continue;
+      read_status(status);
+      expected = irq_level(status, 32'(1) << bit_index);
+      bus_write(ADDR_IRQ_ENABLE, 32'(1) << bit_index);
+      repeat (3)
+        @(posedge hclk);
+      if (irq !== expected)
+        fail($sformatf("irq %b with IRQ_ENABLE bit %0d and STATUS %08h", irq, bit_index, status));
+    end
+    bus_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
+    for (int band = 0; band < BANDS; band++) begin
+      clear_done(4'(1 << band));
+      repeat (3)
+        @(posedge hclk);
+      if (irq !== (band < BANDS - 1))
+        fail($sformatf("irq %b with the done bits of bands %0d to 3 set", irq, band + 1));
+    end
+    check_status(status & ~32'h0000_0F00, "STATUS after the done bits were cleared");
+    $display("four series of one channel: irq rose %0.1f ns after the mark", cluster);
+
+    // A core reset with no event in flight. A band with an odd count of events left its
+    // toggle high, and the reset must not show as an event.
+    $display("core reset with done toggles %0d %0d %0d %0d", done_count[0] % 2, done_count[1] % 2,
+             done_count[2] % 2, done_count[3] % 2);
+    start_counts = done_count;
+    rst_core_n = 1'b0;
+    #200;
+    release_at(0, 0.45);
+    #3000;
+    read_status(status);
+    check_done_counts(start_counts, none, none, "core reset between series");
+    for (int band = 0; band < BANDS; band++)
+      set_band(band, LAST_BASE[band], 1, 1'b0, 1023);
+    set_enable(1'b1);
+
+    // a core reset aimed into the same cluster of events, one frame on
+    frame++;
+    wait_frame(frame);
+    start_counts = done_count;
+    wait_until(mark_time[frame] + cluster + 10.0);
+    rst_core_n = 1'b0;
+    #200;
+    release_at(0, 0.45);
+    release_time = $realtime;
+    read_status(status);
+    okay_seen = 0;
+    for (int attempt = 0; attempt < 40 && !okay_seen; attempt++) begin
+      bus_access(ADDR_CTRL, 1'b0, '0, rdata, error, waits);
+      okay_seen = !error;
+    end
+    if (!okay_seen || $realtime - release_time > 3.0 * core_period + 34 * bus_period)
+      fail("core resources answered ERROR too long after the core reset");
+    wait_until(mark_time[frame] + cluster + 3000.0);
+    read_status(status);
+    check_done_counts(start_counts, maybe, one, "events in flight at the core reset");
+
+    // series lost with the core reset raise nothing afterwards
+    start_counts = done_count;
+    clear_done(4'hF);
+    #10000;
+    read_status(status);
+    check_done_counts(start_counts, none, none, "after the core reset");
+  endtask
+
   // bus registers on test_clk in scan mode
 
   task automatic test_scan_clock();
@@ -2116,10 +2687,10 @@
       @(posedge test_clk);
 
     bus_read(ADDR_ID, id);
-    if (id[31:8] !== 24'h5CAF01 || id[7:4] !== 4'd0 || id[3:0] < 6 || id[3:0] > 8)
+    if (id[31:8] !== ID_MARK || id[7:4] !== ID_REVISION || id[3:0] < 6 || id[3:0] > 8)
       fail($sformatf("ID reads %08h in scan mode", id));
     bus_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    bus_check(ADDR_IRQ_ENABLE, 32'h0000_00F1, "IRQ_ENABLE in scan mode");
+    bus_check(ADDR_IRQ_ENABLE, IRQ_ENABLE_BITS, "IRQ_ENABLE in scan mode");
     bus_write(ADDR_IRQ_ENABLE, 32'h0000_0020);
     bus_check(ADDR_IRQ_ENABLE, 32'h0000_0020, "IRQ_ENABLE in scan mode");
     for (int band = 0; band < BANDS; band++) begin
@@ -2167,6 +2738,7 @@
       "settings": test_settings();
       "access": test_access();
       "scan_clock": test_scan_clock();
+      "series_done": test_series_done();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (bus.protocol_errors != 0)
