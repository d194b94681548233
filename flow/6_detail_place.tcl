# ----------------------------------------------------------------
# 6_detail_place.tcl
# Design repair, detailed placement and placement checks
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 5_scan_stitch
source $pnr_dir/plan.tcl
derate_macros

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
# The constraints' fanout bound also gives scan_en a first buffer tree.
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]

# ----------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
source $flow_dir/checks.tcl
check_macros
check_supplies
check_constraints $pnr_dir/6_detail_place.unconstrained.rpt

estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end > $pnr_dir/6_detail_place.setup.rpt
report_checks -path_delay min -corner fast -format end > $pnr_dir/6_detail_place.hold.rpt
report_tns -max
report_wns -max
report_design_area

save_stage 6_detail_place
write_verilog $pnr_dir/6_detail_place.v
