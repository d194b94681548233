// ----------------------------------------------------------------
// fakeram7_64x256.v
// Behavioural model of the 64x256 single-port SRAM
// ----------------------------------------------------------------

module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // Plain writes and registered reads
  // A write cycle and a cycle without enable both leave unknown read data.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;

    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {256{1'bx}};
  end

endmodule
