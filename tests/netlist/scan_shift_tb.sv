// ----------------------------------------------------------------
// scan_shift_tb.sv
// Scan shift flush of the final netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real PERIOD_NS   = 10.0;
  localparam int  RANDOM_BITS = 128;
  localparam int  REPORTED    = 4;

  // ----------------------------------------------------------------
  // Design in shift mode
  // ----------------------------------------------------------------

  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         anc_tready;
  wire         prop_tvalid;
  wire  [63:0] prop_tdata;
  wire         prop_tlast;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;

  always #(PERIOD_NS / 2) tester_clock = ~tester_clock;

  // Both clocks come from the tester, and test_mode passes the resets
  // straight from their pins, held inactive here.
  zouk_rpn dut (
    .clk         (tester_clock),
    .rst_n       (1'b1),
    .pclk        (tester_clock),
    .presetn     (1'b1),
    .anc_tvalid  (1'b0),
    .anc_tready  (anc_tready),
    .anc_tdata   (128'd0),
    .anc_tkeep   (16'd0),
    .anc_tlast   (1'b0),
    .anc_tuser   (4'd0),
    .prop_tvalid (prop_tvalid),
    .prop_tready (1'b0),
    .prop_tdata  (prop_tdata),
    .prop_tlast  (prop_tlast),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Expected chains
  // ----------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int window;
  int cycles;
  int first_one [CHAINS];

  bit   stimulus [CHAINS][];
  logic observed [CHAINS][];

  // Walking one, alternating bits, random bits, then zeros to flush.
  // Each chain gets its own phase, so chains swapped at the ports show.
  task automatic build_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stimulus[chain] = new[cycles];
      observed[chain] = new[cycles];
      first_one[chain] = 1 + 3 * chain;
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < window)
          stimulus[chain][cycle] = (cycle == first_one[chain]);
        else if (cycle < 2 * window)
          stimulus[chain][cycle] = (cycle + chain) % 2;
        else if (cycle < 2 * window + RANDOM_BITS) begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          stimulus[chain][cycle] = lfsr[0];
        end else
          stimulus[chain][cycle] = 1'b0;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------

  // A sample taken before edge c shows the bit that entered length
  // edges earlier, once per flop of the chain.
  task automatic compare(input int chain, output int errors);
    int lag;
    logic expected;
    errors = 0;
    // The first change between known samples is the walking one, in
    // either polarity.
    lag = -1;
    for (int cycle = 1; cycle < cycles && lag < 0; cycle++)
      if (!$isunknown({observed[chain][cycle], observed[chain][cycle - 1]}) &&
          observed[chain][cycle] != observed[chain][cycle - 1])
        lag = cycle - first_one[chain];

    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      expected = stimulus[chain][cycle - length[chain]] ^ invert[chain];
      if (observed[chain][cycle] !== expected) begin
        if (errors < REPORTED)
          $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                   observed[chain][cycle], expected);
        errors++;
      end
    end

    if (errors == 0)
      $display("chain %0d: %0d flops, %s, walking one after %0d cycles: pass", chain, length[chain],
               invert[chain] ? "inverted" : "true", lag);
    else
      $error("chain %0d: %0d of %0d samples wrong, walking one %s, expected after %0d cycles %s",
             chain, errors, cycles - length[chain],
             lag < 0 ? "never seen" : $sformatf("after %0d cycles", lag), length[chain],
             invert[chain] ? "inverted" : "true");
  endtask

  initial begin
    int count;
    int errors;
    int failed;

    if (!$value$plusargs("chains=%d", count) || count != CHAINS)
      $fatal(1, "scan shift: +chains=%0d expected", CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan shift: no expected length or polarity for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    window = longest + 16;
    cycles = 3 * window + RANDOM_BITS;
    build_patterns();
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compare(chain, errors);
      failed += errors != 0;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
