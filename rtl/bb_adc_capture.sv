module bb_adc_capture (
  input  logic        clk,
  input  logic [15:0] adc_in,
  output logic [15:0] adc_out
);

  logic [15:0] port_q;
  logic [15:0] stage1_q;
  logic [15:0] stage2_q;

  // port registers beside the pins, then two stages across the column
  always_ff @(posedge clk) begin
    port_q <= adc_in;
    stage1_q <= port_q;
    stage2_q <= stage1_q;
  end

  assign adc_out = stage2_q;

endmodule
