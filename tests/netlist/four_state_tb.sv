// ----------------------------------------------------------------
// four_state_tb.sv
// Known control outputs of the netlist after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS  = 1.176;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int  RESET_PCLK     = 8;
  localparam int  IDLE_CLK       = 300;
  localparam int  REPORTED       = 8;

  localparam logic [31:0] ID_VALUE = 32'h5a52_0126;

  // ----------------------------------------------------------------
  // Design in functional mode
  // ----------------------------------------------------------------

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;

  wire          anc_tready;
  wire          prop_tvalid;
  wire  [63:0]  prop_tdata;
  wire          prop_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  wire  [7:0]   scan_out;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  zouk_rpn dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .anc_tvalid  (1'b0),
    .anc_tready  (anc_tready),
    .anc_tdata   (128'd0),
    .anc_tkeep   (16'd0),
    .anc_tlast   (1'b0),
    .anc_tuser   (4'd0),
    .prop_tvalid (prop_tvalid),
    .prop_tready (1'b1),
    .prop_tdata  (prop_tdata),
    .prop_tlast  (prop_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------
  // Output watch
  // ----------------------------------------------------------------

  bit checking = 1'b0;
  int unknowns = 0;
  int errors = 0;
  int samples = 0;

  task automatic watch(input string name, input logic [7:0] value, input int width);
    string bits;
    bits = $sformatf("%b", value);
    if ($isunknown(value)) begin
      if (unknowns < REPORTED)
        $display("%0.3f ns: %s is %s", $realtime, name, bits.substr(8 - width, 7));
      unknowns++;
    end
  endtask

  // scan_out is left out: in functional mode it shows the last flip-flop of
  // each chain, which may hold a data word such as an SRAM read, so it is no
  // control output and may stay unknown until that data is written.
  always @(negedge clk)
    if (checking) begin
      samples++;
      watch("anc_tready", anc_tready, 1);
      watch("prop_tvalid", prop_tvalid, 1);
      watch("prop_tlast", prop_tlast, 1);
      watch("irq", irq, 1);
    end

  always @(negedge pclk)
    if (checking) begin
      watch("apb_pready", apb_pready, 1);
      watch("apb_pslverr", apb_pslverr, 1);
    end

  // ----------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 64)
        $fatal(1, "APB %s of 0x%03h hangs, apb_pready %b", write ? "write" : "read", address, apb_pready);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error);
    logic [31:0] data;
    logic slverr;
    apb_access(1'b0, address, '0, data, slverr);
    $display("read  0x%03h: 0x%08h, pslverr %b", address, data, slverr);
    if (data !== expected || slverr !== expected_error) begin
      $error("read of 0x%03h gave 0x%08h with pslverr %b, expected 0x%08h with %b",
             address, data, slverr, expected, expected_error);
      errors++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic expected_error = 1'b0);
    logic [31:0] unused;
    logic slverr;
    apb_access(1'b1, address, data, unused, slverr);
    $display("write 0x%03h: 0x%08h, pslverr %b", address, data, slverr);
    if (slverr !== expected_error) begin
      $error("write of 0x%03h ended with pslverr %b, expected %b", address, slverr, expected_error);
      errors++;
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  // Both resets are held for their minimum, 8 pclk cycles, which is
  // also well over 8 clk cycles.
  initial begin
    repeat (RESET_PCLK) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("%0.3f ns: resets released", $realtime);

    repeat (IDLE_CLK) @(posedge clk);
    $display("%0.3f ns: after idle, anc_tready %b, prop_tvalid %b, irq %b, scan_out %b",
             $realtime, anc_tready, prop_tvalid, irq, scan_out);

    expect_read(12'h000, ID_VALUE, 1'b0);
    write(12'h000, 32'h0000_0000, 1'b1);
    expect_read(12'h000, ID_VALUE, 1'b0);
    write(12'h010, 32'h0000_001f);
    expect_read(12'h010, 32'h0000_001f, 1'b0);
    write(12'h014, 32'h01e0_0280);
    expect_read(12'h014, 32'h01e0_0280, 1'b0);
    expect_read(12'h00c, 32'h0000_0000, 1'b0);
    expect_read(12'h0f0, 32'h0000_0000, 1'b1);
    write(12'h010, 32'h0000_0000);

    repeat (50) @(posedge clk);
    $display("%0d clk samples, %0d unknown", samples, unknowns);
    if (unknowns != 0)
      $error("%0d samples of control outputs were X or Z after reset", unknowns);
    if (unknowns == 0 && errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d unknown samples, %0d access errors", unknowns, errors);
    $finish;
  end

endmodule
