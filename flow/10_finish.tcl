# ----------------------------------------------------------------
# 10_finish.tcl
# Fill, final checks, netlist, parasitics and abstract
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 9_eco_shift
set_propagated_clock [all_clocks]
derate_macros

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
filler_placement $fill_cells
connect_supplies
check_placement

# Every row must be covered by cells, taps and fill, since the DRC deck
# wants no gap.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
}
set filled [expr {100.0 * $cell_area / $row_area}]
puts [format "rows filled: %.3f%%" $filled]
if {$filled < 99.999} {
  error [format "rows are only %.3f%% filled" $filled]
}

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
source $flow_dir/checks.tcl
source $pnr_dir/plan.tcl
check_macros
check_supplies
check_spares $pnr_dir/spares_placed.tcl

# Markers between supply rails and the notch, which the router does not
# count either, are listed for the grid and left to the DRC deck.
set drc_report $pnr_dir/10_finish.drc.rpt
drt::check_drc -output_file $drc_report
set text [read [set handle [open $drc_report]]]
close $handle
set violations 0
set supply_markers 0
foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  if {[regexp {^((net:(VDD|VSS)|obstruction:)\s*)+$} $sources]} {
    incr supply_markers
  } else {
    incr violations
  }
}
puts "routing check after fill: $violations violations, $supply_markers supply markers"
if {$violations > 0} {
  error "the filled layout has $violations routing violations, listed in $drc_report"
}

# ----------------------------------------------------------------
# Database, netlist and abstract
# ----------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 10_finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $pnr_dir/$design_top.v
write_abstract_lef -bloat_occupied_layers $pnr_dir/$design_top.box.lef

# ----------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $pnr_dir/$design_top.spef
# Read once for each corner, or the fast corner's hold is timed off.
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/$design_top.spef
}
report_clock_skew
report_corners 10_finish
