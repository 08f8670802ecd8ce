module bb_pe_accumulator #(
  parameter int TAPS = bb_pkg::TAPS
) (
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   first,
  input  logic [TAPS-1:0][10:0]  chip_sum_i,
  input  logic [TAPS-1:0][10:0]  chip_sum_q,
  input  logic [10:0]            word_sum_i,
  input  logic [10:0]            word_sum_q,
  output logic [TAPS-1:0][17:0]  chip_total_i,
  output logic [TAPS-1:0][17:0]  chip_total_q,
  output logic [17:0]            total_i,
  output logic [17:0]            total_q
);

  function automatic logic [17:0] step(input logic [17:0] total, input logic [10:0] sum, input logic load);
    logic [17:0] addend;
    addend = {{7{sum[10]}}, sum};
    step = load ? addend : total + addend;
  endfunction

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int t = 0; t < TAPS; t++) begin
        chip_total_i[t] <= step(chip_total_i[t], chip_sum_i[t], first);
        chip_total_q[t] <= step(chip_total_q[t], chip_sum_q[t], first);
      end
      total_i <= step(total_i, word_sum_i, first);
      total_q <= step(total_q, word_sum_q, first);
    end
  end

endmodule
