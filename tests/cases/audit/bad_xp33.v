// ----------------------------------------------------------------
// bad_xp33.v
// An xp33 drive, which is withdrawn
// ----------------------------------------------------------------

// expect: withdrawn instances
module audit_case (input a, input b, output y);
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(y));
endmodule
