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

  logic core_clk;
  logic smp_clk;
  logic bus_clk;
  logic core_rst;
  logic smp_rst;
  logic bus_rst;

  // clocks, test clock in shift mode
  bb_clock_mux u_mux_core (
    .clk_func(clk_core),
    .clk_test(test_clk),
    .select_test(scan_mode),
    .clk_out(core_clk)
  );

  bb_clock_mux u_mux_smp (
    .clk_func(clk_smp),
    .clk_test(test_clk),
    .select_test(scan_mode),
    .clk_out(smp_clk)
  );

  bb_clock_mux u_mux_hclk (
    .clk_func(hclk),
    .clk_test(test_clk),
    .select_test(scan_mode),
    .clk_out(bus_clk)
  );

  // resets
  bb_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_core (
    .clk(core_clk),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst)
  );

  bb_reset_sync #(.SYNC_ASSERT(1'b1)) u_rst_smp (
    .clk(smp_clk),
    .rst_n_in(rst_smp_n),
    .scan_mode(scan_mode),
    .rst_n_out(smp_rst)
  );

  bb_reset_sync u_rst_hclk (
    .clk(bus_clk),
    .rst_n_in(hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(bus_rst)
  );

  // samples and frames
  logic [15:0] band_adc;
  logic        frame_mark;
  logic        frame_half;
  logic        frame_core_toggle;
  logic [16:0] frame_core_held;
  logic        frame_hclk_toggle;
  logic [16:0] frame_hclk_held;

  bb_adc_capture u_adc_capture (
    .clk(smp_clk),
    .adc_in(adc_data),
    .adc_out(band_adc)
  );

  bb_frame_timer u_frame_timer (
    .clk(smp_clk),
    .rst_n(smp_rst),
    .core_rst_n(core_rst),
    .hclk_rst_n(bus_rst),
    .frame_mark(frame_mark),
    .frame_half(frame_half),
    .core_toggle(frame_core_toggle),
    .core_held(frame_core_held),
    .hclk_toggle(frame_hclk_toggle),
    .hclk_held(frame_hclk_held)
  );

  logic        seq_frame_valid;
  logic [16:0] seq_frame_data;
  logic        smp_in_reset;

  bb_toggle_rx #(.WIDTH(17)) u_frame_rx_core (
    .clk(core_clk),
    .rst_n(core_rst),
    .peer_rst_n(smp_rst),
    .toggle(frame_core_toggle),
    .held_data(frame_core_held),
    .event_valid(seq_frame_valid),
    .event_data(seq_frame_data),
    .peer_in_reset(smp_in_reset)
  );

  logic        regs_frame_valid;
  logic [16:0] regs_frame_data;

  bb_toggle_rx #(.WIDTH(17)) u_frame_rx_hclk (
    .clk(bus_clk),
    .rst_n(bus_rst),
    .peer_rst_n(smp_rst),
    .toggle(frame_hclk_toggle),
    .held_data(frame_hclk_held),
    .event_valid(regs_frame_valid),
    .event_data(regs_frame_data),
    .peer_in_reset()
  );

  // sequencer and its memories
  logic                overrun_valid;
  logic [3:0]          overrun_mask;
  logic [3:0]          series_done;
  logic [3:0]          region_en;
  logic [3:0]          pass_half;
  logic [3:0]          pass_start;
  logic [3:0]          pass_done;
  logic [3:0]          pass_busy;
  logic [3:0]          ctx_valid;
  logic [3:0]          ctx_beat;
  logic [3:0][63:0]    ctx_data;
  logic [3:0]          ctx_ready;
  logic [3:0]          ctxw_valid;
  logic [3:0]          ctxw_beat;
  logic [3:0][63:0]    ctxw_data;
  logic [3:0]          ctxw_ready;
  logic [3:0]          dump_valid;
  logic [3:0][255:0]   dump_data;
  logic [3:0]          dump_ready;
  logic [3:0]          code_req;
  logic [3:0]          code_write;
  logic [3:0][8:0]     code_addr;
  logic [3:0][31:0]    code_wdata;
  logic [3:0]          code_ack;
  logic [3:0][31:0]    code_rdata;
  logic [3:0]          code_family;
  logic [3:0][13:0]    code_length;

  logic                ctx_mem_enable;
  logic                ctx_mem_write;
  logic [8:0]          ctx_mem_addr;
  logic [63:0]         ctx_mem_wdata;
  logic [63:0]         ctx_mem_bmask;
  logic [63:0]         ctx_mem_rdata;
  logic                dump_mem_enable;
  logic                dump_mem_write;
  logic [8:0]          dump_mem_addr;
  logic [127:0]        dump_mem_wdata;
  logic [127:0]        dump_mem_rdata;

  logic                bus_req;
  logic                bus_write;
  logic [15:0]         bus_addr;
  logic [31:0]         bus_wdata;
  logic [27:0]         bus_state_lo;
  logic                bus_ack;
  logic [255:0]        bus_rdata;

  bb_sequencer u_seq (
    .clk(core_clk),
    .rst_n(core_rst),
    .frame_valid(seq_frame_valid),
    .frame_half(seq_frame_data[16]),
    .frame_number(seq_frame_data[15:0]),
    .smp_in_reset(smp_in_reset),
    .overrun_valid(overrun_valid),
    .overrun_mask(overrun_mask),
    .series_done(series_done),
    .region_en(region_en),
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
    .code_family(code_family),
    .code_length(code_length),
    .ctx_mem_enable(ctx_mem_enable),
    .ctx_mem_write(ctx_mem_write),
    .ctx_mem_addr(ctx_mem_addr),
    .ctx_mem_wdata(ctx_mem_wdata),
    .ctx_mem_bmask(ctx_mem_bmask),
    .ctx_mem_rdata(ctx_mem_rdata),
    .dump_mem_enable(dump_mem_enable),
    .dump_mem_write(dump_mem_write),
    .dump_mem_addr(dump_mem_addr),
    .dump_mem_wdata(dump_mem_wdata),
    .dump_mem_rdata(dump_mem_rdata),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_state_lo(bus_state_lo),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata)
  );

  bb_sram_1p_512x64 u_ctx_table (
    .clk(core_clk),
    .enable(ctx_mem_enable),
    .write(ctx_mem_write),
    .addr(ctx_mem_addr),
    .wdata(ctx_mem_wdata),
    .bmask(ctx_mem_bmask),
    .rdata(ctx_mem_rdata)
  );

  bb_sram_1p_512x64 u_dump_lo (
    .clk(core_clk),
    .enable(dump_mem_enable),
    .write(dump_mem_write),
    .addr(dump_mem_addr),
    .wdata(dump_mem_wdata[63:0]),
    .bmask({64{1'b1}}),
    .rdata(dump_mem_rdata[63:0])
  );

  bb_sram_1p_512x64 u_dump_hi (
    .clk(core_clk),
    .enable(dump_mem_enable),
    .write(dump_mem_write),
    .addr(dump_mem_addr),
    .wdata(dump_mem_wdata[127:64]),
    .bmask({64{1'b1}}),
    .rdata(dump_mem_rdata[127:64])
  );

  // overrun events to the bus domain
  logic       overrun_toggle;
  logic [3:0] overrun_held;
  logic       regs_overrun_valid;
  logic [3:0] regs_overrun_mask;

  bb_toggle_tx #(.WIDTH(4)) u_overrun_tx (
    .clk(core_clk),
    .rst_n(core_rst),
    .peer_rst_n(bus_rst),
    .event_valid(overrun_valid),
    .event_data(overrun_mask),
    .toggle(overrun_toggle),
    .held_data(overrun_held)
  );

  bb_toggle_rx #(.WIDTH(4)) u_overrun_rx (
    .clk(bus_clk),
    .rst_n(bus_rst),
    .peer_rst_n(core_rst),
    .toggle(overrun_toggle),
    .held_data(overrun_held),
    .event_valid(regs_overrun_valid),
    .event_data(regs_overrun_mask),
    .peer_in_reset()
  );

  // series done events to the bus domain
  logic [3:0] done_toggle;
  logic [3:0] regs_done_valid;

  // a band's toggle flips at most every 8 clk_core cycles (68 ns), longer than three hclk periods
  bb_event_tx #(.WIDTH(4), .GUARD(8)) u_done_tx (
    .clk(core_clk),
    .rst_n(core_rst),
    .peer_rst_n(bus_rst),
    .event_valid(series_done),
    .toggle(done_toggle)
  );

  bb_event_rx #(.WIDTH(4)) u_done_rx (
    .clk(bus_clk),
    .rst_n(bus_rst),
    .peer_rst_n(core_rst),
    .toggle(done_toggle),
    .event_valid(regs_done_valid)
  );

  // bus slave, registers and bridge
  logic [6:2]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        bridge_launch;
  logic        bridge_write;
  logic [15:2] bridge_addr;
  logic [31:0] bridge_wdata;
  logic [27:0] bridge_state_lo;
  logic        bridge_done;
  logic        bridge_fail;
  logic [31:0] bridge_rdata;
  logic        core_ready;
  logic        smp_ready;

  logic [3:0][31:0] fe_cfg_freq;
  logic [3:0][1:0]  fe_cfg_select;
  logic [3:0]       fe_cfg_calibrate;
  logic [3:0][8:0]  fe_cfg_threshold;
  logic [3:0]       fe_cfg_req;
  logic [3:0]       fe_cfg_ack;

  bb_ahb_slave u_ahb (
    .clk(bus_clk),
    .rst_n(bus_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .bridge_launch(bridge_launch),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_state_lo(bridge_state_lo),
    .bridge_done(bridge_done),
    .bridge_fail(bridge_fail),
    .bridge_rdata(bridge_rdata),
    .core_ready(core_ready),
    .smp_ready(smp_ready)
  );

  bb_regs u_regs (
    .clk(bus_clk),
    .rst_n(bus_rst),
    .smp_rst_n(smp_rst),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .frame_valid(regs_frame_valid),
    .frame_data(regs_frame_data),
    .overrun_valid(regs_overrun_valid),
    .overrun_mask(regs_overrun_mask),
    .done_valid(regs_done_valid),
    .irq(irq),
    .fe_cfg_freq(fe_cfg_freq),
    .fe_cfg_select(fe_cfg_select),
    .fe_cfg_calibrate(fe_cfg_calibrate),
    .fe_cfg_threshold(fe_cfg_threshold),
    .fe_cfg_req(fe_cfg_req),
    .fe_cfg_ack(fe_cfg_ack),
    .smp_ready(smp_ready)
  );

  bb_ahb_bridge u_bridge (
    .hclk(bus_clk),
    .hclk_rst_n(bus_rst),
    .clk_core(core_clk),
    .core_rst_n(core_rst),
    .bridge_launch(bridge_launch),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_state_lo(bridge_state_lo),
    .bridge_done(bridge_done),
    .bridge_fail(bridge_fail),
    .bridge_rdata(bridge_rdata),
    .core_ready(core_ready),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_state_lo(bus_state_lo),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata)
  );

  // band partitions
  logic [3:0][3:0] band_scan_out;

  bb_band u_band0 (
    .clk_core(core_clk),
    .clk_smp(smp_clk),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .hresetn(hresetn),
    .adc_data(band_adc),
    .frame_mark(frame_mark),
    .frame_half(frame_half),
    .fe_cfg_freq(fe_cfg_freq[0]),
    .fe_cfg_select(fe_cfg_select[0]),
    .fe_cfg_calibrate(fe_cfg_calibrate[0]),
    .fe_cfg_threshold(fe_cfg_threshold[0]),
    .fe_cfg_req(fe_cfg_req[0]),
    .fe_cfg_ack(fe_cfg_ack[0]),
    .code_family(code_family[0]),
    .code_length(code_length[0]),
    .region_en(region_en[0]),
    .pass_half(pass_half[0]),
    .pass_start(pass_start[0]),
    .pass_done(pass_done[0]),
    .pass_busy(pass_busy[0]),
    .ctx_valid(ctx_valid[0]),
    .ctx_beat(ctx_beat[0]),
    .ctx_data(ctx_data[0]),
    .ctx_ready(ctx_ready[0]),
    .ctxw_valid(ctxw_valid[0]),
    .ctxw_beat(ctxw_beat[0]),
    .ctxw_data(ctxw_data[0]),
    .ctxw_ready(ctxw_ready[0]),
    .dump_valid(dump_valid[0]),
    .dump_data(dump_data[0]),
    .dump_ready(dump_ready[0]),
    .code_req(code_req[0]),
    .code_write(code_write[0]),
    .code_addr(code_addr[0]),
    .code_wdata(code_wdata[0]),
    .code_ack(code_ack[0]),
    .code_rdata(code_rdata[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(band_scan_out[0])
  );

  bb_band u_band1 (
    .clk_core(core_clk),
    .clk_smp(smp_clk),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .hresetn(hresetn),
    .adc_data(band_adc),
    .frame_mark(frame_mark),
    .frame_half(frame_half),
    .fe_cfg_freq(fe_cfg_freq[1]),
    .fe_cfg_select(fe_cfg_select[1]),
    .fe_cfg_calibrate(fe_cfg_calibrate[1]),
    .fe_cfg_threshold(fe_cfg_threshold[1]),
    .fe_cfg_req(fe_cfg_req[1]),
    .fe_cfg_ack(fe_cfg_ack[1]),
    .code_family(code_family[1]),
    .code_length(code_length[1]),
    .region_en(region_en[1]),
    .pass_half(pass_half[1]),
    .pass_start(pass_start[1]),
    .pass_done(pass_done[1]),
    .pass_busy(pass_busy[1]),
    .ctx_valid(ctx_valid[1]),
    .ctx_beat(ctx_beat[1]),
    .ctx_data(ctx_data[1]),
    .ctx_ready(ctx_ready[1]),
    .ctxw_valid(ctxw_valid[1]),
    .ctxw_beat(ctxw_beat[1]),
    .ctxw_data(ctxw_data[1]),
    .ctxw_ready(ctxw_ready[1]),
    .dump_valid(dump_valid[1]),
    .dump_data(dump_data[1]),
    .dump_ready(dump_ready[1]),
    .code_req(code_req[1]),
    .code_write(code_write[1]),
    .code_addr(code_addr[1]),
    .code_wdata(code_wdata[1]),
    .code_ack(code_ack[1]),
    .code_rdata(code_rdata[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(band_scan_out[1])
  );

  bb_band u_band2 (
    .clk_core(core_clk),
    .clk_smp(smp_clk),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .hresetn(hresetn),
    .adc_data(band_adc),
    .frame_mark(frame_mark),
    .frame_half(frame_half),
    .fe_cfg_freq(fe_cfg_freq[2]),
    .fe_cfg_select(fe_cfg_select[2]),
    .fe_cfg_calibrate(fe_cfg_calibrate[2]),
    .fe_cfg_threshold(fe_cfg_threshold[2]),
    .fe_cfg_req(fe_cfg_req[2]),
    .fe_cfg_ack(fe_cfg_ack[2]),
    .code_family(code_family[2]),
    .code_length(code_length[2]),
    .region_en(region_en[2]),
    .pass_half(pass_half[2]),
    .pass_start(pass_start[2]),
    .pass_done(pass_done[2]),
    .pass_busy(pass_busy[2]),
    .ctx_valid(ctx_valid[2]),
    .ctx_beat(ctx_beat[2]),
    .ctx_data(ctx_data[2]),
    .ctx_ready(ctx_ready[2]),
    .ctxw_valid(ctxw_valid[2]),
    .ctxw_beat(ctxw_beat[2]),
    .ctxw_data(ctxw_data[2]),
    .ctxw_ready(ctxw_ready[2]),
    .dump_valid(dump_valid[2]),
    .dump_data(dump_data[2]),
    .dump_ready(dump_ready[2]),
    .code_req(code_req[2]),
    .code_write(code_write[2]),
    .code_addr(code_addr[2]),
    .code_wdata(code_wdata[2]),
    .code_ack(code_ack[2]),
    .code_rdata(code_rdata[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(band_scan_out[2])
  );

  bb_band u_band3 (
    .clk_core(core_clk),
    .clk_smp(smp_clk),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .hresetn(hresetn),
    .adc_data(band_adc),
    .frame_mark(frame_mark),
    .frame_half(frame_half),
    .fe_cfg_freq(fe_cfg_freq[3]),
    .fe_cfg_select(fe_cfg_select[3]),
    .fe_cfg_calibrate(fe_cfg_calibrate[3]),
    .fe_cfg_threshold(fe_cfg_threshold[3]),
    .fe_cfg_req(fe_cfg_req[3]),
    .fe_cfg_ack(fe_cfg_ack[3]),
    .code_family(code_family[3]),
    .code_length(code_length[3]),
    .region_en(region_en[3]),
    .pass_half(pass_half[3]),
    .pass_start(pass_start[3]),
    .pass_done(pass_done[3]),
    .pass_busy(pass_busy[3]),
    .ctx_valid(ctx_valid[3]),
    .ctx_beat(ctx_beat[3]),
    .ctx_data(ctx_data[3]),
    .ctx_ready(ctx_ready[3]),
    .ctxw_valid(ctxw_valid[3]),
    .ctxw_beat(ctxw_beat[3]),
    .ctxw_data(ctxw_data[3]),
    .ctxw_ready(ctxw_ready[3]),
    .dump_valid(dump_valid[3]),
    .dump_data(dump_data[3]),
    .dump_ready(dump_ready[3]),
    .code_req(code_req[3]),
    .code_write(code_write[3]),
    .code_addr(code_addr[3]),
    .code_wdata(code_wdata[3]),
    .code_ack(code_ack[3]),
    .code_rdata(code_rdata[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(band_scan_out[3])
  );

  // top chains are stitched after placement
  assign scan_out = {4'b0000, band_scan_out[3], band_scan_out[2], band_scan_out[1], band_scan_out[0]};

endmodule
