// ----------------------------------------------------------------
// bad_adder.v
// A full adder inside a kept submodule
// ----------------------------------------------------------------

// expect: withdrawn instances
module adder_part (input a, input b, input c, output s, output co);
  FAx1_ASAP7_75t_R u_full (.A(a), .B(b), .CI(c), .SN(s), .CON(co));
endmodule

module audit_case (input a, input b, input c, output s, output co);
  adder_part u_part (.a(a), .b(b), .c(c), .s(s), .co(co));
endmodule
