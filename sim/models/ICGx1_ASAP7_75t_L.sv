// ----------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv
// Behavioural model of the library clock gate
// ----------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  logic  CLK,
  input  logic  ENA,
  input  logic  SE,
  output logic  GCLK
);

  logic enable_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
