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
+  // unregistered, the receiving register is the next flop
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
+  // one guard for every lane: after any flip no lane flips again for GUARD cycles,
+  // so a lane's toggle never moves twice within the receiver's three stages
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
@@ -293,6 +295,26 @@
     .peer_in_reset()
   );
 
+  // series done events to the bus domain
+  logic [3:0] done_toggle;
+  logic [3:0] regs_done_valid;
+
+  bb_event_tx #(.WIDTH(4)) u_done_tx (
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
@@ -355,6 +377,7 @@
     .frame_data(regs_frame_data),
     .overrun_valid(regs_overrun_valid),
     .overrun_mask(regs_overrun_mask),
+    .done_valid(regs_done_valid),
     .irq(irq),
     .fe_cfg_freq(fe_cfg_freq),
     .fe_cfg_select(fe_cfg_select),
