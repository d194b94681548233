// ----------------------------------------------------------------
// sram_duty.sv
// Duty of SRAM clock enables and accesses
// ----------------------------------------------------------------

module sram_1p_duty (
  input  logic  clk,
  input  logic  clock_enable,
  input  logic  chip_enable
);

  longint cycles;
  longint enabled;
  longint accessed;

  // Cycles, gate enables and accesses
  always @(posedge clk) begin
    cycles++;
    if (clock_enable === 1'b1) enabled++;
    if (chip_enable === 1'b1)  accessed++;
  end

  final $display("SRAM DUTY %m clk cycles %0d enable %0d access %0d", cycles, enabled, accessed);

endmodule

module sram_2p_duty (
  input  logic  clk,
  input  logic  read_clock_enable,
  input  logic  read_enable,
  input  logic  write_clock_enable,
  input  logic  write_enable
);

  longint cycles;
  longint read_enabled;
  longint read_accessed;
  longint write_enabled;
  longint write_accessed;

  always @(posedge clk) begin
    cycles++;
    if (read_clock_enable === 1'b1)  read_enabled++;
    if (read_enable === 1'b1)        read_accessed++;
    if (write_clock_enable === 1'b1) write_enabled++;
    if (write_enable === 1'b1)       write_accessed++;
  end

  final begin
    $display("SRAM DUTY %m rclk cycles %0d enable %0d access %0d", cycles, read_enabled, read_accessed);
    $display("SRAM DUTY %m wclk cycles %0d enable %0d access %0d", cycles, write_enabled, write_accessed);
  end

endmodule

// One monitor in every wrapper
bind sram_1p_256x64 sram_1p_duty u_duty (.*);
bind sram_1p_64x256 sram_1p_duty u_duty (.*);
bind sram_2p_128x64 sram_2p_duty u_duty (.*);
