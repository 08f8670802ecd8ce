module tiny(clk, rst_n, a, b, c, scan_en, scan_in, scan_out, y);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input scan_en;
  input scan_in;
  output scan_out;
  output y;
  wire _1_;
  wire _2_;
  wire _3_;
  wire r0;
  wire r1;
  wire r2;
  sg13g2_nand2_1 _4_ (.A(a), .B(b), .Y(_1_));
  sg13g2_inv_1 _5_ (.A(_1_), .Y(_2_));
  sg13g2_xnor2_1 _6_ (.A(r0), .B(c), .Y(_3_));
  sg13g2_dfrbpq_1 \r0$_DFF_PP0_  (.Q(r0), .CLK(clk), .RESET_B(rst_n), .D(_2_));
  sg13g2_dfrbpq_1 \r1$_DFF_PP0_  (.Q(r1), .CLK(clk), .RESET_B(rst_n), .D(_3_));
  sg13g2_dfrbpq_1 \r2$_DFF_PP0_  (.Q(r2), .CLK(clk), .RESET_B(rst_n), .D(_1_));
  sg13g2_and2_1 _7_ (.A(r1), .B(r2), .X(y));
  sg13g2_buf_1 _8_ (.A(scan_in), .X(scan_out));
endmodule
