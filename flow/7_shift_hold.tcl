# ----------------------------------------------------------------
# 7_shift_hold.tcl
# Hold repair under the scan shift constraints
# ----------------------------------------------------------------

# Scan shift times clk and pclk as one synchronous pair from the tester,
# so scan paths between them, and paths from the tester's inputs, have
# hold checks that the functional constraints leave out. This session
# reads the shift constraints alone and repairs hold at both corners.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 7_repair $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
derate_macros
estimate_parasitics -placement

report_corners 7_shift_hold.before
repair_timing -hold -hold_margin $hold_margin_place

# Hold buffers at the SRAM inputs can drive several large pins past the
# slew limit, so design repair runs after them.
repair_design
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_corners 7_shift_hold
save_stage 7_shift_hold
