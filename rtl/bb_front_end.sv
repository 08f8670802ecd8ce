module bb_front_end (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] adc_data,
  input  logic        frame_mark,
  input  logic        frame_half,

  input  logic [31:0] staged_freq,
  input  logic [1:0]  staged_select,
  input  logic        staged_calibrate,
  input  logic [8:0]  staged_threshold,

  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data
);

  localparam int INDEX_W = $clog2(bb_pkg::RAW_PER_FRAME);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(bb_pkg::RAW_PER_FRAME - 1);

  logic [15:0]        port_data;
  logic               port_mark;
  logic               port_half;

  logic               started;
  logic [15:0]        raw_data;
  logic               raw_valid;
  logic               raw_mark;
  logic [INDEX_W-1:0] raw_index;
  logic               raw_half;

  logic [31:0]        freq;
  logic [1:0]         select;
  logic               calibrate;
  logic [8:0]         threshold;
  logic [8:0]         sum_threshold;

  logic [31:0]        phase;
  logic [14:0]        prbs;

  logic [3:0]         level_code;
  logic signed [4:0]  level;
  logic signed [4:0]  level_signed;
  logic [3:0]         carrier_index;
  logic signed [8:0]  product_i;
  logic signed [8:0]  product_q;

  logic signed [9:0]  sum_i;
  logic signed [9:0]  sum_q;
  logic               sum_valid;
  logic [INDEX_W-1:0] sum_index;
  logic               sum_half;
  logic               sum_done;

  logic [8:0]         magnitude_i;
  logic [8:0]         magnitude_q;
  logic [3:0]         nibble;
  logic [63:0]        pack;

  // port registers
  always_ff @(posedge clk) begin
    port_data <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_mark <= 1'b0;
      port_half <= 1'b0;
    end else begin
      port_mark <= frame_mark;
      port_half <= frame_half;
    end
  end

  // raw sample position in the frame
  always_ff @(posedge clk) begin
    raw_data <= port_data;
  end

  // a frame that runs past its last sample without a new mark writes nothing more,
  // to avoid overwriting a half that the engine may be reading
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      raw_valid <= 1'b0;
      raw_mark <= 1'b0;
      raw_index <= '0;
      raw_half <= 1'b0;
    end else begin
      raw_mark <= port_mark;
      if (port_mark) begin
        started <= 1'b1;
        raw_valid <= 1'b1;
        raw_index <= '0;
        raw_half <= port_half;
      end else begin
        if (raw_index == LAST_INDEX) begin
          raw_valid <= 1'b0;
        end
        raw_index <= raw_index + 1'b1;
      end
    end
  end

  // settings take effect with raw sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      select <= '0;
      calibrate <= 1'b0;
      threshold <= '0;
    end else if (port_mark) begin
      freq <= staged_freq;
      select <= staged_select;
      calibrate <= staged_calibrate;
      threshold <= staged_threshold;
    end
  end

  // carrier nco and calibration prbs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      prbs <= '1;
    end else if (port_mark && !started) begin
      phase <= '0;
      prbs <= '1;
    end else begin
      phase <= phase + freq;
      prbs <= {prbs[13:0], prbs[14] ^ prbs[13]};
    end
  end

  // mixing
  assign level_code = raw_data[4 * select +: 4];
  // 2 d - 15 is the code with its top bit inverted and a 1 appended
  assign level = {~level_code[3], level_code[2:0], 1'b1};
  assign level_signed = (calibrate && prbs[14]) ? -level : level;
  assign carrier_index = phase[31:28];
  assign product_i = level_signed * bb_pkg::cos_tab(carrier_index);
  assign product_q = -(level_signed * bb_pkg::sin_tab(carrier_index));

  // accumulate by 4
  always_ff @(posedge clk) begin
    if (raw_index[1:0] == 2'd0) begin
      sum_i <= 10'(product_i);
      sum_q <= 10'(product_q);
    end else begin
      sum_i <= sum_i + 10'(product_i);
      sum_q <= sum_q + 10'(product_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_index <= '0;
      sum_half <= 1'b0;
    end else begin
      sum_valid <= raw_valid;
      sum_index <= raw_index;
      sum_half <= raw_half;
    end
  end

  // the last sum of a frame reaches the normalizer after the mark has loaded
  // the next threshold, so the normalizer takes its own copy with sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_threshold <= '0;
    end else if (raw_mark) begin
      sum_threshold <= threshold;
    end
  end

  // normalize
  assign sum_done = sum_valid && (sum_index[1:0] == 2'd3);
  assign magnitude_i = 9'(sum_i[9] ? -sum_i : sum_i);
  assign magnitude_q = 9'(sum_q[9] ? -sum_q : sum_q);
  assign nibble = {sum_q[9], magnitude_q >= sum_threshold, sum_i[9], magnitude_i >= sum_threshold};

  // pack 16 samples, sample 0 ends in the low nibble
  always_ff @(posedge clk) begin
    if (sum_done) begin
      pack <= {nibble, pack[63:4]};
    end
  end

  // pack is stable for three cycles after a word completes and drives the macro without a copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
    end else begin
      wr_en <= sum_done && (sum_index[5:2] == 4'd15);
      wr_addr <= {sum_half, sum_index[12:6]};
    end
  end

  assign wr_data = pack;

endmodule
