module scafell_bb (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [15:0] adc_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        test_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
