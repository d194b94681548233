// ----------------------------------------------------------------
// bad_complex.v
// A 333 OR-AND-invert gate, which is withdrawn
// ----------------------------------------------------------------

// expect: withdrawn instances
module audit_case (input a, input b, input c, output y);
  OAI333xp33_ASAP7_75t_R \u_core.u_gate  (.A1(a), .A2(b), .A3(c), .B1(a), .B2(b), .B3(c), .C1(a), .C2(b), .C3(c), .Y(y));
endmodule
