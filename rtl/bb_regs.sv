module bb_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             smp_rst_n,

  input  logic [6:2]       reg_addr,
  input  logic             reg_write,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  input  logic             frame_valid,
  input  logic [16:0]      frame_data,
  input  logic             overrun_valid,
  input  logic [3:0]       overrun_mask,
  input  logic [3:0]       done_valid,
  output logic             irq,

  output logic [3:0][31:0] fe_cfg_freq,
  output logic [3:0][1:0]  fe_cfg_select,
  output logic [3:0]       fe_cfg_calibrate,
  output logic [3:0][8:0]  fe_cfg_threshold,
  output logic [3:0]       fe_cfg_req,
  input  logic [3:0]       fe_cfg_ack,
  output logic             smp_ready
);

  localparam logic [6:2] ADDR_ID = 5'h00;
  localparam logic [6:2] ADDR_STATUS = 5'h01;
  localparam logic [6:2] ADDR_IRQ_ENABLE = 5'h02;
  localparam logic [6:2] ADDR_FRAME = 5'h03;
  localparam logic [6:2] ADDR_FE_UPDATE = 5'h04;
  localparam logic [6:2] ADDR_IRQ_STATUS = 5'h05;

  localparam logic [23:0] ID_MARK = 24'h5CAF01;
  localparam logic [3:0] ID_REVISION = 4'd4;

  logic        status_frame;
  logic [3:0]  status_overrun;
  logic [3:0]  status_done;
  logic        enable_frame;
  logic [3:0]  enable_overrun;
  logic [3:0]  enable_done;
  logic [15:0] frame_number;
  logic        frame_half;
  logic        frame_loaded;
  logic        status_write;
  logic [2:0]  band_slot;

  logic [3:0][31:0] fe_freq;
  logic [3:0][15:0] fe_ctrl;
  logic [3:0]       update_pending;

  logic smp_up;

  logic [3:0] revision;

  // an event wins over a clearing write in the same cycle
  assign status_write = reg_write && reg_addr == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_frame <= 1'b0;
      status_overrun <= '0;
      status_done <= '0;
    end else begin
      status_frame <= (status_frame & ~(status_write & reg_wdata[0])) | frame_valid;
      status_overrun <= (status_overrun & ~({4{status_write}} & reg_wdata[7:4])) | (overrun_mask & {4{overrun_valid}});
      status_done <= (status_done & ~({4{status_write}} & reg_wdata[11:8])) | done_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_frame <= 1'b0;
      enable_overrun <= '0;
      enable_done <= '0;
    end else if (reg_write && reg_addr == ADDR_IRQ_ENABLE) begin
      enable_frame <= reg_wdata[0];
      enable_overrun <= reg_wdata[7:4];
      enable_done <= reg_wdata[11:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (status_frame & enable_frame) | (|(status_overrun & enable_overrun)) | (|(status_done & enable_done));
    end
  end

  // last completed frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      frame_half <= 1'b0;
      frame_loaded <= 1'b0;
    end else if (frame_valid) begin
      frame_number <= frame_data[15:0];
      frame_half <= frame_data[16];
      frame_loaded <= 1'b1;
    end
  end

  // Sample domain reset seen from hclk. The synchronizer has no reset, so that
  // a bus reset leaves a running sample domain in view, and its output
  // changes only at hclk edges.
  bb_sync #(.STAGES(2)) u_smp_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(smp_rst_n),
    .q(smp_up)
  );

  assign smp_ready = smp_up;

  for (genvar b = 0; b < 4; b++) begin : g_band
    logic        freq_write;
    logic        ctrl_write;
    logic        update_write;
    logic [31:0] freq;
    logic [1:0]  select;
    logic        calibrate;
    logic [8:0]  threshold;
    logic        req_toggle;
    logic        ack_sync;
    logic        ack_seen;
    logic        ack_returned;
    logic        outstanding;
    logic        queued;
    logic        launch;
    logic [31:0] held_freq;
    logic [1:0]  held_select;
    logic        held_calibrate;
    logic [8:0]  held_threshold;

    assign freq_write = reg_write && reg_addr == 5'(8 + 4 * b);
    assign ctrl_write = reg_write && reg_addr == 5'(9 + 4 * b);
    assign update_write = reg_write && reg_addr == ADDR_FE_UPDATE && reg_wdata[b];

    // staging
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        freq <= '0;
      end else if (freq_write) begin
        freq <= reg_wdata;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= '0;
        calibrate <= 1'b0;
        threshold <= '0;
      end else if (ctrl_write) begin
        select <= reg_wdata[1:0];
        calibrate <= reg_wdata[2];
        threshold <= reg_wdata[12:4];
      end
    end

    // update request and acknowledge
    bb_sync #(.STAGES(3)) u_ack_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(fe_cfg_ack[b]),
      .q(ack_sync)
    );

    // a request written while one is outstanding is queued, and launched with the staging of the moment the acknowledge returns
    assign ack_returned = outstanding && (ack_sync != ack_seen);
    assign launch = smp_up && ((update_write && !outstanding) || (ack_returned && (queued || update_write)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_toggle <= 1'b0;
        ack_seen <= 1'b0;
        outstanding <= 1'b0;
        queued <= 1'b0;
      end else if (!smp_up) begin
        // flush, and ignore requests until the sample domain is back
        req_toggle <= 1'b0;
        ack_seen <= 1'b0;
        outstanding <= 1'b0;
        queued <= 1'b0;
      end else begin
        ack_seen <= ack_sync;
        if (launch) begin
          req_toggle <= ~req_toggle;
          outstanding <= 1'b1;
        end else if (ack_returned) begin
          outstanding <= 1'b0;
        end
        if (ack_returned) begin
          queued <= 1'b0;
        end else if (update_write && outstanding) begin
          queued <= 1'b1;
        end
      end
    end

    // held for the partition, never reset
    always_ff @(posedge clk) begin
      if (launch) begin
        held_freq <= freq;
        held_select <= select;
        held_calibrate <= calibrate;
        held_threshold <= threshold;
      end
    end

    assign fe_cfg_freq[b] = held_freq;
    assign fe_cfg_select[b] = held_select;
    assign fe_cfg_calibrate[b] = held_calibrate;
    assign fe_cfg_threshold[b] = held_threshold;
    assign fe_cfg_req[b] = req_toggle;

    assign fe_freq[b] = freq;
    assign fe_ctrl[b] = {3'd0, threshold, 1'b0, calibrate, select};
    assign update_pending[b] = outstanding | queued;
  end

  // revision field from tie cells that a metal change can re-strap
  bb_revision #(.VALUE(ID_REVISION)) u_revision (
    .revision(revision)
  );

  // read back
  assign band_slot = reg_addr[6:4] - 3'd2;

  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID: reg_rdata = {ID_MARK, revision, 4'(bb_pkg::TAPS)};
      ADDR_STATUS: reg_rdata = {20'd0, status_done, status_overrun, 3'd0, status_frame};
      ADDR_IRQ_ENABLE: reg_rdata = {20'd0, enable_done, enable_overrun, 3'd0, enable_frame};
      ADDR_FRAME: reg_rdata = {frame_loaded, 14'd0, frame_half, frame_number};
      ADDR_FE_UPDATE: reg_rdata = {28'd0, update_pending};
      ADDR_IRQ_STATUS: reg_rdata = {20'd0, status_done & enable_done, status_overrun & enable_overrun, 3'd0, status_frame & enable_frame};
      default: begin
        if (band_slot <= 3'd3 && reg_addr[3:2] == 2'd0) begin
          reg_rdata = fe_freq[band_slot[1:0]];
        end else if (band_slot <= 3'd3 && reg_addr[3:2] == 2'd1) begin
          reg_rdata = {16'd0, fe_ctrl[band_slot[1:0]]};
        end
      end
    endcase
  end

endmodule
