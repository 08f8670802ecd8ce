module tiny (clk, rst_n, a, b, c, scan_en, scan_in, scan_out, y);
 input clk;
 input rst_n;
 input a;
 input b;
 input c;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire clk_leaf;
 wire r0_q;
 wire r1_q;
 wire y_int;

 sg13g2_buf_4 clkbuf_leaf (.A(clk), .X(clk_leaf));
 sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
 sg13g2_inv_1 g2 (.A(n1), .Y(n2));
 sg13g2_dlygate4sd3_1 hold1 (.A(n2), .X(n3));
 sg13g2_xor2_1 g3 (.A(r0_q), .B(c), .X(n4));
 sg13g2_sdfrbpq_1 \r0$_DFF_PP0_  (.Q(r0_q), .CLK(clk_leaf), .RESET_B(rst_n), .D(n3), .SCD(scan_in), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \r1$_DFF_PP0_  (.Q(r1_q), .CLK(clk_leaf), .RESET_B(rst_n), .D(n4), .SCD(r0_q), .SCE(scan_en));
 sg13g2_buf_2 g4 (.A(r1_q), .X(y_int));
 sg13g2_antennanp ANTENNA_1 (.A(c));
 assign y = y_int;
 assign scan_out = r1_q;
endmodule
