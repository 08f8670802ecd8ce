package bb_pkg;

  // code taps a pass, 6 to 8
  localparam int TAPS = 6;

  // frame geometry
  localparam int FRAME_WORDS = 128;
  localparam int WORD_SAMPLES = 16;
  localparam int PRIME_WORDS = 4;
  localparam int SAVE_WORD = FRAME_WORDS - PRIME_WORDS;
  localparam int RAW_PER_FRAME = 8192;

  // context word 0
  localparam int CTX_PHASE_LSB = 0;
  localparam int CTX_FREQ_LSB = 32;

  // context word 1
  localparam int CTX_STATE_LSB = 0;
  localparam int CTX_STATE_W = 28;
  localparam int CTX_FRAC_LSB = 28;
  localparam int CTX_FRAC_W = 16;
  localparam int CTX_RATE_LSB = 44;
  localparam int CTX_RATE_W = 17;
  localparam int CTX_SPACING_LSB = 61;
  localparam int CTX_SOURCE_BIT = 63;

  // advanced fields, as write-back masks
  localparam logic [63:0] WB_MASK_WORD0 = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] WB_MASK_WORD1 = 64'h0000_0FFF_FFFF_FFFF;

  // largest code rate, 17/16 chip a sample
  localparam int CODE_RATE_MAX = 69632;

  function automatic logic signed [3:0] cos_tab(input logic [3:0] index);
    case (index)
      4'd0: cos_tab = 4'sd7;
      4'd1: cos_tab = 4'sd6;
      4'd2: cos_tab = 4'sd4;
      4'd3: cos_tab = 4'sd1;
      4'd4: cos_tab = -4'sd1;
      4'd5: cos_tab = -4'sd4;
      4'd6: cos_tab = -4'sd6;
      4'd7: cos_tab = -4'sd7;
      4'd8: cos_tab = -4'sd7;
      4'd9: cos_tab = -4'sd6;
      4'd10: cos_tab = -4'sd4;
      4'd11: cos_tab = -4'sd1;
      4'd12: cos_tab = 4'sd1;
      4'd13: cos_tab = 4'sd4;
      4'd14: cos_tab = 4'sd6;
      default: cos_tab = 4'sd7;
    endcase
  endfunction

  function automatic logic signed [3:0] sin_tab(input logic [3:0] index);
    sin_tab = cos_tab(index - 4'd4);
  endfunction

endpackage
