# ----------------------------------------------------------------
# 8_global_route.tcl
# Global routing, antennas and repair on its wires
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 7_shift_hold
set_propagated_clock [all_clocks]
derate_macros

# ----------------------------------------------------------------
# Route
# ----------------------------------------------------------------
# Signals use M2 to M7; M1 holds the cell pins and rails, and M8 and M9
# carry the grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment M2 $route_adjustment_m2
global_route -verbose -congestion_report_file $pnr_dir/8_global_route.congestion.rpt

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin

# ----------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------
estimate_parasitics -global_routing
report_corners 8_global_route.before
repair_timing -setup -setup_margin $setup_margin_global
repair_timing -hold -hold_margin $hold_margin_global

# Hold buffers at the SRAM inputs can drive several large pins past the
# slew limit, so design repair runs after them.
repair_design
detailed_placement
check_placement -verbose
connect_supplies
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_corners 8_global_route
save_stage 8_global_route
