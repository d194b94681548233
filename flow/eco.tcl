# ----------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics of a routed stage
# ----------------------------------------------------------------

# Sourced by the ECO stages with eco_from, eco_stage, eco_sdc and
# eco_checks set. Repair runs on the extracted wires. Only new and
# resized cells may move, and only the nets that changed are routed
# again, so that the rest of the routing stays as it is.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage $eco_from $eco_sdc
set_propagated_clock [all_clocks]
derate_macros
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
  write_spef $::pnr_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::pnr_dir/$name.spef
  }
}

# Pins, masters and locations of every net, to find what repair touched
proc net_state {} {
  set state [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

extract_and_read $eco_stage.before
report_corners $eco_stage.before

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
set before [net_state]
set old_cells [$block getInsts]
set locked {}
global_route -start_incremental
foreach check $eco_checks {
  switch $check {
    setup {
      repair_timing -setup -setup_margin $setup_margin_routed -skip_cell_moves
    }
    hold {
      repair_timing -hold -hold_margin $hold_margin_routed
    }
    design {
      repair_design
    }
  }
}

# New cells are legalized around the old ones, which stay where they are.
foreach inst $old_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

set after [net_state]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set added [expr {[llength [$block getInsts]] - [llength $old_cells]}]
puts "eco $eco_stage: $added cells added, [llength $changed] nets changed"

# ----------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $changed] > 0} {
  set drc_report $pnr_dir/$eco_stage.drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
  set violations 0
  if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline {violation type:} [read [set handle [open $drc_report]]]]]
    close $handle
  }
  puts "eco $eco_stage detailed route: $violations violations"
  if {$violations > 0} {
    write_db $pnr_dir/$eco_stage.failed.odb
    error "the ECO route left $violations violations, listed in $drc_report"
  }
  if {[check_antennas] > 0} {
    error "the ECO route left antenna violations"
  }
}

extract_and_read $eco_stage
report_clock_skew
report_corners $eco_stage
save_stage $eco_stage
