module bb_band #(
  parameter int TAPS = bb_pkg::TAPS
) (
  input  logic         clk_core,
  input  logic         clk_smp,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,
  input  logic         hresetn,

  input  logic [15:0]  adc_data,
  input  logic         frame_mark,
  input  logic         frame_half,

  input  logic [31:0]  fe_cfg_freq,
  input  logic [1:0]   fe_cfg_select,
  input  logic         fe_cfg_calibrate,
  input  logic [8:0]   fe_cfg_threshold,
  input  logic         fe_cfg_req,
  output logic         fe_cfg_ack,

  input  logic         code_family,
  input  logic [13:0]  code_length,

  input  logic         region_en,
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

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
