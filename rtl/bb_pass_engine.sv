module bb_pass_engine #(
  parameter int TAPS = bb_pkg::TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         code_family,
  input  logic [13:0]  code_length,
  input  logic         pass_half,
  output logic         pass_start,
  output logic         pass_done,
  output logic         pass_busy,
  input  logic         ctx_valid,
  input  logic         ctx_beat,
  input  logic [63:0]  ctx_data,
  output logic         ctx_ready,
  output logic         ctxw_valid,
  output logic         ctxw_beat,
  output logic [63:0]  ctxw_data,
  input  logic         ctxw_ready,
  output logic         dump_valid,
  output logic [255:0] dump_data,
  input  logic         dump_ready,
  input  logic         code_req,
  input  logic         code_write,
  input  logic [8:0]   code_addr,
  input  logic [31:0]  code_wdata,
  output logic         code_ack,
  output logic [31:0]  code_rdata,
  output logic         buf_rd_en,
  output logic [7:0]   buf_rd_addr,
  input  logic [63:0]  buf_rd_data
);

  // band settings and half
  logic        family_q;
  logic [13:0] length_q;
  logic        half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      family_q <= 1'b0;
      length_q <= 14'd0;
      half_q <= 1'b0;
    end else begin
      family_q <= code_family;
      length_q <= code_length;
      half_q <= pass_half;
    end
  end

  // shadow context
  logic        shadow_loaded;
  logic        shadow_ready;
  logic [63:0] shadow_word0;
  logic [63:0] shadow_word1;
  logic [13:0] first_bit;
  logic [5:0]  first_count;
  logic [13:0] second_bit;
  logic [14:0] second_remain;
  logic        release_shadow;

  bb_pe_shadow u_shadow (
    .clk(clk),
    .rst_n(rst_n),
    .code_length(length_q),
    .ctx_valid(ctx_valid),
    .ctx_beat(ctx_beat),
    .ctx_data(ctx_data),
    .ctx_ready(ctx_ready),
    .release_shadow(release_shadow),
    .loaded(shadow_loaded),
    .ready(shadow_ready),
    .word0(shadow_word0),
    .word1(shadow_word1),
    .first_bit(first_bit),
    .first_count(first_count),
    .second_bit(second_bit),
    .second_remain(second_remain)
  );

  // pass start
  logic       prelude;
  logic [3:0] step;
  logic       reading;
  logic [6:0] read_word;
  logic       load;
  logic       run_load;
  logic       pass_half_run;
  logic [1:0] spacing;

  // a pass may load in the cycle of the last read, because the previous pass uses its run registers
  // until step 1, its generator until step 2 and its spacing until step 3
  // steps: 2 run registers and window flush, 3 shadow free, 5 code NCO, 6 generator state, 8 first read
  assign load = shadow_ready && !prelude && (!reading || read_word == 7'd127) && !ctxw_valid && !dump_valid;
  assign run_load = prelude && step == 4'd2;
  assign release_shadow = prelude && step == 4'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prelude <= 1'b0;
      step <= 4'd0;
      pass_half_run <= 1'b0;
    end else if (load) begin
      prelude <= 1'b1;
      step <= 4'd1;
      pass_half_run <= half_q;
    end else if (prelude) begin
      prelude <= step != 4'd8;
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_shadow) begin
      spacing <= shadow_word1[bb_pkg::CTX_SPACING_LSB +: 2];
    end
  end

  // buffer reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= 7'd0;
      pass_start <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (prelude && step == 4'd8) begin
        reading <= 1'b1;
        read_word <= 7'd0;
      end else if (reading) begin
        reading <= read_word != 7'd127;
        read_word <= read_word + 7'd1;
      end
      pass_start <= prelude && step == 4'd8;
      pass_done <= reading && read_word == 7'd126;
    end
  end

  assign buf_rd_en = reading;
  assign buf_rd_addr = {pass_half_run, read_word};

  // word flags down the sample pipeline
  logic [6:1] word_valid;
  logic [5:1] word_first;
  logic [6:1] word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_first <= '0;
      word_last <= '0;
    end else begin
      word_valid <= {word_valid[5:1], reading};
      word_first <= {word_first[4:1], reading && read_word == 7'd0};
      word_last <= {word_last[5:1], reading && read_word == 7'd127};
    end
  end

  // code generator timing
  logic       generating_nco;
  logic       generating;
  logic [7:0] code_word;
  logic       save_fraction;
  logic       save_state;

  assign save_fraction = generating_nco && code_word == 8'(bb_pkg::PRIME_WORDS + bb_pkg::SAVE_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating_nco <= 1'b0;
      generating <= 1'b0;
      code_word <= 8'd0;
      save_state <= 1'b0;
    end else begin
      if (prelude && step == 4'd5) begin
        generating_nco <= 1'b1;
        code_word <= 8'd0;
      end else if (generating_nco) begin
        generating_nco <= code_word != 8'(bb_pkg::PRIME_WORDS + bb_pkg::FRAME_WORDS - 1);
        code_word <= code_word + 8'd1;
      end
      generating <= generating_nco;
      save_state <= save_fraction;
    end
  end

  // code memory port
  logic        code_read;
  logic [8:0]  code_read_addr;
  logic        code_reading;
  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic [31:0] mem_data;
  logic        bus_req;
  logic        bus_write;
  logic [8:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_taken;
  logic        bus_go;
  logic [2:0]  bus_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= code_req;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= code_write;
    bus_addr <= code_addr;
    bus_wdata <= code_wdata;
  end

  // a memory pass keeps the port from its load cycle until its last useful read
  assign bus_go = bus_req && !bus_taken && !code_reading && !(load && shadow_word1[bb_pkg::CTX_SOURCE_BIT]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      bus_taken <= 1'b0;
      bus_access <= '0;
      code_ack <= 1'b0;
    end else begin
      mem_enable <= code_read || bus_go;
      mem_write <= !code_read && bus_go && bus_write;
      bus_taken <= bus_go || (bus_taken && bus_req);
      bus_access <= {bus_access[1:0], bus_go};
      code_ack <= bus_access[2];
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= code_read ? code_read_addr : bus_addr;
    mem_wdata <= bus_wdata;
    mem_data <= mem_rdata;
    if (bus_access[2]) begin
      code_rdata <= mem_data;
    end
  end

  bb_sram_1p_512x32 u_code_mem (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .addr(mem_addr),
    .wdata(mem_wdata),
    .bmask(32'hFFFF_FFFF),
    .rdata(mem_rdata)
  );

  // code generator
  logic [71:0] history;
  logic [15:0] saved_fraction;
  logic [27:0] saved_state;

  bb_pe_code_gen u_code_gen (
    .clk(clk),
    .rst_n(rst_n),
    .code_family(family_q),
    .code_length(length_q),
    .window_start(load && shadow_word1[bb_pkg::CTX_SOURCE_BIT]),
    .first_bit(first_bit),
    .first_count(first_count),
    .second_bit(second_bit),
    .second_remain(second_remain),
    .code_start(shadow_word1[27:14]),
    .window_stop(save_fraction),
    .window_flush(run_load),
    .load(run_load),
    .rate_step_a(prelude && step >= 4'd3 && step <= 4'd5),
    .rate_step_b(prelude && step >= 4'd3 && step <= 4'd4),
    .context_word(shadow_word1),
    .nco_start(prelude && step == 4'd5),
    .state_start(prelude && step == 4'd6),
    .generating(generating),
    .save_fraction(save_fraction),
    .save_state(save_state),
    .read(code_read),
    .read_addr(code_read_addr),
    .read_data(mem_data),
    .reading(code_reading),
    .history(history),
    .saved_fraction(saved_fraction),
    .saved_state(saved_state)
  );

  // sample path
  logic [63:0] samples;
  logic [63:0] sample_index;
  logic [31:0] phase_next;

  always_ff @(posedge clk) begin
    samples <= buf_rd_data;
  end

  bb_pe_carrier u_carrier (
    .clk(clk),
    .load(run_load),
    .step(prelude && step >= 4'd3),
    .phase(shadow_word0[bb_pkg::CTX_PHASE_LSB +: 32]),
    .frequency(shadow_word0[bb_pkg::CTX_FREQ_LSB +: 32]),
    .advance(word_valid[1]),
    .phase_next(phase_next),
    .sample_index(sample_index)
  );

  logic [TAPS-1:0][10:0] chip_sum_i;
  logic [TAPS-1:0][10:0] chip_sum_q;
  logic [10:0]           word_sum_i;
  logic [10:0]           word_sum_q;
  logic [TAPS-1:0][17:0] chip_total_i;
  logic [TAPS-1:0][17:0] chip_total_q;
  logic [17:0]           total_i;
  logic [17:0]           total_q;
  logic                  dump_busy;

  bb_pe_correlator #(.TAPS(TAPS)) u_correlator (
    .clk(clk),
    .samples(samples),
    .sample_index(sample_index),
    .spacing(spacing),
    .history(history),
    .chip_sum_i(chip_sum_i),
    .chip_sum_q(chip_sum_q),
    .word_sum_i(word_sum_i),
    .word_sum_q(word_sum_q)
  );

  bb_pe_accumulator #(.TAPS(TAPS)) u_accumulator (
    .clk(clk),
    .enable(word_valid[5]),
    .first(word_first[5]),
    .chip_sum_i(chip_sum_i),
    .chip_sum_q(chip_sum_q),
    .word_sum_i(word_sum_i),
    .word_sum_q(word_sum_q),
    .chip_total_i(chip_total_i),
    .chip_total_q(chip_total_q),
    .total_i(total_i),
    .total_q(total_q)
  );

  bb_pe_dump #(.TAPS(TAPS)) u_dump (
    .clk(clk),
    .rst_n(rst_n),
    .load(word_last[6]),
    .chip_total_i(chip_total_i),
    .chip_total_q(chip_total_q),
    .total_i(total_i),
    .total_q(total_q),
    .busy(dump_busy),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_ready(dump_ready)
  );

  // context write-back
  logic save_phase;

  assign save_phase = word_valid[1] && word_last[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctxw_valid <= 1'b0;
      ctxw_beat <= 1'b0;
    end else if (save_phase) begin
      ctxw_valid <= 1'b1;
      ctxw_beat <= 1'b0;
    end else if (ctxw_valid && ctxw_ready) begin
      ctxw_valid <= !ctxw_beat;
      ctxw_beat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (save_phase) begin
      ctxw_data <= {32'd0, phase_next};
    end else if (ctxw_valid && ctxw_ready && !ctxw_beat) begin
      ctxw_data <= {20'd0, saved_fraction, saved_state};
    end
  end

  // busy until the last write-back, dump and code access are done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
    end else begin
      pass_busy <= shadow_loaded || prelude || reading || (|word_valid) || generating_nco || generating
        || ctxw_valid || dump_busy || bus_taken;
    end
  end

`ifndef SYNTHESIS
  // The domain enters reset two clock edges after power-up, and the checks wait
  // for it, since every flip-flop holds an arbitrary value until then.
  bit checks_armed = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // the sequencer must take each dump and write-back before the next pass produces its own
  dump_taken_in_time: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(word_last[6] && dump_valid));
  writeback_taken_in_time: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(save_phase && ctxw_valid));
  fraction_taken_in_time: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(save_fraction && ctxw_valid && !ctxw_beat));
`endif

endmodule
