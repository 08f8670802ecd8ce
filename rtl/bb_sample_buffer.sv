module bb_sample_buffer (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // samples 0 to 7 of a word
  bb_sram_2p_256x32 u_buffer_lo (
    .wr_clk(wr_clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data[31:0]),
    .rd_clk(rd_clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[31:0])
  );

  // samples 8 to 15
  bb_sram_2p_256x32 u_buffer_hi (
    .wr_clk(wr_clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data[63:32]),
    .rd_clk(rd_clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[63:32])
  );

endmodule
