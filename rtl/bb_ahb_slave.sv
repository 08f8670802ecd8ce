module bb_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic [6:2]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  output logic        bridge_launch,
  output logic        bridge_write,
  output logic [15:2] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic [27:0] bridge_state_lo,
  input  logic        bridge_done,
  input  logic        bridge_fail,
  input  logic [31:0] bridge_rdata,
  input  logic        core_ready,
  input  logic        smp_ready
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // the state is {hreadyout, hresp}
  typedef enum logic [1:0] {
    WAIT = 2'b00,
    ERROR_FIRST = 2'b01,
    IDLE = 2'b10,
    ERROR_LAST = 2'b11
  } state_t;

  state_t state;

  logic        transfer;
  logic        accept;
  logic        word_ok;
  logic        hclk_window;
  logic        core_register;
  logic        context_window;
  logic        dump_window;
  logic        code_window;
  logic        core_window;
  logic [2:0]  offset;
  logic [7:0]  channel;
  logic        stage_write;
  logic        context_hit;
  logic        dump_hit;
  logic        bad;
  logic        update_refused;
  logic        local_access;
  logic        fetch;

  logic        phase_register;
  logic        phase_stage;
  logic        phase_write;
  logic [15:2] phase_addr;
  logic        launch_pending;

  logic        context_tag_valid;
  logic [7:0]  context_tag;
  logic        dump_tag_valid;
  logic [7:0]  dump_tag;
  logic        context_fetched;
  logic        dump_fetched;
  logic        context_written;
  logic [27:0] code_state_lo;

  // address phase decode
  assign transfer = hsel && hready && htrans[1];
  assign accept = transfer && hreadyout;
  assign word_ok = (hsize == SIZE_WORD) && (haddr[1:0] == 2'b00);

  assign hclk_window = (haddr[15:7] == '0) &&
                       ((haddr[6:2] <= 5'h05) || (haddr[6:4] >= 3'd2 && haddr[6:4] <= 3'd5 && !haddr[3]));
  assign core_register = (haddr[15:8] == 8'h10) &&
                         ((haddr[7:2] == '0) || (haddr[7:4] >= 4'h1 && haddr[7:4] <= 4'h4));
  assign context_window = haddr[15:13] == 3'b001;
  assign dump_window = haddr[15:13] == 3'b010;
  assign code_window = haddr[15:13] == 3'b100;
  assign core_window = core_register || context_window || dump_window || code_window;

  assign offset = haddr[4:2];
  assign channel = haddr[12:5];

  // offset 0 and tap 0 always fetch, so firmware can refresh a buffer
  assign stage_write = context_window && hwrite && offset == 3'd2;
  assign context_hit = context_window && !hwrite && offset != 3'd0 && context_tag_valid && context_tag == channel;
  assign dump_hit = dump_window && !hwrite && offset != 3'd0 && dump_tag_valid && dump_tag == channel;

  // an update cannot be launched while the sample domain is in reset
  assign update_refused = hwrite && (haddr[15:2] == 14'h0004) && !smp_ready;

  assign bad = !word_ok || !(hclk_window || core_window) || (core_window && !core_ready) || update_refused;
  assign local_access = stage_write || context_hit || dump_hit;
  assign fetch = core_window && !local_access;

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        WAIT: begin
          if (bridge_fail) begin
            state <= ERROR_FIRST;
          end else if (bridge_done) begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (accept && bad) begin
            state <= ERROR_FIRST;
          end else if (accept && fetch) begin
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign hreadyout = state[1];
  assign hresp = state[0];

  // data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_register <= 1'b0;
      phase_stage <= 1'b0;
      phase_write <= 1'b0;
      launch_pending <= 1'b0;
    end else begin
      launch_pending <= accept && !bad && fetch;
      if (hreadyout) begin
        phase_register <= accept && !bad && hclk_window;
        phase_stage <= accept && !bad && stage_write;
        phase_write <= accept && hwrite;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      phase_addr <= haddr[15:2];
    end
  end

  assign reg_addr = phase_addr[6:2];
  assign reg_write = phase_register && phase_write;
  assign reg_wdata = hwdata;

  assign bridge_launch = launch_pending;
  assign bridge_write = phase_write;
  assign bridge_addr = phase_addr;
  assign bridge_wdata = hwdata;
  assign bridge_state_lo = code_state_lo;

  assign hrdata = phase_register ? reg_rdata : bridge_rdata;

  // CODE_STATE_LO staging for the next CODE_STATE_HI commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_state_lo <= '0;
    end else if (phase_stage) begin
      code_state_lo <= hwdata[27:0];
    end
  end

  // read buffer tags
  assign context_fetched = bridge_done && !phase_write && phase_addr[15:13] == 3'b001;
  assign dump_fetched = bridge_done && !phase_write && phase_addr[15:13] == 3'b010;

  // a context write drops the context tag to make a read-back fetch the new value
  assign context_written = accept && !bad && context_window && hwrite && !stage_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_tag_valid <= 1'b0;
      dump_tag_valid <= 1'b0;
    end else if (!core_ready) begin
      context_tag_valid <= 1'b0;
      dump_tag_valid <= 1'b0;
    end else begin
      if (context_fetched) begin
        context_tag_valid <= 1'b1;
      end else if (context_written) begin
        context_tag_valid <= 1'b0;
      end
      if (dump_fetched) begin
        dump_tag_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_fetched) begin
      context_tag <= phase_addr[12:5];
    end
    if (dump_fetched) begin
      dump_tag <= phase_addr[12:5];
    end
  end

  // protocol rules relied on
  a_wait_holds_bus: assert property (@(posedge clk) disable iff (!rst_n)
    (state == WAIT || state == ERROR_FIRST) |-> !hready);

  a_single_cycle_phase: assert property (@(posedge clk) disable iff (!rst_n)
    (phase_register || phase_stage) |-> hready);

  a_control_known: assert property (@(posedge clk) disable iff (!rst_n)
    transfer |-> !$isunknown({hwrite, hsize, haddr}));

  a_wdata_known: assert property (@(posedge clk) disable iff (!rst_n)
    (reg_write || phase_stage || (bridge_launch && bridge_write)) |-> !$isunknown(hwdata));

  a_error_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    hresp && !hreadyout |=> hresp && hreadyout);

  a_error_starts_low: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(hresp) |-> !hreadyout);

  a_launch_in_wait: assert property (@(posedge clk) disable iff (!rst_n)
    bridge_launch |-> state == WAIT);

endmodule
