module bb_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  logic [3:0] high;
  logic [3:0] low;

  // one pair per bit, the unused cell left open so that a metal change can
  // move the bit to it
  sg13g2_tiehi u_tiehi_0 (.L_HI(high[0]));
  sg13g2_tielo u_tielo_0 (.L_LO(low[0]));
  sg13g2_tiehi u_tiehi_1 (.L_HI(high[1]));
  sg13g2_tielo u_tielo_1 (.L_LO(low[1]));
  sg13g2_tiehi u_tiehi_2 (.L_HI(high[2]));
  sg13g2_tielo u_tielo_2 (.L_LO(low[2]));
  sg13g2_tiehi u_tiehi_3 (.L_HI(high[3]));
  sg13g2_tielo u_tielo_3 (.L_LO(low[3]));

  for (genvar i = 0; i < 4; i++) begin : g_bit
    assign revision[i] = VALUE[i] ? high[i] : low[i];
  end

endmodule
