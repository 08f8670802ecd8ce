module bb_pe_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        code_family,
  input  logic [13:0] code_length,
  input  logic        window_start,
  input  logic [13:0] first_bit,
  input  logic [5:0]  first_count,
  input  logic [13:0] second_bit,
  input  logic [14:0] second_remain,
  input  logic [13:0] code_start,
  input  logic        window_stop,
  input  logic        window_flush,
  input  logic        load,
  input  logic        rate_step_a,
  input  logic        rate_step_b,
  input  logic [63:0] context_word,
  input  logic        nco_start,
  input  logic        state_start,
  input  logic        generating,
  input  logic        save_fraction,
  input  logic        save_state,
  output logic        read,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        reading,
  output logic [71:0] history,
  output logic [15:0] saved_fraction,
  output logic [27:0] saved_state
);

  logic        source;
  logic        family;
  logic [14:0] length_chips;
  logic [27:0] state_first;
  logic [27:0] state;
  logic [15:0] fraction;
  logic [4:0]  chips;
  logic [17:0] chips_select;
  logic [79:0] offset;
  logic [16:0] memory_chips;

  always_ff @(posedge clk) begin
    if (load) begin
      length_chips <= {code_length == 14'd0, code_length};
      source <= context_word[bb_pkg::CTX_SOURCE_BIT];
      family <= code_family;
      state_first <= context_word[bb_pkg::CTX_STATE_LSB +: bb_pkg::CTX_STATE_W];
    end
  end

  bb_pe_code_nco u_nco (
    .clk(clk),
    .load(load),
    .step_a(rate_step_a),
    .step_b(rate_step_b),
    .rate(context_word[bb_pkg::CTX_RATE_LSB +: bb_pkg::CTX_RATE_W]),
    .fraction_start(context_word[bb_pkg::CTX_FRAC_LSB +: bb_pkg::CTX_FRAC_W]),
    .start(nco_start),
    .fraction(fraction),
    .chips(chips),
    .chips_select(chips_select),
    .offset(offset)
  );

  bb_pe_code_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .start(window_start),
    .first_bit(first_bit),
    .first_count(first_count),
    .second_bit(second_bit),
    .second_remain(second_remain),
    .code_start(code_start),
    .code_length({code_length == 14'd0, code_length}),
    .stop(window_stop),
    .flush(window_flush),
    .consume(generating ? chips : 5'd0),
    .read(read),
    .read_addr(read_addr),
    .read_data(read_data),
    .reading(reading),
    .chips(memory_chips)
  );

  // gold pair g1 = [9:0], g2 = [19:10]
  function automatic logic [19:0] gold_step(input logic [19:0] value);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = value[9:0];
    g2 = value[19:10];
    gold_step = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9], g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic [8:0] mseq_step(input logic [8:0] value);
    mseq_step = {value[7:0], value[4] ^ value[8]};
  endfunction

  // chips ahead of the base and the state after 0 to 17 chips
  logic [16:0] lfsr_chips;
  logic [19:0] gold_next;
  logic [8:0]  mseq_next;

  always_comb begin
    logic [19:0] gold;
    logic [8:0]  mseq;
    gold = state[19:0];
    mseq = state[8:0];
    gold_next = '0;
    mseq_next = '0;
    lfsr_chips = '0;
    for (int k = 0; k < 18; k++) begin
      if (k < 17) begin
        lfsr_chips[k] = family ? mseq[6] : gold[9] ^ gold[19];
      end
      gold_next = gold_next | ({20{chips_select[k]}} & gold);
      mseq_next = mseq_next | ({9{chips_select[k]}} & mseq);
      gold = gold_step(gold);
      mseq = mseq_step(mseq);
    end
  end

  // memory offset wraps at the code length
  logic [14:0] offset_sum;
  logic [15:0] offset_over;
  logic [13:0] offset_next;

  assign offset_sum = {1'b0, state[13:0]} + {10'b0, chips};
  assign offset_over = {1'b0, offset_sum} - {1'b0, length_chips};
  assign offset_next = offset_over[15] ? offset_sum[13:0] : offset_over[13:0];

  // generator state
  logic [27:0] state_next;

  always_comb begin
    if (source) begin
      state_next = {state[27:14], offset_next};
    end else if (family) begin
      state_next = {state[27:9], mseq_next};
    end else begin
      state_next = {state[27:20], gold_next};
    end
  end

  always_ff @(posedge clk) begin
    if (state_start) begin
      state <= state_first;
    end else begin
      state <= state_next;
    end
  end

  // replica chips of the word, newest sample at history[0]
  logic [31:0] chip_set;
  logic [15:0] replica;

  // offsets stop at 16, the zero bits above keep every index in range
  assign chip_set = {15'd0, source ? memory_chips : lfsr_chips};

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      replica[j] = chip_set[offset[5*j +: 5]];
    end
  end

  always_ff @(posedge clk) begin
    history[71:16] <= history[55:0];
    for (int j = 0; j < 16; j++) begin
      history[15 - j] <= replica[j];
    end
  end

  // write-back state at the start of frame word 124
  always_ff @(posedge clk) begin
    if (save_fraction) begin
      saved_fraction <= fraction;
    end
    if (save_state) begin
      saved_state <= state;
    end
  end

endmodule
