module bb_pe_correlator #(
  parameter int TAPS = bb_pkg::TAPS
) (
  input  logic                   clk,
  input  logic [63:0]            samples,
  input  logic [63:0]            sample_index,
  input  logic [1:0]             spacing,
  input  logic [71:0]            history,
  output logic [TAPS-1:0][10:0]  chip_sum_i,
  output logic [TAPS-1:0][10:0]  chip_sum_q,
  output logic [10:0]            word_sum_i,
  output logic [10:0]            word_sum_q
);

  // sample level (+-1 or +-3) times a first-quadrant table value
  function automatic logic signed [5:0] product(input logic sign, input logic magnitude, input logic [3:0] value);
    logic [5:0] single;
    logic [5:0] scaled;
    single = {2'b00, value};
    scaled = magnitude ? single + (single << 1) : single;
    product = sign ? -scaled : scaled;
  endfunction

  // carrier wipe-off
  // the quadrant of the index turns the sample by quarter turns, so only the first four table rows are needed
  logic signed [6:0] wiped_i [16];
  logic signed [6:0] wiped_q [16];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] code;
      logic [3:0] turned;
      logic [3:0] row;
      logic [3:0] cosine;
      logic [3:0] sine;
      code = samples[4*j +: 4];
      case (sample_index[4*j + 2 +: 2])
        2'd0: turned = code;
        2'd1: turned = {~code[1], code[0], code[3], code[2]};
        2'd2: turned = {~code[3], code[2], ~code[1], code[0]};
        default: turned = {code[1], code[0], ~code[3], code[2]};
      endcase
      row = {2'b00, sample_index[4*j +: 2]};
      cosine = bb_pkg::cos_tab(row);
      sine = bb_pkg::sin_tab(row);
      wiped_i[j] <= 7'(product(turned[1], turned[0], cosine)) + 7'(product(turned[3], turned[2], sine));
      wiped_q[j] <= 7'(product(turned[3], turned[2], cosine)) - 7'(product(turned[1], turned[0], sine));
    end
  end

  // replica chips of each tap
  logic [15:0] chip [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      for (int j = 0; j < 16; j++) begin
        case (spacing)
          2'd0: chip[t][j] = history[15 - j + t];
          2'd1: chip[t][j] = history[15 - j + 2*t];
          2'd2: chip[t][j] = history[15 - j + 4*t];
          default: chip[t][j] = history[15 - j + 8*t];
        endcase
      end
    end
  end

  // sample pairs, shared by every tap
  logic signed [7:0] pair_i [8];
  logic signed [7:0] pair_q [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair_i[k] = 8'(wiped_i[2*k]) + 8'(wiped_i[2*k + 1]);
      pair_q[k] = 8'(wiped_q[2*k]) + 8'(wiped_q[2*k + 1]);
    end
  end

  // first adder levels over the samples whose chip is 1, pairs picked by their two chips
  function automatic logic signed [7:0] pick(input logic [1:0] chips, input logic signed [6:0] first,
                                             input logic signed [6:0] second, input logic signed [7:0] both);
    case (chips)
      2'b00: pick = 8'sd0;
      2'b01: pick = 8'(first);
      2'b10: pick = 8'(second);
      default: pick = both;
    endcase
  endfunction

  logic signed [8:0] part_i [TAPS+1][4];
  logic signed [8:0] part_q [TAPS+1][4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int t = 0; t < TAPS; t++) begin
        logic signed [7:0] low_i;
        logic signed [7:0] high_i;
        logic signed [7:0] low_q;
        logic signed [7:0] high_q;
        low_i = pick(chip[t][4*g +: 2], wiped_i[4*g], wiped_i[4*g + 1], pair_i[2*g]);
        high_i = pick(chip[t][4*g + 2 +: 2], wiped_i[4*g + 2], wiped_i[4*g + 3], pair_i[2*g + 1]);
        low_q = pick(chip[t][4*g +: 2], wiped_q[4*g], wiped_q[4*g + 1], pair_q[2*g]);
        high_q = pick(chip[t][4*g + 2 +: 2], wiped_q[4*g + 2], wiped_q[4*g + 3], pair_q[2*g + 1]);
        part_i[t][g] <= 9'(low_i) + 9'(high_i);
        part_q[t][g] <= 9'(low_q) + 9'(high_q);
      end
      part_i[TAPS][g] <= 9'(pair_i[2*g]) + 9'(pair_i[2*g + 1]);
      part_q[TAPS][g] <= 9'(pair_q[2*g]) + 9'(pair_q[2*g + 1]);
    end
  end

  // last adder levels
  always_ff @(posedge clk) begin
    for (int t = 0; t <= TAPS; t++) begin
      logic signed [10:0] total_i;
      logic signed [10:0] total_q;
      total_i = 11'(part_i[t][0]) + 11'(part_i[t][1]) + 11'(part_i[t][2]) + 11'(part_i[t][3]);
      total_q = 11'(part_q[t][0]) + 11'(part_q[t][1]) + 11'(part_q[t][2]) + 11'(part_q[t][3]);
      if (t == TAPS) begin
        word_sum_i <= total_i;
        word_sum_q <= total_q;
      end else begin
        chip_sum_i[t] <= total_i;
        chip_sum_q[t] <= total_q;
      end
    end
  end

endmodule
