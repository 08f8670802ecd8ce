package bb_tb_pkg;

  // hclk registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] ADDR_FRAME = 16'h000C;
  localparam logic [15:0] ADDR_FE_UPDATE = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0014;

  // core registers
  localparam logic [15:0] ADDR_CTRL = 16'h1000;

  // memory controls and gate enables that changed away from a rising edge of their clock, with
  // room for the delays of a netlist
  localparam realtime EDGE_WINDOW = 1.0;

  int edge_faults = 0;

  function automatic void edge_fault(input string where, input string pins, input string old_value,
                                     input string new_value, input realtime late);
    edge_faults++;
    if (edge_faults <= 12)
      $display("BENCH FAIL %s: %s went from %s to %s %0.2f ns after a rising edge of the clock (at %0.2f ns)", where,
               pins, old_value, new_value, late, $realtime);
  endfunction

  localparam int CHANNELS = 256;
  localparam int BANDS = 4;
  localparam int CODE_WORDS = 512;
  localparam int SMP_PER_FRAME = 8192;
  localparam int CORE_PER_FRAME = 23543;
  localparam int PASS_LIMIT = 140;

  function automatic logic [15:0] addr_fe_freq(input int band);
    return 16'(32'h20 + 32'h10 * band);
  endfunction

  function automatic logic [15:0] addr_fe_ctrl(input int band);
    return 16'(32'h24 + 32'h10 * band);
  endfunction

  function automatic logic [15:0] addr_band_range(input int band);
    return 16'(32'h1010 + 32'h10 * band);
  endfunction

  function automatic logic [15:0] addr_band_code(input int band);
    return 16'(32'h1014 + 32'h10 * band);
  endfunction

  function automatic logic [15:0] addr_band_progress(input int band);
    return 16'(32'h1018 + 32'h10 * band);
  endfunction

  function automatic logic [15:0] addr_band_stats(input int band);
    return 16'(32'h101C + 32'h10 * band);
  endfunction

  function automatic logic [15:0] addr_context(input int channel, input int offset);
    return 16'(32'h2000 + 32'h20 * channel + offset);
  endfunction

  function automatic logic [15:0] addr_dump(input int channel, input int tap);
    return 16'(32'h4000 + 32'h20 * channel + 4 * tap);
  endfunction

  function automatic logic [15:0] addr_code(input int band, input int word);
    return 16'(32'h8000 + 32'h800 * band + 4 * word);
  endfunction

  typedef struct {
    logic [31:0] freq;
    logic [1:0]  select;
    logic        calibrate;
    logic [8:0]  threshold;
  } fe_settings_t;

  function automatic logic [31:0] fe_ctrl_word(input fe_settings_t settings);
    return {19'd0, settings.threshold, 1'b0, settings.calibrate, settings.select};
  endfunction

  // context fields in table layout
  function automatic logic [127:0] make_context(input logic [31:0] phase, input logic [31:0] freq,
                                                 input logic [27:0] state, input logic [15:0] frac,
                                                 input logic [16:0] rate, input logic [1:0] spacing,
                                                 input logic source);
    return {source, spacing, rate, frac, state, freq, phase};
  endfunction

  function automatic logic [31:0] context_field(input logic [127:0] fields, input int offset);
    case (offset)
      'h00: return fields[31:0];
      'h04: return fields[63:32];
      'h08: return {4'd0, fields[91:64]};
      'h0C: return {16'd0, fields[107:92]};
      'h10: return {7'd0, fields[127], 2'd0, fields[126:125], 3'd0, fields[124:108]};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] code_cfg_word(input logic [127:0] fields);
    return context_field(fields, 'h10);
  endfunction

  // deterministic hash for noise, contexts and code images
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;

    x = value ^ 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] code_image_word(input int band, input int word);
    return mix32(32'h00C0_DE00 + 32'h1000 * band + word);
  endfunction

  // own copy of the generator steps, used only for the stimulus
  function automatic logic [27:0] gen_step(input bit family, input logic [27:0] state);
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

  function automatic logic gen_chip(input bit family, input logic [27:0] state);
    return family ? state[6] : (state[9] ^ state[19]);
  endfunction

  function automatic int table_cos(input logic [3:0] index);
    return int'(bb_pkg::cos_tab(index));
  endfunction

  // Simulated satellites: each ADC stream carries three codes on their own carriers plus
  // uniform noise, quantized to 4-bit offset binary.
  class bb_tb_signal;

    logic [27:0] state [4][3];
    logic [31:0] chip_phase [4][3];
    logic [31:0] chip_rate [4][3];
    logic [31:0] carrier [4][3];
    logic [31:0] doppler [4][3];
    logic [31:0] noise [4];
    int          length [4];
    bit          memory [4];
    bit          family [4];

    function new();
      for (int stream = 0; stream < 4; stream++) begin
        noise[stream] = 32'h1234_5678 + 32'h0101_0101 * stream;
        memory[stream] = (stream >= 2);
        family[stream] = (stream == 1);
        length[stream] = (stream == 3) ? 10230 : 2046;
        for (int sat = 0; sat < 3; sat++) begin
          if (memory[stream])
            state[stream][sat] = 28'(((100 * sat + 37) % length[stream]));
          else if (family[stream])
            state[stream][sat] = 28'h1FF - 28'(sat * 17);
          else
            state[stream][sat] = {8'd0, 10'(32'h2A5 + 97 * sat), 10'h3FF};
          chip_phase[stream][sat] = mix32(stream * 8 + sat) & 32'h0000_FFFF;
          case (stream)
            0: chip_rate[stream][sat] = 1638 + sat;
            1: chip_rate[stream][sat] = 819 + sat;
            2: chip_rate[stream][sat] = 1638 - sat;
            default: chip_rate[stream][sat] = 16384 + 3 * sat;
          endcase
          carrier[stream][sat] = mix32(stream * 8 + sat + 100);
          doppler[stream][sat] = 32'h0300_0000 + 32'h0011_1111 * (3 * stream + sat);
        end
      end
    endfunction

    function logic chip_of(input int stream, input int sat);
      int address;

      if (!memory[stream])
        return gen_chip(family[stream], state[stream][sat]);
      address = int'(state[stream][sat][13:0]);
      return code_image_word(stream, address / 32)[address % 32];
    endfunction

    function logic [15:0] next_sample();
      logic [15:0] adc;

      adc = '0;
      for (int stream = 0; stream < 4; stream++) begin
        int value;
        int level;

        noise[stream] = noise[stream] ^ (noise[stream] << 13);
        noise[stream] = noise[stream] ^ (noise[stream] >> 17);
        noise[stream] = noise[stream] ^ (noise[stream] << 5);
        value = int'(noise[stream] % 25) - 12;
        for (int sat = 0; sat < 3; sat++) begin
          int carrier_level;

          carrier_level = table_cos(carrier[stream][sat][31:28]);
          value += chip_of(stream, sat) ? -carrier_level : carrier_level;
          carrier[stream][sat] += doppler[stream][sat];
          chip_phase[stream][sat] += chip_rate[stream][sat];
          while (chip_phase[stream][sat] >= 32'h0001_0000) begin
            chip_phase[stream][sat] -= 32'h0001_0000;
            if (memory[stream])
              state[stream][sat][13:0] = 14'((int'(state[stream][sat][13:0]) + 1) % length[stream]);
            else
              state[stream][sat] = gen_step(family[stream], state[stream][sat]);
          end
        end
        level = (value >>> 2) + 8;
        if (level < 0)
          level = 0;
        if (level > 15)
          level = 15;
        adc[4 * stream +: 4] = 4'(level);
      end
      return adc;
    endfunction

  endclass

endpackage
