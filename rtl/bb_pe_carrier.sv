module bb_pe_carrier (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [31:0] phase,
  input  logic [31:0] frequency,
  input  logic        advance,
  output logic [31:0] phase_next,
  output logic [63:0] sample_index
);

  logic [31:0] freq;
  logic [31:0] base;
  logic [31:0] odd [7];
  logic [31:0] multiple [16];

  // odd multiples 3F to 15F, one more a step, oldest at odd[6]
  always_ff @(posedge clk) begin
    if (load) begin
      odd[0] <= frequency + (frequency << 1);
    end else if (step) begin
      odd[0] <= odd[0] + (freq << 1);
      for (int i = 1; i < 7; i++) begin
        odd[i] <= odd[i - 1];
      end
    end
  end

  assign multiple[0] = 32'd0;
  assign multiple[1] = freq;
  assign multiple[2] = freq << 1;
  assign multiple[3] = odd[6];
  assign multiple[4] = freq << 2;
  assign multiple[5] = odd[5];
  assign multiple[6] = odd[6] << 1;
  assign multiple[7] = odd[4];
  assign multiple[8] = freq << 3;
  assign multiple[9] = odd[3];
  assign multiple[10] = odd[5] << 1;
  assign multiple[11] = odd[2];
  assign multiple[12] = odd[6] << 2;
  assign multiple[13] = odd[1];
  assign multiple[14] = odd[4] << 1;
  assign multiple[15] = odd[0];

  // word base
  assign phase_next = base + (freq << 4);

  always_ff @(posedge clk) begin
    if (load) begin
      freq <= frequency;
      base <= phase;
    end else if (advance) begin
      base <= phase_next;
    end
  end

  // sample phases, top four bits only
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [31:0] sum;
      sum = base + multiple[j];
      sample_index[4*j +: 4] <= sum[31:28];
    end
  end

endmodule
