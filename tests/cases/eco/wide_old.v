module wide (clk, rst_n, a, d, y);
 input clk;
 input rst_n;
 input a;
 input [39:0] d;
 output y;

 wire [39:0] r;
 wire q;
 sg13g2_dfrbpq_1 \r[0]$_DFF_PP0_  (.Q(r[0]), .CLK(clk), .RESET_B(rst_n), .D(d[0]));
 sg13g2_dfrbpq_1 \r[1]$_DFF_PP0_  (.Q(r[1]), .CLK(clk), .RESET_B(rst_n), .D(d[1]));
 sg13g2_dfrbpq_1 \r[2]$_DFF_PP0_  (.Q(r[2]), .CLK(clk), .RESET_B(rst_n), .D(d[2]));
 sg13g2_dfrbpq_1 \r[3]$_DFF_PP0_  (.Q(r[3]), .CLK(clk), .RESET_B(rst_n), .D(d[3]));
 sg13g2_dfrbpq_1 \r[4]$_DFF_PP0_  (.Q(r[4]), .CLK(clk), .RESET_B(rst_n), .D(d[4]));
 sg13g2_dfrbpq_1 \r[5]$_DFF_PP0_  (.Q(r[5]), .CLK(clk), .RESET_B(rst_n), .D(d[5]));
 sg13g2_dfrbpq_1 \r[6]$_DFF_PP0_  (.Q(r[6]), .CLK(clk), .RESET_B(rst_n), .D(d[6]));
 sg13g2_dfrbpq_1 \r[7]$_DFF_PP0_  (.Q(r[7]), .CLK(clk), .RESET_B(rst_n), .D(d[7]));
 sg13g2_dfrbpq_1 \r[8]$_DFF_PP0_  (.Q(r[8]), .CLK(clk), .RESET_B(rst_n), .D(d[8]));
 sg13g2_dfrbpq_1 \r[9]$_DFF_PP0_  (.Q(r[9]), .CLK(clk), .RESET_B(rst_n), .D(d[9]));
 sg13g2_dfrbpq_1 \r[10]$_DFF_PP0_  (.Q(r[10]), .CLK(clk), .RESET_B(rst_n), .D(d[10]));
 sg13g2_dfrbpq_1 \r[11]$_DFF_PP0_  (.Q(r[11]), .CLK(clk), .RESET_B(rst_n), .D(d[11]));
 sg13g2_dfrbpq_1 \r[12]$_DFF_PP0_  (.Q(r[12]), .CLK(clk), .RESET_B(rst_n), .D(d[12]));
 sg13g2_dfrbpq_1 \r[13]$_DFF_PP0_  (.Q(r[13]), .CLK(clk), .RESET_B(rst_n), .D(d[13]));
 sg13g2_dfrbpq_1 \r[14]$_DFF_PP0_  (.Q(r[14]), .CLK(clk), .RESET_B(rst_n), .D(d[14]));
 sg13g2_dfrbpq_1 \r[15]$_DFF_PP0_  (.Q(r[15]), .CLK(clk), .RESET_B(rst_n), .D(d[15]));
 sg13g2_dfrbpq_1 \r[16]$_DFF_PP0_  (.Q(r[16]), .CLK(clk), .RESET_B(rst_n), .D(d[16]));
 sg13g2_dfrbpq_1 \r[17]$_DFF_PP0_  (.Q(r[17]), .CLK(clk), .RESET_B(rst_n), .D(d[17]));
 sg13g2_dfrbpq_1 \r[18]$_DFF_PP0_  (.Q(r[18]), .CLK(clk), .RESET_B(rst_n), .D(d[18]));
 sg13g2_dfrbpq_1 \r[19]$_DFF_PP0_  (.Q(r[19]), .CLK(clk), .RESET_B(rst_n), .D(d[19]));
 sg13g2_dfrbpq_1 \r[20]$_DFF_PP0_  (.Q(r[20]), .CLK(clk), .RESET_B(rst_n), .D(d[20]));
 sg13g2_dfrbpq_1 \r[21]$_DFF_PP0_  (.Q(r[21]), .CLK(clk), .RESET_B(rst_n), .D(d[21]));
 sg13g2_dfrbpq_1 \r[22]$_DFF_PP0_  (.Q(r[22]), .CLK(clk), .RESET_B(rst_n), .D(d[22]));
 sg13g2_dfrbpq_1 \r[23]$_DFF_PP0_  (.Q(r[23]), .CLK(clk), .RESET_B(rst_n), .D(d[23]));
 sg13g2_dfrbpq_1 \r[24]$_DFF_PP0_  (.Q(r[24]), .CLK(clk), .RESET_B(rst_n), .D(d[24]));
 sg13g2_dfrbpq_1 \r[25]$_DFF_PP0_  (.Q(r[25]), .CLK(clk), .RESET_B(rst_n), .D(d[25]));
 sg13g2_dfrbpq_1 \r[26]$_DFF_PP0_  (.Q(r[26]), .CLK(clk), .RESET_B(rst_n), .D(d[26]));
 sg13g2_dfrbpq_1 \r[27]$_DFF_PP0_  (.Q(r[27]), .CLK(clk), .RESET_B(rst_n), .D(d[27]));
 sg13g2_dfrbpq_1 \r[28]$_DFF_PP0_  (.Q(r[28]), .CLK(clk), .RESET_B(rst_n), .D(d[28]));
 sg13g2_dfrbpq_1 \r[29]$_DFF_PP0_  (.Q(r[29]), .CLK(clk), .RESET_B(rst_n), .D(d[29]));
 sg13g2_dfrbpq_1 \r[30]$_DFF_PP0_  (.Q(r[30]), .CLK(clk), .RESET_B(rst_n), .D(d[30]));
 sg13g2_dfrbpq_1 \r[31]$_DFF_PP0_  (.Q(r[31]), .CLK(clk), .RESET_B(rst_n), .D(d[31]));
 sg13g2_dfrbpq_1 \r[32]$_DFF_PP0_  (.Q(r[32]), .CLK(clk), .RESET_B(rst_n), .D(d[32]));
 sg13g2_dfrbpq_1 \r[33]$_DFF_PP0_  (.Q(r[33]), .CLK(clk), .RESET_B(rst_n), .D(d[33]));
 sg13g2_dfrbpq_1 \r[34]$_DFF_PP0_  (.Q(r[34]), .CLK(clk), .RESET_B(rst_n), .D(d[34]));
 sg13g2_dfrbpq_1 \r[35]$_DFF_PP0_  (.Q(r[35]), .CLK(clk), .RESET_B(rst_n), .D(d[35]));
 sg13g2_dfrbpq_1 \r[36]$_DFF_PP0_  (.Q(r[36]), .CLK(clk), .RESET_B(rst_n), .D(d[36]));
 sg13g2_dfrbpq_1 \r[37]$_DFF_PP0_  (.Q(r[37]), .CLK(clk), .RESET_B(rst_n), .D(d[37]));
 sg13g2_dfrbpq_1 \r[38]$_DFF_PP0_  (.Q(r[38]), .CLK(clk), .RESET_B(rst_n), .D(d[38]));
 sg13g2_dfrbpq_1 \r[39]$_DFF_PP0_  (.Q(r[39]), .CLK(clk), .RESET_B(rst_n), .D(d[39]));
 sg13g2_dfrbpq_1 \q$_DFF_PP0_  (.Q(q), .CLK(clk), .RESET_B(rst_n), .D(a));
 assign y = q;
endmodule
