module bb_pe_code_nco (
  input  logic        clk,
  input  logic        load,
  input  logic        step_a,
  input  logic        step_b,
  input  logic [16:0] rate,
  input  logic [15:0] fraction_start,
  input  logic        start,
  output logic [15:0] fraction,
  output logic [4:0]  chips,
  output logic [17:0] chips_select,
  output logic [79:0] offset
);

  logic [16:0] rate_q;
  logic [15:0] fraction_q;
  logic [19:0] rate_wide;
  logic [19:0] chain_a [4];
  logic [19:0] chain_b [3];
  logic [19:0] multiple [16];
  logic [20:0] word_sum;

  assign rate_wide = {3'b0, rate_q};

  always_ff @(posedge clk) begin
    if (load) begin
      rate_q <= rate;
      fraction_q <= fraction_start;
    end
  end

  // odd multiples in two chains of step 4R: 3R, 7R, 11R, 15R and 5R, 9R, 13R
  always_ff @(posedge clk) begin
    if (load) begin
      chain_a[0] <= {3'b0, rate} + {2'b0, rate, 1'b0};
      chain_b[0] <= {3'b0, rate} + {1'b0, rate, 2'b0};
    end else begin
      if (step_a) begin
        chain_a[0] <= chain_a[0] + (rate_wide << 2);
        for (int i = 1; i < 4; i++) begin
          chain_a[i] <= chain_a[i - 1];
        end
      end
      if (step_b) begin
        chain_b[0] <= chain_b[0] + (rate_wide << 2);
        for (int i = 1; i < 3; i++) begin
          chain_b[i] <= chain_b[i - 1];
        end
      end
    end
  end

  assign multiple[0] = 20'd0;
  assign multiple[1] = rate_wide;
  assign multiple[2] = rate_wide << 1;
  assign multiple[3] = chain_a[3];
  assign multiple[4] = rate_wide << 2;
  assign multiple[5] = chain_b[2];
  assign multiple[6] = chain_a[3] << 1;
  assign multiple[7] = chain_a[2];
  assign multiple[8] = rate_wide << 3;
  assign multiple[9] = chain_b[1];
  assign multiple[10] = chain_b[2] << 1;
  assign multiple[11] = chain_a[1];
  assign multiple[12] = chain_a[3] << 2;
  assign multiple[13] = chain_b[0];
  assign multiple[14] = chain_a[2] << 1;
  assign multiple[15] = chain_a[0];

  // fraction loop
  assign word_sum = {5'b0, fraction} + {rate_q, 4'b0};

  always_ff @(posedge clk) begin
    if (start) begin
      fraction <= fraction_q;
    end else begin
      fraction <= word_sum[15:0];
    end
  end

  // chips a word and sample offsets, one cycle ahead of the generator
  always_ff @(posedge clk) begin
    chips <= word_sum[20:16];
    for (int k = 0; k < 18; k++) begin
      chips_select[k] <= word_sum[20:16] == 5'(k);
    end
    for (int j = 0; j < 16; j++) begin
      logic [20:0] sum;
      sum = {5'b0, fraction} + {1'b0, multiple[j]};
      offset[5*j +: 5] <= sum[20:16];
    end
  end

endmodule
