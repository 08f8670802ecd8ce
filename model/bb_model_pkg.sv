package bb_model_pkg;

  typedef logic [63:0] half_words_t [128];
  typedef logic [31:0] code_image_t [512];

  localparam int COS_TABLE [16] = '{7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7};
  localparam int SIN_TABLE [16] = '{1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1};

  // gps c/a g2 delay in chips, prn 1 to 32
  localparam int G2_DELAY [32] = '{
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
    469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860, 861, 862
  };

  localparam int PRIME_SAMPLES = 64;
  localparam int PASS_SAMPLES = 2048;
  localparam int NCO_WORDS = 132;
  localparam int SAVE_WORD = 128;

  // enough chips for any 17-bit rate, not only those up to 69,632
  localparam int CHIP_SPAN = 4352;

  // code generator

  function automatic logic lfsr_chip(input bit family, input logic [27:0] state);
    if (family)
      return state[6];
    return state[9] ^ state[19];
  endfunction

  function automatic logic [27:0] lfsr_step(input bit family, input logic [27:0] state);
    logic [27:0] next;

    next = state;
    if (family) begin
      next[8:0] = {state[7:0], state[4] ^ state[8]};
    end else begin
      next[9:0] = {state[8:0], state[2] ^ state[9]};
      next[19:10] = {state[18:10], state[11] ^ state[12] ^ state[15] ^ state[17] ^ state[18] ^ state[19]};
    end
    return next;
  endfunction

  // g1 all ones, g2 stepped 1023 - delay times from all ones, and 0 for any other prn
  function automatic logic [27:0] lfsr_state_for_prn(input int prn);
    logic [27:0] state;

    if (prn < 1 || prn > 32)
      return '0;
    state = 28'h00f_ffff;
    for (int i = 0; i < 1023 - G2_DELAY[prn - 1]; i++)
      state = lfsr_step(1'b0, state);
    state[9:0] = '1;
    return state;
  endfunction

  function automatic logic [15:0] saturate16(input int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // front end

  class bb_fe_model;

    // applied at the last mark
    bit [31:0] active_freq;
    bit [1:0]  active_select;
    bit        active_calibrate;
    bit [8:0]  active_threshold;

    // waiting for the next mark
    bit [31:0] next_freq;
    bit [1:0]  next_select;
    bit        next_calibrate;
    bit [8:0]  next_threshold;

    // nco, prbs and packer
    bit        running;
    bit        write_half;
    bit [14:0] prbs;
    bit [31:0] phase;
    int        raw;
    int        sum_i;
    int        sum_q;
    bit [63:0] packed_word;

    function new();
      reset();
    endfunction

    function void reset();
      active_freq = '0;
      active_select = '0;
      active_calibrate = 1'b0;
      active_threshold = '0;
      next_freq = '0;
      next_select = '0;
      next_calibrate = 1'b0;
      next_threshold = '0;
      running = 1'b0;
      write_half = 1'b0;
      prbs = '1;
      phase = '0;
      raw = 0;
      sum_i = 0;
      sum_q = 0;
      packed_word = '0;
    endfunction

    function void set_settings(logic [31:0] freq, logic [1:0] select, logic calibrate, logic [8:0] threshold);
      next_freq = freq;
      next_select = select;
      next_calibrate = calibrate;
      next_threshold = threshold;
    endfunction

    function bit [1:0] normalize(input int sum);
      int magnitude;

      magnitude = (sum < 0) ? -sum : sum;
      return {sum < 0, magnitude >= int'(active_threshold)};
    endfunction

    function bit step(logic [15:0] adc, bit mark, bit half, output logic [7:0] addr, output logic [63:0] word);
      bit [3:0] level;
      int value;
      int sample;

      addr = '0;
      word = '0;

      // align to the mark
      if (mark) begin
        if (!running) begin
          prbs = '1;
          phase = '0;
          running = 1'b1;
        end
        active_freq = next_freq;
        active_select = next_select;
        active_calibrate = next_calibrate;
        active_threshold = next_threshold;
        write_half = half;
        raw = 0;
        sum_i = 0;
        sum_q = 0;
        packed_word = '0;
      end
      if (!running)
        return 1'b0;

      // level, calibration sign and mixing
      level = adc[4 * active_select +: 4];
      value = 2 * int'(level) - 15;
      if (active_calibrate && prbs[14])
        value = -value;
      prbs = {prbs[13:0], prbs[14] ^ prbs[13]};
      sum_i += value * COS_TABLE[phase[31:28]];
      sum_q -= value * SIN_TABLE[phase[31:28]];
      phase += active_freq;

      // accumulate by four, normalize and pack
      raw++;
      if (raw % 4 != 0)
        return 1'b0;
      sample = (raw / 4 - 1) % 2048;
      packed_word[4 * (sample % 16) +: 4] = {normalize(sum_q), normalize(sum_i)};
      sum_i = 0;
      sum_q = 0;
      // without a further mark the word address wraps inside the same half
      if (raw == 8192)
        raw = 0;
      if (sample % 16 != 15)
        return 1'b0;
      addr = {write_half, 7'(sample / 16)};
      word = packed_word;
      packed_word = '0;
      return 1'b1;
    endfunction

  endclass

  // pass

  function automatic void run_pass(input logic [127:0] ctx, input half_words_t words, input bit family, input logic [13:0] length,
                                   input code_image_t code_mem, input int taps,
                                   output logic [255:0] dump, output logic [31:0] phase_out, output logic [43:0] code_out);
    int wiped_i [PASS_SAMPLES];
    int wiped_q [PASS_SAMPLES];
    int chip_index [PRIME_SAMPLES + PASS_SAMPLES];
    int replica [PRIME_SAMPLES + PASS_SAMPLES];
    bit chips [CHIP_SPAN];
    bit [31:0] phase;
    bit [31:0] freq;
    bit [27:0] state;
    bit [27:0] saved_state;
    bit        source;
    int        rate;
    int        spacing;
    int        frac;
    bit [15:0] saved_frac;
    int        base;
    int        saved_base;
    int        code_length;
    int        chip_count;
    int        tap_count;

    phase = ctx[31:0];
    freq = ctx[63:32];
    state = ctx[91:64];
    frac = int'(ctx[107:92]);
    rate = int'(ctx[124:108]);
    spacing = 1 << ctx[126:125];
    source = ctx[127];
    code_length = (length == 0) ? 16384 : int'(length);

    // decode and carrier wipe-off
    for (int u = 0; u < PASS_SAMPLES; u++) begin
      bit [3:0] nibble;
      int in_i;
      int in_q;
      int cosine;
      int sine;

      nibble = words[u / 16][4 * (u % 16) +: 4];
      in_i = nibble[0] ? 3 : 1;
      in_q = nibble[2] ? 3 : 1;
      if (nibble[1])
        in_i = -in_i;
      if (nibble[3])
        in_q = -in_q;
      cosine = COS_TABLE[phase[31:28]];
      sine = SIN_TABLE[phase[31:28]];
      wiped_i[u] = in_i * cosine + in_q * sine;
      wiped_q[u] = in_q * cosine - in_i * sine;
      phase += freq;
    end
    phase_out = phase;

    // code nco, four priming words and the frame
    base = 0;
    saved_base = 0;
    saved_frac = '0;
    for (int w = 0; w < NCO_WORDS; w++) begin
      if (w == SAVE_WORD) begin
        saved_base = base;
        saved_frac = 16'(frac);
      end
      for (int j = 0; j < 16; j++)
        chip_index[16 * w + j] = base + ((frac + j * rate) >> 16);
      base += (frac + 16 * rate) >> 16;
      frac = (frac + 16 * rate) % 65536;
    end

    // chips from the base on
    chip_count = chip_index[PRIME_SAMPLES + PASS_SAMPLES - 1] + 1;
    saved_state = state;
    for (int c = 0; c < chip_count; c++) begin
      if (c == saved_base)
        saved_state = state;
      if (source) begin
        int offset;
        int address;

        // a true modulo, so an offset loaded at or above L folds back after one step
        offset = int'(state[13:0]);
        address = (int'(state[27:14]) + offset) % 16384;
        chips[c] = code_mem[address / 32][address % 32];
        state[13:0] = 14'((offset + 1) % code_length);
      end else begin
        chips[c] = lfsr_chip(family, state);
        state = lfsr_step(family, state);
      end
    end
    code_out = {saved_frac, saved_state};

    for (int n = 0; n < PRIME_SAMPLES + PASS_SAMPLES; n++)
      replica[n] = chips[chip_index[n]] ? -1 : 1;

    // taps
    dump = '0;
    tap_count = (taps > 8) ? 8 : taps;
    for (int t = 0; t < tap_count; t++) begin
      int sum_i;
      int sum_q;
      int shift;

      sum_i = 0;
      sum_q = 0;
      shift = PRIME_SAMPLES - t * spacing;
      for (int u = 0; u < PASS_SAMPLES; u++) begin
        sum_i += wiped_i[u] * replica[u + shift];
        sum_q += wiped_q[u] * replica[u + shift];
      end
      dump[32 * t +: 32] = {saturate16(sum_q), saturate16(sum_i)};
    end
  endfunction

  // bus registers

  localparam logic [23:0] ID_MARK = 24'h5CAF01;
  localparam logic [3:0]  ID_REVISION = 4'd4;
  localparam logic [31:0] STATUS_BITS = 32'h0000_0FF1;
  localparam logic [31:0] IRQ_ENABLE_BITS = 32'h0000_0FF1;

  function automatic logic [31:0] id_value(input int taps);
    return {ID_MARK, ID_REVISION, 4'(taps)};
  endfunction

  // IRQ_STATUS is read-only, so a write to it answers OKAY and changes nothing
  function automatic logic [31:0] irq_status_value(input logic [31:0] status, input logic [31:0] enable);
    return status & enable & IRQ_ENABLE_BITS;
  endfunction

  function automatic logic irq_level(input logic [31:0] status, input logic [31:0] enable);
    return |irq_status_value(status, enable);
  endfunction

  // words of the hclk window (0x0000 to 0x007C) that answer OKAY
  function automatic bit hclk_word_mapped(input int word);
    return word <= 5 || (word >= 8 && word < 24 && word % 4 < 2);
  endfunction

  // end of a series

  typedef enum int {SERIES_FINISHED, SERIES_CUT, SERIES_SAMPLE_RESET, SERIES_CORE_RESET} series_end_t;

  // A series raises one done event if any of its passes dumped, and none otherwise.
  // A core reset loses the passes in flight and their event.
  function automatic int series_events(input series_end_t how, input int dumped);
    if (how == SERIES_CORE_RESET)
      return 0;
    return (dumped > 0) ? 1 : 0;
  endfunction

  // Bounds of BAND_STATS.passes once a series has ended, from the passes that dumped.
  // A cut counts passes complete at the cut, so up to two in flight may be missing.
  // A series without a dump leaves the previous figure.
  function automatic void series_stats(input series_end_t how, input int count, input int dumped, input int previous,
                                       output int low, output int high);
    case (how)
      SERIES_FINISHED: begin
        low = count;
        high = count;
      end
      SERIES_CUT: begin
        low = (dumped > 2) ? dumped - 2 : 0;
        high = dumped;
      end
      SERIES_SAMPLE_RESET: begin
        low = (dumped > 0) ? dumped : previous;
        high = low;
      end
      default: begin
        low = 0;
        high = 0;
      end
    endcase
  endfunction

  // done events seen through STATUS

  localparam real DONE_SPACING_CYCLES = 128.0;

  // A done event of band b is raised in the core domain at some time e and sets STATUS
  // between e + latency_low and e + latency_high. The bench only sees the bit at reads,
  // so each event is known to have reached STATUS within a window. The class keeps those
  // windows and judges spacing, counts and the value of each read.
  class bb_done_model;

    real     core_period;
    real     latency_low;
    real     latency_high;

    // last time each band's bit was known clear, and whether it is owed a new event
    realtime clear_time [4];
    bit      known_clear [4];
    realtime arrival_low [4][$];
    realtime arrival_high [4][$];
    int      seen [4];

    function new(input real core_ns, input real bus_ns);
      core_period = core_ns;

      // three hclk stages and the edge, guard of up to eight core cycles, the register
      latency_low = 2.0 * bus_ns;
      latency_high = 12.0 * core_ns + 7.0 * bus_ns;
      for (int band = 0; band < 4; band++) begin
        clear_time[band] = 0;
        known_clear[band] = 1;
        seen[band] = 0;
      end
    endfunction

    // a clearing write or a bus reset, whose effect lands at start or later
    function void cleared(input logic [3:0] bands, input realtime start);
      for (int band = 0; band < 4; band++)
        if (bands[band]) begin
          clear_time[band] = start;
          known_clear[band] = 1;
        end
    endfunction

    // A read of STATUS that ended at finish. Returns the bands whose bit shows an event
    // not seen before, each with its window of arrival.
    function logic [3:0] read(input logic [3:0] done, input realtime start, input realtime finish);
      logic [3:0] fresh;

      fresh = '0;
      for (int band = 0; band < 4; band++) begin
        if (done[band] && known_clear[band]) begin
          fresh[band] = 1'b1;
          arrival_low[band].push_back(clear_time[band]);
          arrival_high[band].push_back(finish);
          known_clear[band] = 0;
          seen[band]++;
        end else if (!done[band]) begin
          known_clear[band] = 1;
          clear_time[band] = start;
        end
      end
      return fresh;
    endfunction

    // narrows the window of the last event of a band to a known arrival
    function void arrived(input int band, input realtime low, input realtime high);
      int last;

      last = arrival_low[band].size() - 1;
      if (last < 0)
        return;
      if (low > arrival_low[band][last])
        arrival_low[band][last] = low;
      if (high < arrival_high[band][last])
        arrival_high[band][last] = high;
    endfunction

    // Two events of a band are at least 128 core cycles apart. The check fails only if
    // every pair of raise times that fits both windows is closer than that.
    function bit spacing_broken(input int band, output realtime apart);
      int last;

      last = arrival_low[band].size() - 1;
      apart = 0;
      if (last < 1)
        return 0;
      apart = (arrival_high[band][last] - latency_low) - (arrival_low[band][last - 1] - latency_high);
      return apart < DONE_SPACING_CYCLES * core_period;
    endfunction

  endclass

endpackage
