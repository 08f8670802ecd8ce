module bb_sequencer (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                frame_valid,
  input  logic                frame_half,
  input  logic [15:0]         frame_number,
  input  logic                smp_in_reset,

  output logic                overrun_valid,
  output logic [3:0]          overrun_mask,
  output logic [3:0]          series_done,

  output logic [3:0]          region_en,
  output logic [3:0]          pass_half,
  input  logic [3:0]          pass_start,
  input  logic [3:0]          pass_done,
  input  logic [3:0]          pass_busy,
  output logic [3:0]          ctx_valid,
  output logic [3:0]          ctx_beat,
  output logic [3:0][63:0]    ctx_data,
  input  logic [3:0]          ctx_ready,
  input  logic [3:0]          ctxw_valid,
  input  logic [3:0]          ctxw_beat,
  input  logic [3:0][63:0]    ctxw_data,
  output logic [3:0]          ctxw_ready,
  input  logic [3:0]          dump_valid,
  input  logic [3:0][255:0]   dump_data,
  output logic [3:0]          dump_ready,
  output logic [3:0]          code_req,
  output logic [3:0]          code_write,
  output logic [3:0][8:0]     code_addr,
  output logic [3:0][31:0]    code_wdata,
  input  logic [3:0]          code_ack,
  input  logic [3:0][31:0]    code_rdata,
  output logic [3:0]          code_family,
  output logic [3:0][13:0]    code_length,

  output logic                ctx_mem_enable,
  output logic                ctx_mem_write,
  output logic [8:0]          ctx_mem_addr,
  output logic [63:0]         ctx_mem_wdata,
  output logic [63:0]         ctx_mem_bmask,
  input  logic [63:0]         ctx_mem_rdata,

  output logic                dump_mem_enable,
  output logic                dump_mem_write,
  output logic [8:0]          dump_mem_addr,
  output logic [127:0]        dump_mem_wdata,
  input  logic [127:0]        dump_mem_rdata,

  input  logic                bus_req,
  input  logic                bus_write,
  input  logic [15:0]         bus_addr,
  input  logic [31:0]         bus_wdata,
  input  logic [27:0]         bus_state_lo,
  output logic                bus_ack,
  output logic [255:0]        bus_rdata
);

  import bb_pkg::*;

  localparam int BANDS = 4;
  localparam int SLOTS = 4;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_ROW1,
    FETCH_WAIT,
    FETCH_BEAT0,
    FETCH_GAP,
    FETCH_BEAT1
  } fetch_state_t;

  typedef enum logic [3:0] {
    BUS_IDLE,
    BUS_REG,
    BUS_DONE,
    BUS_CTX_WRITE,
    BUS_CTX_READ,
    BUS_CTX_ROW1,
    BUS_CTX_WAIT,
    BUS_DUMP_READ,
    BUS_DUMP_ROW1,
    BUS_DUMP_WAIT,
    BUS_CODE
  } bus_state_t;

  // core registers
  logic              ctrl_enable;
  logic [3:0][7:0]   range_base;
  logic [3:0][8:0]   range_count;
  logic [3:0][13:0]  band_length;
  logic [3:0]        band_family;

  // series state
  logic [3:0]        series_active;
  logic [3:0]        series_id;
  logic [3:0]        series_half;
  logic [3:0][15:0]  series_frame;
  logic [3:0][7:0]   next_channel;
  logic [3:0][8:0]   fetch_left;
  logic [3:0][8:0]   passes_open;
  logic [3:0][8:0]   passes_done;
  logic [3:0]        interval_armed;
  logic [3:0][7:0]   interval_count;
  logic [3:0][7:0]   interval_max;
  logic [3:0][7:0]   progress_channel;
  logic [3:0][8:0]   stats_passes;
  logic [3:0][7:0]   stats_interval;

  // channels in flight, from fetch to write-back and dump
  logic [3:0][3:0][7:0] slot_channel;
  logic [3:0][3:0]      slot_series;
  logic [3:0][3:0]      slot_phase_flag;
  logic [3:0][3:0]      slot_state_flag;
  logic [3:0][2:0]      alloc_ptr;
  logic [3:0][2:0]      start_ptr;
  logic [3:0][2:0]      writeback_ptr;
  logic [3:0][2:0]      dump_ptr;
  logic [3:0]           shadow_pending;
  logic [3:0]           writeback_half;
  logic [3:0]           writeback_gap;

  logic [3:0][2:0]      writeback_depth;
  logic [3:0][2:0]      dump_depth;
  logic [3:0][2:0]      started_depth;
  logic [3:0][2:0]      undumped_depth;
  logic [3:0][1:0]      writeback_slot;
  logic [3:0][1:0]      dump_slot;
  logic [3:0][1:0]      start_slot;
  logic [3:0][1:0]      running_slot;
  logic [3:0][3:0]      slot_live;
  logic [3:0]           ring_full;
  logic [3:0]           ring_empty;

  // slot pointers
  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      writeback_depth[b] = alloc_ptr[b] - writeback_ptr[b];
      dump_depth[b] = alloc_ptr[b] - dump_ptr[b];
      started_depth[b] = start_ptr[b] - writeback_ptr[b];
      undumped_depth[b] = start_ptr[b] - dump_ptr[b];
      writeback_slot[b] = writeback_ptr[b][1:0];
      dump_slot[b] = dump_ptr[b][1:0];
      start_slot[b] = start_ptr[b][1:0];
      running_slot[b] = start_ptr[b][1:0] - 2'd1;
      ring_full[b] = writeback_depth[b][2] || dump_depth[b][2];
      ring_empty[b] = (writeback_depth[b] == 3'd0) && (dump_depth[b] == 3'd0);
      for (int s = 0; s < SLOTS; s++) begin
        slot_live[b][s] = {1'b0, 2'(s) - writeback_ptr[b][1:0]} < writeback_depth[b];
      end
    end
  end

  // frame events
  logic       frame_accept;
  logic [3:0] series_start;
  logic [3:0] series_cut;
  logic [3:0] series_overrun;
  logic [3:0] series_finish;

  assign frame_accept = frame_valid && !smp_in_reset;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      series_start[b] = frame_accept && ctrl_enable && (range_count[b] != 9'd0);
      series_cut[b] = frame_accept && series_active[b];
      // a context already fetched still runs, because the shadow cannot be emptied
      series_overrun[b] = frame_accept && (fetch_left[b] != 9'd0);
      series_finish[b] = series_active[b] && (fetch_left[b] == 9'd0) && (passes_open[b] == 9'd0);
    end
  end

  // fetch candidate, taken in turn
  fetch_state_t fetch_state;
  logic [1:0]   fetch_turn;
  logic [1:0]   fetch_band;
  logic [7:0]   fetch_channel;
  logic [3:0]   fetch_want;
  logic         fetch_pick_valid;
  logic [1:0]   fetch_pick;
  logic [7:0]   fetch_pick_channel;
  logic         fetch_blocked;
  logic         fetch_request;
  logic         fetch_ready;
  logic [1:0]   fetch_ready_band;
  logic [7:0]   fetch_ready_channel;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      fetch_want[b] = (fetch_left[b] != 9'd0) && !shadow_pending[b] && !ring_full[b] && region_en[b];
    end

    fetch_pick_valid = 1'b0;
    fetch_pick = fetch_turn;
    for (int step = BANDS - 1; step >= 0; step--) begin
      if (fetch_want[fetch_turn + 2'(step)]) begin
        fetch_pick_valid = 1'b1;
        fetch_pick = fetch_turn + 2'(step);
      end
    end
    fetch_pick_channel = next_channel[fetch_pick];

    fetch_blocked = 1'b0;
    for (int b = 0; b < BANDS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_live[b][s] && (slot_channel[b][s] == fetch_pick_channel)) begin
          fetch_blocked = 1'b1;
        end
      end
    end

    fetch_request = fetch_ready && !frame_valid && !smp_in_reset;
  end

  // write-back requests
  logic [3:0] writeback_request;
  logic       writeback_any;
  logic [1:0] writeback_pick;
  logic       writeback_pick_beat;
  logic [7:0] writeback_pick_channel;
  logic       writeback_pick_flag;

  // Beat 0 is held in writeback_phase until beat 1 is granted, so once a band's beat 0 is
  // taken no other band's write-back is granted until that band's beat 1.
  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      writeback_request[b] = ctxw_valid[b] && !ctxw_ready[b] && !writeback_gap[b] && (started_depth[b] != 3'd0)
        && (writeback_half[b] || (writeback_half == 4'd0));
    end
    writeback_any = |writeback_request;
    writeback_pick = 2'd0;
    for (int b = BANDS - 1; b >= 0; b--) begin
      if (writeback_request[b]) begin
        writeback_pick = 2'(b);
      end
    end
    writeback_pick_beat = ctxw_beat[writeback_pick];
    writeback_pick_channel = slot_channel[writeback_pick][writeback_slot[writeback_pick]];
    if (writeback_pick_beat) begin
      writeback_pick_flag = slot_state_flag[writeback_pick][writeback_slot[writeback_pick]];
    end else begin
      writeback_pick_flag = slot_phase_flag[writeback_pick][writeback_slot[writeback_pick]];
    end
  end

  // bus command fields
  bus_state_t bus_state;
  logic [7:0] bus_channel;
  logic [2:0] bus_offset;
  logic [1:0] bus_band;
  logic       ctx_read_locked;
  logic       bus_ctx_request;
  logic       bus_dump_request;
  logic       bus_ctx_passed;
  logic       bus_dump_passed;

  // the command holds until the acknowledge, but is taken into local flops at the request
  // to keep the bridge's wires off the arbitration paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_channel <= 8'd0;
      bus_offset <= 3'd0;
      bus_band <= 2'd0;
    end else if (bus_req) begin
      bus_channel <= bus_addr[12:5];
      bus_offset <= bus_addr[4:2];
      bus_band <= bus_addr[12:11];
    end
  end

  // hold a bus context fetch while a write-back of that channel is half written, so the
  // read buffer never mixes the two
  always_comb begin
    ctx_read_locked = 1'b0;
    for (int b = 0; b < BANDS; b++) begin
      if (writeback_half[b] && (slot_channel[b][writeback_slot[b]] == bus_channel)) begin
        ctx_read_locked = 1'b1;
      end
    end
  end

  assign bus_ctx_request = (bus_state == BUS_CTX_WRITE) || ((bus_state == BUS_CTX_READ) && !ctx_read_locked);
  assign bus_dump_request = (bus_state == BUS_DUMP_READ);

  // context table arbitration
  logic ctx_second;
  logic grant_writeback;
  logic grant_fetch;
  logic grant_bus_ctx;
  logic bus_sets_phase;
  logic bus_sets_state;

  // write-back second row
  logic        writeback_second;
  logic [7:0]  writeback_second_channel;
  logic        writeback_second_skip;
  logic [31:0] writeback_phase;

  assign ctx_second = (fetch_state == FETCH_ROW1) || (bus_state == BUS_CTX_ROW1) || writeback_second;

  always_comb begin
    grant_writeback = 1'b0;
    grant_fetch = 1'b0;
    grant_bus_ctx = 1'b0;
    if (!ctx_second) begin
      if (bus_ctx_request && bus_ctx_passed) begin
        grant_bus_ctx = 1'b1;
      end else if (writeback_any) begin
        grant_writeback = 1'b1;
      end else if (fetch_request) begin
        grant_fetch = 1'b1;
      end else if (bus_ctx_request) begin
        grant_bus_ctx = 1'b1;
      end
    end
  end

  assign bus_sets_phase = grant_bus_ctx && (bus_state == BUS_CTX_WRITE) && (bus_offset == 3'd0);
  assign bus_sets_state = grant_bus_ctx && (bus_state == BUS_CTX_WRITE) && (bus_offset == 3'd3);

  // context table command
  logic        ctx_next_enable;
  logic        ctx_next_write;
  logic [8:0]  ctx_next_addr;
  logic [63:0] ctx_next_wdata;
  logic [63:0] ctx_next_bmask;
  logic        ctx_next_read;
  logic        ctx_next_bus;
  logic        ctx_next_row;

  always_comb begin
    ctx_next_enable = 1'b0;
    ctx_next_write = 1'b0;
    ctx_next_addr = {bus_channel, 1'b0};
    ctx_next_wdata = ctxw_data[writeback_pick];
    ctx_next_bmask = '0;
    ctx_next_read = 1'b0;
    ctx_next_bus = 1'b0;
    ctx_next_row = 1'b0;

    if (fetch_state == FETCH_ROW1) begin
      ctx_next_enable = 1'b1;
      ctx_next_addr = {fetch_channel, 1'b1};
      ctx_next_read = 1'b1;
      ctx_next_row = 1'b1;
    end else if (writeback_second) begin
      ctx_next_enable = !writeback_second_skip;
      ctx_next_write = 1'b1;
      ctx_next_addr = {writeback_second_channel, 1'b0};
      ctx_next_wdata = {32'd0, writeback_phase};
      ctx_next_bmask = WB_MASK_WORD0;
    end else if (bus_state == BUS_CTX_ROW1) begin
      ctx_next_enable = 1'b1;
      ctx_next_addr = {bus_channel, 1'b1};
      ctx_next_read = 1'b1;
      ctx_next_bus = 1'b1;
      ctx_next_row = 1'b1;
    end else if (grant_writeback) begin
      // Beat 0 is only held here, and beat 1 writes row 1 with row 0 in the next cycle.
      // A group flagged by a bus write is skipped, the beat is still taken.
      ctx_next_enable = writeback_pick_beat && !writeback_pick_flag;
      ctx_next_write = 1'b1;
      ctx_next_addr = {writeback_pick_channel, 1'b1};
      ctx_next_bmask = WB_MASK_WORD1;
    end else if (grant_fetch) begin
      ctx_next_enable = 1'b1;
      ctx_next_addr = {fetch_ready_channel, 1'b0};
      ctx_next_read = 1'b1;
    end else if (grant_bus_ctx) begin
      ctx_next_enable = 1'b1;
      if (bus_state == BUS_CTX_WRITE) begin
        ctx_next_write = 1'b1;
        case (bus_offset)
          3'd0: begin
            ctx_next_wdata = {32'd0, bus_wdata};
            ctx_next_bmask = WB_MASK_WORD0;
          end
          3'd1: begin
            ctx_next_wdata = {bus_wdata, 32'd0};
            ctx_next_bmask = ~WB_MASK_WORD0;
          end
          3'd3: begin
            ctx_next_addr = {bus_channel, 1'b1};
            ctx_next_wdata = {20'd0, bus_wdata[15:0], bus_state_lo};
            ctx_next_bmask = WB_MASK_WORD1;
          end
          default: begin
            ctx_next_addr = {bus_channel, 1'b1};
            ctx_next_wdata = {bus_wdata[24], bus_wdata[21:20], bus_wdata[16:0], 44'd0};
            ctx_next_bmask = ~WB_MASK_WORD1;
          end
        endcase
      end else begin
        ctx_next_read = 1'b1;
        ctx_next_bus = 1'b1;
      end
    end
  end

  logic        ctx_cmd_read;
  logic        ctx_cmd_bus;
  logic        ctx_cmd_row;
  logic        ctx_out_read;
  logic        ctx_out_bus;
  logic        ctx_out_row;
  logic        ctx_rdata_read;
  logic        ctx_rdata_bus;
  logic        ctx_rdata_row;
  logic [63:0] ctx_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_cmd_read <= 1'b0;
      ctx_cmd_bus <= 1'b0;
      ctx_cmd_row <= 1'b0;
      ctx_out_read <= 1'b0;
      ctx_out_bus <= 1'b0;
      ctx_out_row <= 1'b0;
      ctx_rdata_read <= 1'b0;
      ctx_rdata_bus <= 1'b0;
      ctx_rdata_row <= 1'b0;
    end else begin
      ctx_cmd_read <= ctx_next_read;
      ctx_cmd_bus <= ctx_next_bus;
      ctx_cmd_row <= ctx_next_row;
      ctx_out_read <= ctx_cmd_read;
      ctx_out_bus <= ctx_cmd_bus;
      ctx_out_row <= ctx_cmd_row;
      ctx_rdata_read <= ctx_out_read;
      ctx_rdata_bus <= ctx_out_bus;
      ctx_rdata_row <= ctx_out_row;
    end
  end

  // The table command and the second row of a write-back have no reset. The reset is
  // asserted at a clock edge and clears every request, so they fall idle at the next edge,
  // but only after a write-back whose row 1 was issued has issued its row 0 too.
  always_ff @(posedge clk) begin
    ctx_mem_enable <= ctx_next_enable;
    ctx_mem_write <= ctx_next_write;
    ctx_mem_addr <= ctx_next_addr;
    ctx_mem_wdata <= ctx_next_wdata;
    ctx_mem_bmask <= ctx_next_bmask;
    ctx_rdata <= ctx_mem_rdata;
  end

  always_ff @(posedge clk) begin
    writeback_second <= grant_writeback && writeback_pick_beat;
    if (grant_writeback && writeback_pick_beat) begin
      writeback_second_channel <= writeback_pick_channel;
      writeback_second_skip <= slot_phase_flag[writeback_pick][writeback_slot[writeback_pick]];
    end
    if (grant_writeback && !writeback_pick_beat) begin
      writeback_phase <= ctxw_data[writeback_pick][31:0];
    end
  end

  // context delivery into the shadow
  // every beat is followed by an idle cycle, here and on the write-back and dump ready,
  // so a partition that sees the handshake through its input flops never counts a beat twice
  logic        ctx_out_beat;
  logic [63:0] ctx_out_data;
  logic [63:0] fetch_word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_turn <= 2'd0;
      fetch_ready <= 1'b0;
      fetch_ready_band <= 2'd0;
      fetch_ready_channel <= 8'd0;
      fetch_band <= 2'd0;
      fetch_channel <= 8'd0;
      ctx_valid <= 4'd0;
      ctx_out_beat <= 1'b0;
    end else begin
      // the candidate is checked a cycle ahead of its grant to keep the channel compares
      // off the table command path, which is safe because only a grant allocates a slot
      fetch_ready <= fetch_pick_valid && !fetch_blocked && (fetch_state == FETCH_IDLE) && !grant_fetch && !frame_valid && !smp_in_reset;
      fetch_ready_band <= fetch_pick;
      fetch_ready_channel <= fetch_pick_channel;
      if (grant_fetch) begin
        fetch_turn <= fetch_ready_band + 2'd1;
      end else if (fetch_pick_valid && fetch_blocked) begin
        fetch_turn <= fetch_pick + 2'd1;
      end

      case (fetch_state)
        FETCH_IDLE: begin
          if (grant_fetch) begin
            fetch_state <= FETCH_ROW1;
            fetch_band <= fetch_ready_band;
            fetch_channel <= fetch_ready_channel;
          end
        end
        FETCH_ROW1: begin
          fetch_state <= FETCH_WAIT;
        end
        FETCH_WAIT: begin
          if (ctx_rdata_read && !ctx_rdata_bus && !ctx_rdata_row) begin
            ctx_valid[fetch_band] <= 1'b1;
            ctx_out_beat <= 1'b0;
            fetch_state <= FETCH_BEAT0;
          end
        end
        FETCH_BEAT0: begin
          if (ctx_ready[fetch_band]) begin
            ctx_valid <= 4'd0;
            fetch_state <= FETCH_GAP;
          end
        end
        FETCH_GAP: begin
          ctx_valid[fetch_band] <= 1'b1;
          ctx_out_beat <= 1'b1;
          fetch_state <= FETCH_BEAT1;
        end
        default: begin
          if (ctx_ready[fetch_band]) begin
            ctx_valid <= 4'd0;
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_rdata_read && !ctx_rdata_bus && ctx_rdata_row) begin
      fetch_word1 <= ctx_rdata;
    end
    if (ctx_rdata_read && !ctx_rdata_bus && !ctx_rdata_row) begin
      ctx_out_data <= ctx_rdata;
    end else if (fetch_state == FETCH_GAP) begin
      ctx_out_data <= fetch_word1;
    end
  end

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      ctx_beat[b] = ctx_out_beat;
      ctx_data[b] = ctx_out_data;
    end
  end

  // write-back beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctxw_ready <= 4'd0;
      writeback_gap <= 4'd0;
      writeback_half <= 4'd0;
      writeback_ptr <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        ctxw_ready[b] <= grant_writeback && (writeback_pick == 2'(b));
        writeback_gap[b] <= ctxw_ready[b];
        if (grant_writeback && (writeback_pick == 2'(b))) begin
          if (writeback_pick_beat) begin
            writeback_half[b] <= 1'b0;
            writeback_ptr[b] <= writeback_ptr[b] + 3'd1;
          end else begin
            writeback_half[b] <= 1'b1;
          end
        end
      end
    end
  end

  // dump landing registers
  logic [3:0]        landing_full;
  logic [3:0][7:0]   landing_channel;
  logic [3:0][255:0] landing_data;
  logic [3:0]        dump_take;

  assign dump_take = dump_valid & dump_ready;

  logic       dump_writing;
  logic [1:0] dump_band;
  logic       landing_any;
  logic [1:0] landing_pick;
  logic       grant_landing;
  logic       grant_bus_dump;
  logic       dump_second;

  always_comb begin
    landing_any = |landing_full;
    landing_pick = 2'd0;
    for (int b = BANDS - 1; b >= 0; b--) begin
      if (landing_full[b]) begin
        landing_pick = 2'(b);
      end
    end

    dump_second = dump_writing || (bus_state == BUS_DUMP_ROW1);
    grant_landing = 1'b0;
    grant_bus_dump = 1'b0;
    if (!dump_second) begin
      if (bus_dump_request && bus_dump_passed) begin
        grant_bus_dump = 1'b1;
      end else if (landing_any) begin
        grant_landing = 1'b1;
      end else if (bus_dump_request) begin
        grant_bus_dump = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_ready <= 4'd0;
      landing_full <= 4'd0;
      dump_ptr <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        dump_ready[b] <= dump_valid[b] && !dump_ready[b] && !landing_full[b] && (undumped_depth[b] != 3'd0);
        if (dump_take[b]) begin
          landing_full[b] <= 1'b1;
          dump_ptr[b] <= dump_ptr[b] + 3'd1;
        end else if (dump_writing && (dump_band == 2'(b))) begin
          landing_full[b] <= 1'b0;
        end
      end
    end
  end

  // no reset, so that a landing register whose row 0 was issued issues its row 1 too
  always_ff @(posedge clk) begin
    dump_writing <= grant_landing;
    if (grant_landing) begin
      dump_band <= landing_pick;
    end
    for (int b = 0; b < BANDS; b++) begin
      if (dump_take[b]) begin
        landing_channel[b] <= slot_channel[b][dump_slot[b]];
        landing_data[b] <= dump_data[b];
      end
    end
  end

  // dump memory command
  logic         dump_cmd_read;
  logic         dump_cmd_row;
  logic         dump_out_read;
  logic         dump_out_row;
  logic         dump_rdata_read;
  logic         dump_rdata_row;
  logic [127:0] dump_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_cmd_read <= 1'b0;
      dump_cmd_row <= 1'b0;
      dump_out_read <= 1'b0;
      dump_out_row <= 1'b0;
      dump_rdata_read <= 1'b0;
      dump_rdata_row <= 1'b0;
    end else begin
      dump_cmd_read <= (bus_state == BUS_DUMP_ROW1) || grant_bus_dump;
      dump_cmd_row <= dump_second;
      dump_out_read <= dump_cmd_read;
      dump_out_row <= dump_cmd_row;
      dump_rdata_read <= dump_out_read;
      dump_rdata_row <= dump_out_row;
    end
  end

  // no reset, as for the table command
  always_ff @(posedge clk) begin
    dump_mem_enable <= dump_second || grant_landing || grant_bus_dump;
    dump_mem_write <= dump_writing || grant_landing;
    if (dump_writing) begin
      dump_mem_addr <= {landing_channel[dump_band], 1'b1};
      dump_mem_wdata <= landing_data[dump_band][255:128];
    end else if (grant_landing) begin
      dump_mem_addr <= {landing_channel[landing_pick], 1'b0};
      dump_mem_wdata <= landing_data[landing_pick][127:0];
    end else begin
      dump_mem_addr <= {bus_channel, bus_state == BUS_DUMP_ROW1};
    end
    dump_rdata <= dump_mem_rdata;
  end

  // a bus access passed over once goes first at the next free cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ctx_passed <= 1'b0;
      bus_dump_passed <= 1'b0;
    end else begin
      bus_ctx_passed <= bus_ctx_request && !grant_bus_ctx;
      bus_dump_passed <= bus_dump_request && !grant_bus_dump;
    end
  end

  // core register reads
  logic [1:0]  reg_band;
  logic        reg_is_ctrl;
  logic        reg_is_band;
  logic [31:0] reg_rdata;

  assign reg_band = bus_addr[5:4] - 2'd1;
  assign reg_is_ctrl = (bus_addr[11:0] == 12'h000);
  assign reg_is_band = (bus_addr[11:8] == 4'h0) && (bus_addr[7:4] >= 4'h1) && (bus_addr[7:4] <= 4'h4);

  always_comb begin
    reg_rdata = 32'd0;
    if (reg_is_ctrl) begin
      reg_rdata = {31'd0, ctrl_enable};
    end else if (reg_is_band) begin
      case (bus_addr[3:2])
        2'd0: reg_rdata = {7'd0, range_count[reg_band], 8'd0, range_base[reg_band]};
        2'd1: reg_rdata = {15'd0, band_family[reg_band], 2'd0, band_length[reg_band]};
        2'd2: reg_rdata = {series_frame[reg_band], 7'd0, series_active[reg_band], progress_channel[reg_band]};
        default: reg_rdata = {8'd0, stats_interval[reg_band], 7'd0, stats_passes[reg_band]};
      endcase
    end
  end

  // bus commands
  logic [3:0]  code_pending;
  logic        code_write_q;
  logic [8:0]  code_addr_q;
  logic [31:0] code_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      bus_ack <= 1'b0;
      ctrl_enable <= 1'b0;
      range_base <= '0;
      range_count <= '0;
      band_length <= '0;
      band_family <= '0;
      code_pending <= 4'd0;
      code_req <= 4'd0;
      code_write_q <= 1'b0;
      code_addr_q <= 9'd0;
    end else begin
      bus_ack <= 1'b0;

      case (bus_state)
        BUS_IDLE: begin
          if (bus_req) begin
            if (bus_addr[15:12] == 4'h1) begin
              bus_state <= BUS_REG;
            end else if (bus_addr[15:13] == 3'b001) begin
              if (!bus_write) begin
                bus_state <= BUS_CTX_READ;
              end else if ((bus_addr[4:2] == 3'd0) || (bus_addr[4:2] == 3'd1) || (bus_addr[4:2] == 3'd3) || (bus_addr[4:2] == 3'd4)) begin
                bus_state <= BUS_CTX_WRITE;
              end else begin
                bus_state <= BUS_DONE;
              end
            end else if ((bus_addr[15:13] == 3'b010) && !bus_write) begin
              bus_state <= BUS_DUMP_READ;
            end else if (bus_addr[15:13] == 3'b100) begin
              bus_state <= BUS_CODE;
              code_pending[bus_addr[12:11]] <= 1'b1;
              code_write_q <= bus_write;
              code_addr_q <= bus_addr[10:2];
            end else begin
              bus_state <= BUS_DONE;
            end
          end
        end
        BUS_REG: begin
          if (bus_write && reg_is_ctrl) begin
            ctrl_enable <= bus_wdata[0];
          end
          if (bus_write && reg_is_band && (bus_addr[3:2] == 2'd0)) begin
            range_base[reg_band] <= bus_wdata[7:0];
            range_count[reg_band] <= bus_wdata[24:16];
          end
          if (bus_write && reg_is_band && (bus_addr[3:2] == 2'd1)) begin
            band_length[reg_band] <= bus_wdata[13:0];
            band_family[reg_band] <= bus_wdata[16];
          end
          bus_ack <= 1'b1;
          bus_state <= BUS_IDLE;
        end
        BUS_CTX_WRITE: begin
          if (grant_bus_ctx) begin
            bus_ack <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end
        BUS_CTX_READ: begin
          if (grant_bus_ctx) begin
            bus_state <= BUS_CTX_ROW1;
          end
        end
        BUS_CTX_ROW1: begin
          bus_state <= BUS_CTX_WAIT;
        end
        BUS_CTX_WAIT: begin
          if (ctx_rdata_read && ctx_rdata_bus && ctx_rdata_row) begin
            bus_ack <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end
        BUS_DUMP_READ: begin
          if (grant_bus_dump) begin
            bus_state <= BUS_DUMP_ROW1;
          end
        end
        BUS_DUMP_ROW1: begin
          bus_state <= BUS_DUMP_WAIT;
        end
        BUS_DUMP_WAIT: begin
          if (dump_rdata_read && dump_rdata_row) begin
            bus_ack <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end
        BUS_CODE: begin
          if (code_req[bus_band] && code_ack[bus_band]) begin
            code_pending[bus_band] <= 1'b0;
            bus_ack <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end
        default: begin
          bus_ack <= 1'b1;
          bus_state <= BUS_IDLE;
        end
      endcase

      // the request is raised only once the band's gate is open
      for (int b = 0; b < BANDS; b++) begin
        if (code_req[b] && code_ack[b]) begin
          code_req[b] <= 1'b0;
        end else if (code_pending[b] && region_en[b]) begin
          code_req[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((bus_state == BUS_IDLE) && bus_req) begin
      code_wdata_q <= bus_wdata;
    end
  end

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      code_write[b] = code_write_q;
      code_addr[b] = code_addr_q;
      code_wdata[b] = code_wdata_q;
    end
  end

  // bus read data
  always_ff @(posedge clk) begin
    if ((bus_state == BUS_REG) && !bus_write) begin
      bus_rdata[31:0] <= reg_rdata;
    end
    if ((bus_state == BUS_CODE) && code_req[bus_band] && code_ack[bus_band]) begin
      bus_rdata[31:0] <= code_rdata[bus_band];
    end
    if (ctx_rdata_read && ctx_rdata_bus) begin
      if (ctx_rdata_row) begin
        bus_rdata[127:64] <= ctx_rdata;
      end else begin
        bus_rdata[63:0] <= ctx_rdata;
      end
    end
    if (dump_rdata_read) begin
      if (dump_rdata_row) begin
        bus_rdata[255:128] <= dump_rdata;
      end else begin
        bus_rdata[127:0] <= dump_rdata;
      end
    end
  end

  // series ends
  logic [3:0] dump_own;
  logic [3:0] dump_cut_last;
  logic [3:0] cut_drained;
  logic [3:0] series_wrote;

  // after a cut, the cut series' passes are the only slots left with the other series id
  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      dump_own[b] = dump_take[b] && (slot_series[b][dump_slot[b]] == series_id[b]);
      dump_cut_last[b] = dump_take[b] && (slot_series[b][dump_slot[b]] != series_id[b]) && !((dump_depth[b] > 3'd1) && (slot_series[b][dump_slot[b] + 2'd1] != series_id[b]));
      cut_drained[b] = passes_open[b] == {8'd0, dump_own[b]};
      series_wrote[b] = passes_done[b] != 9'd0;
    end
  end

  // series, passes and statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      series_active <= 4'd0;
      series_id <= 4'd0;
      series_half <= 4'd0;
      series_frame <= '0;
      next_channel <= '0;
      fetch_left <= '0;
      passes_open <= '0;
      passes_done <= '0;
      interval_armed <= 4'd0;
      interval_count <= '0;
      interval_max <= '0;
      progress_channel <= '0;
      stats_passes <= '0;
      stats_interval <= '0;
      code_family <= 4'd0;
      code_length <= '0;
      overrun_valid <= 1'b0;
      overrun_mask <= 4'd0;
      series_done <= 4'd0;
    end else begin
      overrun_valid <= |series_overrun;
      if (|series_overrun) begin
        overrun_mask <= series_overrun;
      end

      for (int b = 0; b < BANDS; b++) begin
        series_done[b] <= (series_finish[b] && series_wrote[b]) || (series_cut[b] && cut_drained[b]) || dump_cut_last[b];

        // a series that a sample domain reset ends before its first fetch leaves the figures alone
        if (series_cut[b] || (series_finish[b] && series_wrote[b])) begin
          stats_passes[b] <= passes_done[b];
          stats_interval[b] <= interval_max[b];
        end

        if (pass_start[b]) begin
          progress_channel[b] <= slot_channel[b][start_slot[b]];
          interval_count[b] <= 8'd1;
        end else if (interval_count[b] != 8'd255) begin
          interval_count[b] <= interval_count[b] + 8'd1;
        end

        if (series_start[b] || series_cut[b]) begin
          series_id[b] <= !series_id[b];
        end

        if (series_start[b]) begin
          series_active[b] <= 1'b1;
          series_half[b] <= frame_half;
          series_frame[b] <= frame_number;
          next_channel[b] <= range_base[b];
          fetch_left[b] <= range_count[b][8] ? 9'd256 : range_count[b];
          code_family[b] <= band_family[b];
          code_length[b] <= band_length[b];
          passes_open[b] <= 9'd0;
          passes_done[b] <= 9'd0;
          interval_armed[b] <= 1'b0;
          interval_max[b] <= 8'd0;
        end else if (series_cut[b]) begin
          series_active[b] <= 1'b0;
          fetch_left[b] <= 9'd0;
          passes_open[b] <= 9'd0;
        end else begin
          if (series_finish[b]) begin
            series_active[b] <= 1'b0;
          end

          // a sample domain reset ends the series without an overrun
          if (smp_in_reset) begin
            fetch_left[b] <= 9'd0;
          end else if (grant_fetch && (fetch_ready_band == 2'(b))) begin
            fetch_left[b] <= fetch_left[b] - 9'd1;
            next_channel[b] <= next_channel[b] + 8'd1;
          end

          if ((grant_fetch && (fetch_ready_band == 2'(b))) && !(dump_take[b] && (slot_series[b][dump_slot[b]] == series_id[b]))) begin
            passes_open[b] <= passes_open[b] + 9'd1;
          end else if (!(grant_fetch && (fetch_ready_band == 2'(b))) && (dump_take[b] && (slot_series[b][dump_slot[b]] == series_id[b]))) begin
            passes_open[b] <= passes_open[b] - 9'd1;
          end

          if (pass_done[b] && (slot_series[b][running_slot[b]] == series_id[b])) begin
            passes_done[b] <= passes_done[b] + 9'd1;
          end

          if (pass_start[b] && (slot_series[b][start_slot[b]] == series_id[b])) begin
            interval_armed[b] <= 1'b1;
            if (interval_armed[b] && (interval_count[b] > interval_max[b])) begin
              interval_max[b] <= interval_count[b];
            end
          end
        end
      end
    end
  end

  // slot allocation, shadow and in-flight flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_channel <= '0;
      slot_series <= '0;
      slot_phase_flag <= '0;
      slot_state_flag <= '0;
      alloc_ptr <= '0;
      start_ptr <= '0;
      shadow_pending <= 4'd0;
      pass_half <= 4'd0;
      region_en <= 4'd0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        region_en[b] <= series_start[b] || (fetch_left[b] != 9'd0) || !ring_empty[b] || shadow_pending[b] || code_pending[b] || pass_busy[b];

        if (grant_fetch && (fetch_ready_band == 2'(b))) begin
          alloc_ptr[b] <= alloc_ptr[b] + 3'd1;
          shadow_pending[b] <= 1'b1;
          pass_half[b] <= series_half[b];
        end else if (pass_start[b]) begin
          shadow_pending[b] <= 1'b0;
        end

        if (pass_start[b]) begin
          start_ptr[b] <= start_ptr[b] + 3'd1;
        end

        for (int s = 0; s < SLOTS; s++) begin
          if (grant_fetch && (fetch_ready_band == 2'(b)) && (alloc_ptr[b][1:0] == 2'(s))) begin
            slot_channel[b][s] <= fetch_ready_channel;
            slot_series[b][s] <= series_id[b];
            slot_phase_flag[b][s] <= 1'b0;
            slot_state_flag[b][s] <= 1'b0;
          end else if (slot_live[b][s] && (slot_channel[b][s] == bus_channel)) begin
            if (bus_sets_phase) begin
              slot_phase_flag[b][s] <= 1'b1;
            end
            if (bus_sets_state) begin
              slot_state_flag[b][s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // checks
  logic [3:0][6:0] dump_wait;
  logic [3:0]      tail_armed;
  logic [3:0][4:0] tail_count;
  logic            writeback_overtaken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_wait <= '0;
      tail_armed <= 4'd0;
      tail_count <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (!dump_valid[b] || dump_take[b]) begin
          dump_wait[b] <= 7'd0;
        end else if (dump_wait[b] != 7'd127) begin
          dump_wait[b] <= dump_wait[b] + 7'd1;
        end

        if (frame_valid || code_pending[b] || !region_en[b]) begin
          tail_armed[b] <= 1'b0;
        end else if (pass_done[b] && (fetch_left[b] == 9'd0) && !shadow_pending[b]) begin
          tail_armed[b] <= 1'b1;
          tail_count[b] <= 5'd0;
        end else if (tail_armed[b] && (tail_count[b] != 5'd31)) begin
          tail_count[b] <= tail_count[b] + 5'd1;
        end
      end
    end
  end

  always_comb begin
    writeback_overtaken = 1'b0;
    for (int b = 0; b < BANDS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_live[b][s] && ((2'(b) != writeback_pick) || (2'(s) != writeback_slot[b])) && (slot_channel[b][s] == writeback_pick_channel)) begin
          writeback_overtaken = 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The domain enters reset two clock edges after power-up, and the checks wait
  // for it, since every flip-flop holds an arbitrary value until then.
  bit checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !ctx_valid[b] || region_en[b]);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !code_req[b] || region_en[b]);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !ctxw_ready[b] || ctxw_valid[b]);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !dump_ready[b] || dump_valid[b]);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) region_en[b] || !$past(region_en[b]) || $past(!pass_busy[b] && !ctx_valid[b] && !code_req[b]));
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !$past(ctx_valid[b] && !ctx_ready[b]) || (ctx_valid[b] && (ctx_beat[b] == $past(ctx_beat[b])) && (ctx_data[b] == $past(ctx_data[b]))));
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !$past(code_req[b] && !code_ack[b]) || code_req[b]);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !code_ack[b] || code_req[b]);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !pass_start[b] || shadow_pending[b]);
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !pass_done[b] || (undumped_depth[b] != 3'd0));
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(ctxw_valid[b] && !ctxw_ready[b]) || (started_depth[b] != 3'd0));
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !dump_valid[b] || (undumped_depth[b] != 3'd0));
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !dump_valid[b] || (dump_wait[b] < 7'd100));
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !tail_armed[b] || (tail_count[b] < 5'd24));
  end

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !bus_req || (bus_state == BUS_IDLE));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !grant_writeback || !writeback_overtaken);
`endif

endmodule
