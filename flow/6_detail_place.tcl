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

# The revision's tie cells keep their names and nets, so that a metal-only
# change can set another revision by moving a bit's loads to another tie.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != $revision_tie_count} {
  error "found [llength $revision_ties] revision tie cells, $revision_tie_count expected"
}

repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]

# ----------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

set kept 0
foreach inst [$block getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    incr kept
  }
}
if {$kept != $revision_tie_count} {
  error "tie repair left $kept of the $revision_tie_count revision tie cells"
}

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
