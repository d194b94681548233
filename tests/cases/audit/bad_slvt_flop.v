// ----------------------------------------------------------------
// bad_slvt_flop.v
// An SLVT flip-flop, which is withdrawn
// ----------------------------------------------------------------

// expect: SLVT sequential instances
module audit_case (input clk, input d, output q);
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(d), .QN(q));
endmodule
