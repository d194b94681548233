# ----------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of zouk_rpn
# ----------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

# The tester drives clk and pclk at 100 MHz from one source, so the two are
# timed as one synchronous pair.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Each reset_sync is bypassed, so the reset pins drive their domains directly.
set_case_analysis 1 [get_ports test_mode]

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
# Tester pins on clk, a fifth of the period
# ----------------------------------------------------------------

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

set tester_in  [get_ports {rst_n scan_en test_mode scan_in[*] anc_tvalid anc_tdata[*] anc_tkeep[*] anc_tlast anc_tuser[*] prop_tready}]
set tester_out [get_ports {scan_out[*] anc_tready prop_tvalid prop_tdata[*] prop_tlast irq}]

set_input_delay  {*}$clk_outside -max 2000 $tester_in
set_input_delay  {*}$clk_outside -min    0 $tester_in
set_output_delay {*}$clk_outside -max 2000 $tester_out
set_output_delay {*}$clk_outside -min    0 $tester_out

# ----------------------------------------------------------------
# Tester pins on pclk, a fifth of the period
# ----------------------------------------------------------------

set pclk_in  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set pclk_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$pclk_outside -max 2000 $pclk_in
set_input_delay  {*}$pclk_outside -min    0 $pclk_in
set_output_delay {*}$pclk_outside -max 2000 $pclk_out
set_output_delay {*}$pclk_outside -min    0 $pclk_out

# ----------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------

# D pins of each domain's scan flops
set clk_scan_data  [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" [all_registers -clock clk]] -filter "lib_pin_name == D"]
set pclk_scan_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" [all_registers -clock pclk]] -filter "lib_pin_name == D"]

# Every scan flop takes SI in shift, so its D pin captures nothing, and in function
# these paths are asynchronous crossings. Hold is not checked at D across the clocks,
# while setup stays timed and the SI pins and lock-up latches keep their checks.
set_false_path -hold -from [get_clocks pclk] -to $clk_scan_data
# The same holds from clk into the D pins of the pclk scan flops.
set_false_path -hold -from [get_clocks clk] -to $pclk_scan_data
