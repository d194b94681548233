# ----------------------------------------------------------------
# 7_repair.tcl
# Setup, hold and design repair with the tree
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 7_restitch
set_propagated_clock [all_clocks]
derate_macros
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_corners 7_repair.before
repair_timing -setup -setup_margin $setup_margin_place
repair_timing -hold -hold_margin $hold_margin_place

# Hold buffers at the SRAM inputs can drive several large pins past the
# slew limit, so design repair runs after them.
repair_design
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_skew
report_corners 7_repair
save_stage 7_repair
