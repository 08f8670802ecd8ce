`timescale 1ns/1ps

`define WATCH(name) watch(`"name`", dut.name);
`define WATCH_BAND(band) \
  `WATCH(band.region_en) \
  `WATCH(band.pass_start) \
  `WATCH(band.pass_done) \
  `WATCH(band.pass_busy) \
  `WATCH(band.ctx_valid) \
  `WATCH(band.ctx_ready) \
  `WATCH(band.ctxw_valid) \
  `WATCH(band.ctxw_ready) \
  `WATCH(band.dump_valid) \
  `WATCH(band.dump_ready) \
  `WATCH(band.code_req) \
  `WATCH(band.code_ack) \
  `WATCH(band.fe_cfg_req) \
  `WATCH(band.fe_cfg_ack)

module xprop_tb;
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  bit reported [string];

  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [19:0] scan_out;

  always #4.2515 clk_core = ~clk_core;
  always #12.2185 clk_smp = ~clk_smp;
  always #10.0 hclk = ~hclk;
  always #20.0 test_clk = ~test_clk;

  scafell_bb dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .adc_data(16'h0000),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr(16'h0000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0000_0000),
    .hready(1'b1),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .test_clk(test_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'h00000),
    .scan_out(scan_out)
  );

  task automatic watch(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name))
        $display("XPROP unknown %s at %0t ps", name, $time);
      reported[name] = 1'b1;
    end
  endtask

  // control outputs on every core and bus edge
  always @(posedge clk_core or posedge hclk)
    if (checking) begin
      samples++;
      `WATCH(hreadyout)
      `WATCH(hresp)
      `WATCH(irq)
      `WATCH_BAND(u_band0)
      `WATCH_BAND(u_band1)
      `WATCH_BAND(u_band2)
      `WATCH_BAND(u_band3)
    end

  // resets released at unrelated phases of the running clocks
  initial begin
    #401.3 rst_smp_n = 1'b1;
    #37.9 rst_core_n = 1'b1;
    #53.1 hresetn = 1'b1;
    #1500 checking = 1'b1;
    #20000 checking = 1'b0;
    $display("XPROP samples %0d unknown %0d signals %0d", samples, unknown, reported.size());
    $finish;
  end
endmodule
