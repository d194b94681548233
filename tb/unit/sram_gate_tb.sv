// ----------------------------------------------------------------
// sram_gate_tb.sv
// Unit testbench of the SRAM wrapper clock gate
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sram_gate_tb;

  localparam int WORDS = 24;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         chip_enable = 1'b0;
  logic         write_enable = 1'b0;
  logic [7:0]   address = '0;
  logic [63:0]  write_data = '0;
  logic [63:0]  read_data;
  logic         clock_enable;

  // +late opens the gate one cycle after each access
  logic late;
  logic chip_enable_q = 1'b0;

  initial late = $test$plusargs("late");

  always @(posedge clk) chip_enable_q <= chip_enable;

  assign clock_enable = late ? chip_enable_q : chip_enable;

  sram_1p_256x64 u_dut (
    .clk          (clk),
    .scan_en      (1'b0),
    .clock_enable (clock_enable),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // ----------------------------------------------------------------
  // Edge count
  // ----------------------------------------------------------------

  int macro_edges;
  int open_cycles;

  always @(posedge u_dut.gated_clk) macro_edges++;
  always @(posedge clk) if (clock_enable === 1'b1) open_cycles++;

  // ----------------------------------------------------------------
  // Stimulus and checks
  // ----------------------------------------------------------------

  int errors;

  function automatic logic [7:0] word_address(input int index);
    return 8'(7 * index + 3);
  endfunction

  function automatic logic [63:0] word_data(input int index);
    return {32'(index) ^ 32'h5a5a_0f0f, 32'(index * 977 + 11)};
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      chip_enable  = 1'b0;
      write_enable = 1'b0;
    end
  endtask

  initial begin
    $display("sram_gate: gate enable %s", late ? "one cycle late" : "on the access's cycle");

    // Writes, some back to back and some apart
    for (int index = 0; index < WORDS; index++) begin
      @(negedge clk);
      chip_enable  = 1'b1;
      write_enable = 1'b1;
      address      = word_address(index);
      write_data   = word_data(index);
      if (index % 3 == 2) idle(2);
    end
    idle(3);

    // Reads, each word checked in the cycle after its read
    for (int index = WORDS - 1; index >= 0; index--) begin
      @(negedge clk);
      chip_enable  = 1'b1;
      write_enable = 1'b0;
      address      = word_address(index);
      @(negedge clk);
      chip_enable  = 1'b0;
      if (read_data !== word_data(index)) begin
        errors++;
        $display("ERROR read of address %0d gave %h, expected %h", word_address(index), read_data,
                 word_data(index));
      end
      if (index % 4 == 1) idle(3);
    end
    idle(2);

    if (macro_edges != open_cycles) begin
      errors++;
      $display("ERROR %0d macro clock edges in %0d cycles with the gate enabled", macro_edges, open_cycles);
    end

    $display("sram_gate: %0d macro clock edges, %0d errors", macro_edges, errors);
    if (errors != 0) begin
      $display("UNIT FAIL sram_gate");
      $error("%0d errors", errors);
    end else begin
      $display("UNIT PASS sram_gate");
    end
    $finish;
  end

endmodule
