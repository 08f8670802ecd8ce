module bb_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  logic clear_n;

  // scan holds every reset inactive
  assign clear_n = rst_n_in | scan_mode;

  // A domain with memories or clock gates enters reset through the two stages as
  // well, so that its flip-flops clear just after a clock edge and never move a
  // memory control or a gate enable inside the next edge's window.
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage <= {stage[0], clear_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end

  assign rst_n_out = stage[1] | scan_mode;

endmodule
