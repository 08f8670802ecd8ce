module bb_pe_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [13:0]  code_length,
  input  logic         ctx_valid,
  input  logic         ctx_beat,
  input  logic [63:0]  ctx_data,
  output logic         ctx_ready,
  input  logic         release_shadow,
  output logic         loaded,
  output logic         ready,
  output logic [63:0]  word0,
  output logic [63:0]  word1,
  output logic [13:0]  first_bit,
  output logic [5:0]   first_count,
  output logic [13:0]  second_bit,
  output logic [14:0]  second_remain
);

  logic        beat_valid;
  logic        beat_index;
  logic [63:0] beat_data;
  logic        has_word0;
  logic        has_word1;
  logic        prepared;
  logic        planned;
  logic        take_beat;
  logic        next_has_word1;

  assign take_beat = ctx_valid && ctx_ready;

  // input flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= 1'b0;
    end else begin
      beat_valid <= take_beat;
      beat_index <= ctx_beat;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ctx_data;
  end

  // shadow words
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_index) begin
      word0 <= beat_data;
    end
    if (beat_valid && beat_index) begin
      word1 <= beat_data;
    end
  end

  assign next_has_word1 = !release_shadow && (has_word1 || (beat_valid && beat_index));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_word0 <= 1'b0;
      has_word1 <= 1'b0;
      prepared <= 1'b0;
      planned <= 1'b0;
      ctx_ready <= 1'b0;
    end else begin
      has_word0 <= !release_shadow && (has_word0 || (beat_valid && !beat_index));
      has_word1 <= next_has_word1;
      prepared <= !release_shadow && has_word1;
      planned <= !release_shadow && prepared;
      ctx_ready <= !(next_has_word1 || (take_beat && ctx_beat));
    end
  end

  // first memory read of the pass and the pointer after it, planned ahead of the load
  logic [13:0] code_offset;
  logic [13:0] code_start;
  logic [14:0] length_chips;
  logic [14:0] first_remain;
  logic [5:0]  room;
  logic        wraps;

  assign code_offset = word1[13:0];
  assign code_start = word1[27:14];
  assign length_chips = {code_length == 14'd0, code_length};
  assign room = 6'd32 - {1'b0, first_bit[4:0]};
  assign wraps = first_remain <= {9'b0, room};

  always_ff @(posedge clk) begin
    first_bit <= code_start + code_offset;
    first_remain <= length_chips - {1'b0, code_offset};
    first_count <= wraps ? first_remain[5:0] : room;
    second_bit <= wraps ? code_start : {first_bit[13:5] + 9'd1, 5'd0};
    second_remain <= wraps ? length_chips : first_remain - {9'b0, room};
  end

  assign loaded = has_word0 || has_word1 || beat_valid || take_beat;
  assign ready = planned;

endmodule
