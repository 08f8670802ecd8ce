module bank (clk, rst_n, start, done, cut, d, scan_en, scan_in, scan_out, q);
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

 wire load;
 wire load_buf;
 wire [7:0] r;
 wire [7:0] next;

 sg13g2_and2_1 g_load (.A(start), .B(done), .X(load));
 sg13g2_buf_2 g_load_buf (.A(load), .X(load_buf));
 sg13g2_mux2_1 g_mux0 (.A0(r[0]), .A1(d[0]), .S(load_buf), .X(next[0]));
 sg13g2_mux2_1 g_mux1 (.A0(r[1]), .A1(d[1]), .S(load_buf), .X(next[1]));
 sg13g2_mux2_1 g_mux2 (.A0(r[2]), .A1(d[2]), .S(load_buf), .X(next[2]));
 sg13g2_mux2_1 g_mux3 (.A0(r[3]), .A1(d[3]), .S(load_buf), .X(next[3]));
 sg13g2_mux2_1 g_mux4 (.A0(r[4]), .A1(d[4]), .S(load_buf), .X(next[4]));
 sg13g2_mux2_1 g_mux5 (.A0(r[5]), .A1(d[5]), .S(load_buf), .X(next[5]));
 sg13g2_mux2_1 g_mux6 (.A0(r[6]), .A1(d[6]), .S(load_buf), .X(next[6]));
 sg13g2_mux2_1 g_mux7 (.A0(r[7]), .A1(d[7]), .S(load_buf), .X(next[7]));
 sg13g2_sdfrbpq_1 \r[0]$_DFFE_PP0P_  (.Q(r[0]), .CLK(clk), .RESET_B(rst_n), .D(next[0]), .SCD(scan_in), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r[1]$_DFFE_PP0P_  (.Q(r[1]), .CLK(clk), .RESET_B(rst_n), .D(next[1]), .SCD(r[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r[2]$_DFFE_PP0P_  (.Q(r[2]), .CLK(clk), .RESET_B(rst_n), .D(next[2]), .SCD(r[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r[3]$_DFFE_PP0P_  (.Q(r[3]), .CLK(clk), .RESET_B(rst_n), .D(next[3]), .SCD(r[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r[4]$_DFFE_PP0P_  (.Q(r[4]), .CLK(clk), .RESET_B(rst_n), .D(next[4]), .SCD(r[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r[5]$_DFFE_PP0P_  (.Q(r[5]), .CLK(clk), .RESET_B(rst_n), .D(next[5]), .SCD(r[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r[6]$_DFFE_PP0P_  (.Q(r[6]), .CLK(clk), .RESET_B(rst_n), .D(next[6]), .SCD(r[5]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r[7]$_DFFE_PP0P_  (.Q(r[7]), .CLK(clk), .RESET_B(rst_n), .D(next[7]), .SCD(r[6]), .SCE(scan_en));
 assign q = r;
 assign scan_out = r[7];
endmodule
