module bb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  logic clear_n;

  // scan holds every reset inactive
  assign clear_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_out = stage[1] | scan_mode;

endmodule
