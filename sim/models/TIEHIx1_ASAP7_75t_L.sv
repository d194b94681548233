// ----------------------------------------------------------------
// TIEHIx1_ASAP7_75t_L.sv
// Behavioural model of the library high tie cell
// ----------------------------------------------------------------

module TIEHIx1_ASAP7_75t_L (
  output logic  H
);

  assign H = 1'b1;

endmodule
