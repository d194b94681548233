// ----------------------------------------------------------------
// bad_majority.v
// A majority cell, which is withdrawn
// ----------------------------------------------------------------

// expect: withdrawn instances
module audit_case (input a, input b, input c, output y);
  MAJx2_ASAP7_75t_L u_major (.A(a), .B(b), .C(c), .Y(y));
endmodule
