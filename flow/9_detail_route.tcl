# ----------------------------------------------------------------
# 9_detail_route.tcl
# Detailed routing, antenna check and violation count
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 8_global_route
set_propagated_clock [all_clocks]
derate_macros

set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $pnr_dir/9_detail_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------
for {set round 0} {$round < $antenna_iterations} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
}

# ----------------------------------------------------------------
# Violations
# ----------------------------------------------------------------
# A layout with violations is kept beside the stage for diagnosis, and
# the stage fails so that make does not take it as routed.
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline {violation type:} [read [set handle [open $drc_report]]]]]
  close $handle
}
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $pnr_dir/9_detail_route.failed.odb
  write_def $pnr_dir/9_detail_route.failed.def
  error "detailed route left $violations violations, listed in $drc_report"
}

save_stage 9_detail_route
