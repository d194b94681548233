// ----------------------------------------------------------------
// bad_slvt_share.v
// SLVT on two of three cells, over the cap
// ----------------------------------------------------------------

// expect: SLVT share
module audit_case (input a, input b, output y);
  wire n1, n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL    u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R     u_inv2 (.A(n2), .Y(y));
endmodule
