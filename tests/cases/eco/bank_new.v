module bank(clk, rst_n, start, done, cut, d, scan_en, scan_in, scan_out, q);
  input clk;
  input rst_n;
  input start;
  input done;
  input cut;
  input [7:0] d;
  input scan_en;
  input scan_in;
  output scan_out;
  output [7:0] q;

  wire _0_;
  wire _1_;
  wire [7:0] _2_;
  wire [7:0] r;
  sg13g2_nand2_1 _3_ (.A(start), .B(done), .Y(_0_));
  sg13g2_nor2_1 _4_ (.A(_0_), .B(cut), .Y(_1_));
  sg13g2_mux2_1 _5_ (.A0(r[0]), .A1(d[0]), .S(_1_), .X(_2_[0]));
  sg13g2_mux2_1 _6_ (.A0(r[1]), .A1(d[1]), .S(_1_), .X(_2_[1]));
  sg13g2_mux2_1 _7_ (.A0(r[2]), .A1(d[2]), .S(_1_), .X(_2_[2]));
  sg13g2_mux2_1 _8_ (.A0(r[3]), .A1(d[3]), .S(_1_), .X(_2_[3]));
  sg13g2_mux2_1 _9_ (.A0(r[4]), .A1(d[4]), .S(_1_), .X(_2_[4]));
  sg13g2_mux2_1 _10_ (.A0(r[5]), .A1(d[5]), .S(_1_), .X(_2_[5]));
  sg13g2_mux2_1 _11_ (.A0(r[6]), .A1(d[6]), .S(_1_), .X(_2_[6]));
  sg13g2_mux2_1 _12_ (.A0(r[7]), .A1(d[7]), .S(_1_), .X(_2_[7]));
  sg13g2_dfrbpq_1 \r[0]$_DFFE_PP0P_  (.Q(r[0]), .CLK(clk), .RESET_B(rst_n), .D(_2_[0]));
  sg13g2_dfrbpq_1 \r[1]$_DFFE_PP0P_  (.Q(r[1]), .CLK(clk), .RESET_B(rst_n), .D(_2_[1]));
  sg13g2_dfrbpq_1 \r[2]$_DFFE_PP0P_  (.Q(r[2]), .CLK(clk), .RESET_B(rst_n), .D(_2_[2]));
  sg13g2_dfrbpq_1 \r[3]$_DFFE_PP0P_  (.Q(r[3]), .CLK(clk), .RESET_B(rst_n), .D(_2_[3]));
  sg13g2_dfrbpq_1 \r[4]$_DFFE_PP0P_  (.Q(r[4]), .CLK(clk), .RESET_B(rst_n), .D(_2_[4]));
  sg13g2_dfrbpq_1 \r[5]$_DFFE_PP0P_  (.Q(r[5]), .CLK(clk), .RESET_B(rst_n), .D(_2_[5]));
  sg13g2_dfrbpq_1 \r[6]$_DFFE_PP0P_  (.Q(r[6]), .CLK(clk), .RESET_B(rst_n), .D(_2_[6]));
  sg13g2_dfrbpq_1 \r[7]$_DFFE_PP0P_  (.Q(r[7]), .CLK(clk), .RESET_B(rst_n), .D(_2_[7]));
  assign q = r;
  sg13g2_buf_1 _20_ (.A(scan_in), .X(scan_out));
endmodule
