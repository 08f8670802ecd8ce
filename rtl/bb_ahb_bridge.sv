module bb_ahb_bridge (
  input  logic         hclk,
  input  logic         hclk_rst_n,
  input  logic         clk_core,
  input  logic         core_rst_n,

  input  logic         bridge_launch,
  input  logic         bridge_write,
  input  logic [15:2]  bridge_addr,
  input  logic [31:0]  bridge_wdata,
  input  logic [27:0]  bridge_state_lo,
  output logic         bridge_done,
  output logic         bridge_fail,
  output logic [31:0]  bridge_rdata,
  output logic         core_ready,

  output logic         bus_req,
  output logic         bus_write,
  output logic [15:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  output logic [27:0]  bus_state_lo,
  input  logic         bus_ack,
  input  logic [255:0] bus_rdata
);

  logic        core_up;
  logic [3:0]  ready_count;
  logic        req_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        waiting;
  logic        held_write;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;
  logic [27:0] held_state_lo;

  logic         hclk_up;
  logic         req_sync;
  logic         req_seen;
  logic         busy;
  logic         dropped;
  logic         ack_toggle;
  logic         start;
  logic [15:2]  command_addr;
  logic         deliver;
  logic [127:0] context_buffer;
  logic [255:0] dump_buffer;
  logic [31:0]  word_buffer;
  logic [31:0]  context_field;

  // core reset seen from hclk
  bb_sync #(.STAGES(2)) u_core_reset_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(core_rst_n),
    .q(core_up)
  );

  // core accesses answer ERROR until eight cycles after the release
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      ready_count <= '0;
    end else if (!core_up) begin
      ready_count <= '0;
    end else if (!ready_count[3]) begin
      ready_count <= ready_count + 1'b1;
    end
  end

  assign core_ready = ready_count[3];

  // request and acknowledge on hclk
  bb_sync #(.STAGES(3)) u_ack_sync (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d(ack_toggle),
    .q(ack_sync)
  );

  assign bridge_done = waiting && core_up && (ack_sync != ack_seen);
  assign bridge_fail = !core_up && (waiting || bridge_launch);

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
      waiting <= 1'b0;
    end else if (!core_up) begin
      req_toggle <= 1'b0;
      ack_seen <= 1'b0;
      waiting <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (bridge_launch) begin
        req_toggle <= ~req_toggle;
        waiting <= 1'b1;
      end else if (bridge_done) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (bridge_launch && core_up) begin
      held_write <= bridge_write;
      held_addr <= bridge_addr;
      held_wdata <= bridge_wdata;
      held_state_lo <= bridge_state_lo;
    end
  end

  // bus reset seen from the core
  bb_sync #(.STAGES(2)) u_hclk_reset_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(hclk_rst_n),
    .q(hclk_up)
  );

  bb_sync #(.STAGES(3)) u_req_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  // one access at a time to the sequencer
  assign start = hclk_up && !busy && (req_sync != req_seen);
  assign deliver = busy && bus_ack && !dropped && hclk_up;

  // an access that is running when the bus resets still finishes with the sequencer, and its result is dropped
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= start;
      if (!hclk_up) begin
        req_seen <= 1'b0;
        ack_toggle <= 1'b0;
      end else begin
        if (start) begin
          req_seen <= req_sync;
        end
        if (deliver) begin
          ack_toggle <= ~ack_toggle;
        end
      end
      if (start) begin
        busy <= 1'b1;
      end else if (busy && bus_ack) begin
        busy <= 1'b0;
      end
      if (busy && bus_ack) begin
        dropped <= 1'b0;
      end else if (busy && !hclk_up) begin
        dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      bus_write <= held_write;
      command_addr <= held_addr;
      bus_wdata <= held_wdata;
      bus_state_lo <= held_state_lo;
    end
  end

  assign bus_addr = {command_addr, 2'b00};

  // read buffers on hclk, one per kind of fetch
  // the sequencer holds bus_rdata from its acknowledge until the next request, so it is stable here
  always_ff @(posedge hclk) begin
    if (bridge_done && !held_write) begin
      case (held_addr[15:13])
        3'b001: context_buffer <= bus_rdata[127:0];
        3'b010: dump_buffer <= bus_rdata;
        default: word_buffer <= bus_rdata[31:0];
      endcase
    end
  end

  always_comb begin
    case (bridge_addr[4:2])
      3'd0: context_field = context_buffer[bb_pkg::CTX_PHASE_LSB +: 32];
      3'd1: context_field = context_buffer[bb_pkg::CTX_FREQ_LSB +: 32];
      3'd2: context_field = 32'(context_buffer[64 + bb_pkg::CTX_STATE_LSB +: bb_pkg::CTX_STATE_W]);
      3'd3: context_field = 32'(context_buffer[64 + bb_pkg::CTX_FRAC_LSB +: bb_pkg::CTX_FRAC_W]);
      3'd4: context_field = {7'd0, context_buffer[64 + bb_pkg::CTX_SOURCE_BIT], 2'd0,
                             context_buffer[64 + bb_pkg::CTX_SPACING_LSB +: 2], 3'd0,
                             context_buffer[64 + bb_pkg::CTX_RATE_LSB +: bb_pkg::CTX_RATE_W]};
      default: context_field = 32'd0;
    endcase
  end

  always_comb begin
    case (bridge_addr[15:13])
      3'b001: bridge_rdata = context_field;
      3'b010: bridge_rdata = dump_buffer[32 * bridge_addr[4:2] +: 32];
      default: bridge_rdata = word_buffer;
    endcase
  end

  a_launch_alone: assert property (@(posedge hclk) disable iff (!hclk_rst_n)
    bridge_launch |-> !waiting);

`ifndef SYNTHESIS
  // the core domain enters reset two clock edges after power-up
  bit core_checks_armed = 1'b0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_checks_armed <= 1'b1;
    end
  end

  a_ack_expected: assert property (@(posedge clk_core) disable iff (!core_checks_armed || core_rst_n !== 1'b1)
    bus_ack |-> busy);
`endif

endmodule
