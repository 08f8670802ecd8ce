module bb_settings_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic [31:0] cfg_freq,
  input  logic [1:0]  cfg_select,
  input  logic        cfg_calibrate,
  input  logic [8:0]  cfg_threshold,
  input  logic        cfg_req,
  output logic        cfg_ack,

  output logic [31:0] staged_freq,
  output logic [1:0]  staged_select,
  output logic        staged_calibrate,
  output logic [8:0]  staged_threshold
);

  logic       bus_out_of_reset;
  logic       request_synced;
  logic       request_seen;
  logic [1:0] capture_delay;
  logic       capture;

  // bus reset and request toggle
  bb_sync #(.STAGES(2)) u_bus_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(hresetn),
    .q(bus_out_of_reset)
  );

  bb_sync #(.STAGES(3)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(request_synced)
  );

  // the held settings are sampled two cycles after the toggle is seen, and the acknowledge toggles at that edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      capture_delay <= '0;
      cfg_ack <= 1'b0;
    end else if (!bus_out_of_reset) begin
      // bus in reset
      request_seen <= 1'b0;
      capture_delay <= '0;
      cfg_ack <= 1'b0;
    end else begin
      request_seen <= request_synced;
      capture_delay <= {capture_delay[0], request_synced != request_seen};
      if (capture) begin
        cfg_ack <= ~cfg_ack;
      end
    end
  end

  assign capture = capture_delay[1];

  // staging
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_freq <= '0;
      staged_select <= '0;
      staged_calibrate <= 1'b0;
      staged_threshold <= '0;
    end else if (capture && bus_out_of_reset) begin
      staged_freq <= cfg_freq;
      staged_select <= cfg_select;
      staged_calibrate <= cfg_calibrate;
      staged_threshold <= cfg_threshold;
    end
  end

endmodule
