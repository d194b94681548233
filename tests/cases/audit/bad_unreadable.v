// ----------------------------------------------------------------
// bad_unreadable.v
// A netlist cut off inside an instance
// ----------------------------------------------------------------

// expect: cannot read the statement
module audit_case (input a, input b, output y);
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b)
