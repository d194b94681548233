// ----------------------------------------------------------------
// clean.v
// Approved cells only, SLVT under the cap
// ----------------------------------------------------------------

module audit_case (input clk, input a, input b, output y);
  wire n1, n1_b, n2, q;
  NAND2xp5_ASAP7_75t_R  u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL    u_inv  (.A(n1), .Y(n2));
  AO21x1_ASAP7_75t_L    u_ao   (.A1(n2), .A2(a), .B(b), .Y(n1_b));
  DFFHQNx1_ASAP7_75t_L  u_flop (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_L   u_tap  ();
  assign y = q;
endmodule
