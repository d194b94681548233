// ----------------------------------------------------------------
// fakeregfile_128x64.v
// Behavioural model of the 128x64 two-port register file
// ----------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [6:0]   waddr_in,
  input  wire [63:0]  wdata_in,
  input  wire [63:0]  wmask_in,
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [6:0]   raddr_in,
  output reg  [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // Read port
  // A read of the row written at the same edge returns unknown data, as does
  // an edge without a read, so that no design can rely on either.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
