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

  logic rst_core_int_n;
  logic rst_smp_int_n;
  logic clk_region;

  logic        buf_wr_en;
  logic [7:0]  buf_wr_addr;
  logic [63:0] buf_wr_data;
  logic        buf_rd_en;
  logic [7:0]  buf_rd_addr;
  logic [63:0] buf_rd_data;

  logic [31:0] staged_freq;
  logic [1:0]  staged_select;
  logic        staged_calibrate;
  logic [8:0]  staged_threshold;

  // resets
  bb_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_core (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_core_int_n)
  );

  bb_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_smp (
    .clk(clk_smp),
    .rst_n_in(rst_smp_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_smp_int_n)
  );

  // regional clock of the engine and the buffer read port
  bb_clock_gate u_region_gate (
    .clk_in(clk_core),
    .enable(region_en),
    .test_enable(scan_en),
    .clk_out(clk_region)
  );

  // pass engine
  bb_pass_engine #(.TAPS(TAPS)) u_engine (
    .clk(clk_region),
    .rst_n(rst_core_int_n),
    .code_family(code_family),
    .code_length(code_length),
    .pass_half(pass_half),
    .pass_start(pass_start),
    .pass_done(pass_done),
    .pass_busy(pass_busy),
    .ctx_valid(ctx_valid),
    .ctx_beat(ctx_beat),
    .ctx_data(ctx_data),
    .ctx_ready(ctx_ready),
    .ctxw_valid(ctxw_valid),
    .ctxw_beat(ctxw_beat),
    .ctxw_data(ctxw_data),
    .ctxw_ready(ctxw_ready),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .dump_ready(dump_ready),
    .code_req(code_req),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata),
    .buf_rd_en(buf_rd_en),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_data(buf_rd_data)
  );

  // sample side
  bb_settings_rx u_settings (
    .clk(clk_smp),
    .rst_n(rst_smp_int_n),
    .hresetn(hresetn),
    .cfg_freq(fe_cfg_freq),
    .cfg_select(fe_cfg_select),
    .cfg_calibrate(fe_cfg_calibrate),
    .cfg_threshold(fe_cfg_threshold),
    .cfg_req(fe_cfg_req),
    .cfg_ack(fe_cfg_ack),
    .staged_freq(staged_freq),
    .staged_select(staged_select),
    .staged_calibrate(staged_calibrate),
    .staged_threshold(staged_threshold)
  );

  bb_front_end u_front_end (
    .clk(clk_smp),
    .rst_n(rst_smp_int_n),
    .adc_data(adc_data),
    .frame_mark(frame_mark),
    .frame_half(frame_half),
    .staged_freq(staged_freq),
    .staged_select(staged_select),
    .staged_calibrate(staged_calibrate),
    .staged_threshold(staged_threshold),
    .wr_en(buf_wr_en),
    .wr_addr(buf_wr_addr),
    .wr_data(buf_wr_data)
  );

  bb_sample_buffer u_buffer (
    .wr_clk(clk_smp),
    .wr_en(buf_wr_en),
    .wr_addr(buf_wr_addr),
    .wr_data(buf_wr_data),
    .rd_clk(clk_region),
    .rd_en(buf_rd_en),
    .rd_addr(buf_rd_addr),
    .rd_data(buf_rd_data)
  );

  // low until the chains are stitched
  assign scan_out = '0;

endmodule
