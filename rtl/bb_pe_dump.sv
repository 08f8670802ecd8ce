module bb_pe_dump #(
  parameter int TAPS = bb_pkg::TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic [TAPS-1:0][17:0]  chip_total_i,
  input  logic [TAPS-1:0][17:0]  chip_total_q,
  input  logic [17:0]            total_i,
  input  logic [17:0]            total_q,
  output logic                   busy,
  output logic                   dump_valid,
  output logic [255:0]           dump_data,
  input  logic                   dump_ready
);

  // the accumulators hold the sum over the chips at 1, so the correlation is total - 2 x chip total
  function automatic logic [15:0] result(input logic [17:0] total, input logic [17:0] chip_total);
    logic signed [19:0] total_wide;
    logic signed [19:0] chip_wide;
    logic signed [19:0] value;
    total_wide = {{2{total[17]}}, total};
    chip_wide = {chip_total[17], chip_total, 1'b0};
    value = total_wide - chip_wide;
    if (value > 20'sd32767) begin
      result = 16'h7FFF;
    end else if (value < -20'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
  endfunction

  // one tap a cycle, selected first and then shifted in from the top
  // the totals are read from the load on for TAPS cycles, before the next pass reaches the accumulators
  logic        selecting;
  logic        select;
  logic [2:0]  tap;
  logic        shifting;
  logic        shift_last;
  logic        padding;
  logic [17:0] chip_i;
  logic [17:0] chip_q;
  logic [17:0] word_i;
  logic [17:0] word_q;

  assign select = load || selecting;

  always_ff @(posedge clk) begin
    if (load) begin
      word_i <= total_i;
      word_q <= total_q;
    end
    padding <= {1'b0, tap} >= 4'(TAPS);
    for (int t = 0; t < TAPS; t++) begin
      if (tap == 3'(t)) begin
        chip_i <= chip_total_i[t];
        chip_q <= chip_total_q[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shifting) begin
      dump_data <= {padding ? 32'd0 : {result(word_q, chip_q), result(word_i, chip_i)}, dump_data[255:32]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selecting <= 1'b0;
      tap <= 3'd0;
      shifting <= 1'b0;
      shift_last <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      if (select) begin
        selecting <= tap != 3'd7;
        tap <= tap + 3'd1;
      end
      shifting <= select;
      shift_last <= select && tap == 3'd7;
      if (shift_last) begin
        dump_valid <= 1'b1;
      end else if (dump_ready) begin
        dump_valid <= 1'b0;
      end
    end
  end

  assign busy = select || shifting || dump_valid;

endmodule
