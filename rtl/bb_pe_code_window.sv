module bb_pe_code_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] first_bit,
  input  logic [5:0]  first_count,
  input  logic [13:0] second_bit,
  input  logic [14:0] second_remain,
  input  logic [13:0] code_start,
  input  logic [14:0] code_length,
  input  logic        stop,
  input  logic        flush,
  input  logic [4:0]  consume,
  output logic        read,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        reading,
  output logic [16:0] chips
);

  localparam int SIZE = 144;

  logic [13:0]     pointer;
  logic [14:0]     remain;
  logic [13:0]     start_bit;
  logic [14:0]     length_chips;
  logic [7:0]      ordered;
  logic [SIZE-1:0] window;
  logic [7:0]      filled;

  // read pointer, the first read planned in the shadow
  logic [5:0] room;
  logic       wraps;
  logic [5:0] count;
  logic [7:0] ordered_left;

  assign room = 6'd32 - {1'b0, pointer[4:0]};
  assign wraps = remain <= {9'b0, room};
  assign count = start ? first_count : wraps ? remain[5:0] : room;

  // chips taken until the flush still belong to the previous pass, so they are not counted here
  logic settling;
  logic [4:0] consume_own;

  assign consume_own = settling ? 5'd0 : consume;

  // the window must hold every chip ordered, so issue only when a full word fits
  assign ordered_left = ordered < {3'b0, consume_own} ? 8'd0 : ordered - {3'b0, consume_own};
  assign read = start || (reading && ordered_left <= 8'(SIZE - 32));
  assign read_addr = start ? first_bit[13:5] : pointer[13:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      settling <= 1'b0;
      ordered <= 8'd0;
    end else begin
      settling <= start || (settling && !flush);
      reading <= start || (reading && !stop);
      if (start) begin
        ordered <= {2'b0, first_count};
      end else begin
        ordered <= ordered_left + (read ? {2'b0, count} : 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      start_bit <= code_start;
      length_chips <= code_length;
      pointer <= second_bit;
      remain <= second_remain;
    end else if (read) begin
      pointer <= wraps ? start_bit : {pointer[13:5] + 9'd1, 5'd0};
      remain <= wraps ? length_chips : remain - {9'b0, room};
    end
  end

  // read data arrives three cycles after the read is ordered
  logic       access_valid;
  logic [4:0] access_shift;
  logic [5:0] access_count;
  logic       output_valid;
  logic [4:0] output_shift;
  logic [5:0] output_count;
  logic       data_valid;
  logic [4:0] data_shift;
  logic [5:0] data_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      output_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= read;
      output_valid <= access_valid;
      data_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_shift <= start ? first_bit[4:0] : pointer[4:0];
    access_count <= count;
    output_shift <= access_shift;
    output_count <= access_count;
    data_shift <= output_shift;
    data_count <= output_count;
  end

  // chip window
  logic [7:0]      kept;
  logic [31:0]     aligned;
  logic [SIZE-1:0] placed;
  logic [SIZE-1:0] keep_mask;
  logic [SIZE-1:0] shifted;

  assign kept = filled < {3'b0, consume} ? 8'd0 : filled - {3'b0, consume};
  assign aligned = read_data >> data_shift;
  assign placed = {{(SIZE-32){1'b0}}, aligned} << kept;
  assign keep_mask = ~({SIZE{1'b1}} << kept);
  assign shifted = window >> consume;

  always_ff @(posedge clk) begin
    window <= (shifted & keep_mask) | (placed & ~keep_mask);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 8'd0;
    end else if (flush) begin
      filled <= 8'd0;
    end else begin
      filled <= kept + (data_valid ? {2'b0, data_count} : 8'd0);
    end
  end

  assign chips = window[16:0];

endmodule
