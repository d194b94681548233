# ----------------------------------------------------------------
# func.sdc
# Functional mode constraints of zouk_rpn
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# The speed grade sets the clk period and the crossing bound, in ps, through
# the environment, so both grades read this one file.
set clk_period $::env(CLK_PERIOD_PS)
set crossing   $::env(CROSSING_PS)

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000       [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# Scan shift is off while the block runs.
set_case_analysis 0 [get_ports scan_en]
# The reset_sync bypass belongs to scan test and is off while the block runs.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------
# Drive, load and fanout
# ----------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_fanout 24 [current_design]

# ----------------------------------------------------------------
# Derates
# ----------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------
# Anchor stream, south edge, on clk
# ----------------------------------------------------------------

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

set anchor_in  [get_ports {anc_tvalid anc_tdata[*] anc_tkeep[*] anc_tlast anc_tuser[*]}]
set anchor_out [get_ports anc_tready]

set_input_delay  {*}$clk_outside -max 530 $anchor_in
set_input_delay  {*}$clk_outside -min   0 $anchor_in
set_output_delay {*}$clk_outside -max 530 $anchor_out
set_output_delay {*}$clk_outside -min   0 $anchor_out

# ----------------------------------------------------------------
# Proposal stream, notch edge, on clk
# ----------------------------------------------------------------

set proposal_in  [get_ports prop_tready]
set proposal_out [get_ports {prop_tvalid prop_tdata[*] prop_tlast}]

set_input_delay  {*}$clk_outside -max 470 $proposal_in
set_input_delay  {*}$clk_outside -min   0 $proposal_in
set_output_delay {*}$clk_outside -max 470 $proposal_out
set_output_delay {*}$clk_outside -min   0 $proposal_out

# ----------------------------------------------------------------
# Interrupt, west edge, on clk
# ----------------------------------------------------------------

set_output_delay {*}$clk_outside -max 590 [get_ports irq]
set_output_delay {*}$clk_outside -min   0 [get_ports irq]

# ----------------------------------------------------------------
# Test pins, on clk at half the period
# ----------------------------------------------------------------

set test_in  [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

set test_delay [expr {$clk_period / 2.0}]

set_input_delay  {*}$clk_outside -max $test_delay $test_in
set_input_delay  {*}$clk_outside -min 0           $test_in
set_output_delay {*}$clk_outside -max $test_delay $test_out
set_output_delay {*}$clk_outside -min 0           $test_out

# ----------------------------------------------------------------
# APB, west edge, on pclk
# ----------------------------------------------------------------

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 5000 $apb_in
set_input_delay  {*}$pclk_outside -min    0 $apb_in
set_output_delay {*}$pclk_outside -max 5000 $apb_out
set_output_delay {*}$pclk_outside -min    0 $apb_out

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------

# Zero input delays give the resets a launch clock, so the layout tools see the
# bound below as a constraint.
set_input_delay {*}$clk_outside  0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]

# rst_n and presetn are asynchronous. rst_n enters only the three-stage
# reset_sync of clk, and presetn that of pclk and the bridge's sync_cell on the
# clk side, so both are bounded at one clk period instead of timed.
set_max_delay $crossing -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizer absorbs the release edge, so no hold check applies.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------

# The APB request, its acknowledge and the clk domain's reset state reach the
# other clock through sync_cell, and the held request and response are sampled
# only after that synchronizer, so every path between the clocks is bounded at
# one clk period instead of timed.
set_max_delay $crossing -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same crossings from clk back to pclk.
set_max_delay $crossing -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
