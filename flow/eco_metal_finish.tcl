# ----------------------------------------------------------------
# eco_metal_finish.tcl
# Finished database, checks and legs of a metal-only change
# ----------------------------------------------------------------

# The database is built from the spliced DEF, and takes the final
# stage's name, so that the hand-off rules serve it as they serve the
# release.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_def $pnr_dir/eco_metal_spliced.def
read_sdc $::env(SDC_FILE)
set_parasitics
timer_settings
set_propagated_clock [all_clocks]
derate_macros

set block [ord::get_db_block]
source $::env(ECO_EDIT)

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
source $flow_dir/checks.tcl
source $pnr_dir/plan.tcl
check_placement -verbose
check_macros
check_supplies

foreach name $metal_rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco: changed net $name is missing or special in the spliced DEF"
  }
}

# Markers between supply rails and the notch are left to the DRC deck,
# as in the release's finish stage.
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
puts "routing check: $violations violations, $supply_markers supply markers"
if {$violations > 0} {
  error "the spliced layout has $violations routing violations, listed in $drc_report"
}
if {[check_antennas] > 0} {
  error "the changed nets break the antenna rules"
}

# ----------------------------------------------------------------
# Legs of the spares
# ----------------------------------------------------------------
# Each leg runs from a pin of a spare in use to the pins that its net
# joins, given as the distance between pin centres and the net's wire.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set legs [open $pnr_dir/eco_metal_legs.tsv w]
puts $legs "spare\tpin\tnet\tother\tdistance_um\tnet_wire_um"
foreach name $metal_spares {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      lassign [pin_centre $other] ox oy
      puts $legs [format "%s\t%s\t%s\t%s/%s\t%.3f\t%.3f" $name [[$iterm getMTerm] getName] [$net getName] \
        [[$other getInst] getName] [[$other getMTerm] getName] \
        [ord::dbu_to_microns [expr {abs($x - $ox) + abs($y - $oy)}]] $length]
    }
  }
}
close $legs

# ----------------------------------------------------------------
# Database, netlist and abstract
# ----------------------------------------------------------------
save_stage 10_finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $pnr_dir/$design_top.v
write_abstract_lef -bloat_occupied_layers $pnr_dir/$design_top.box.lef

# ----------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $pnr_dir/$design_top.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/$design_top.spef
}
report_clock_skew
report_corners 10_finish
