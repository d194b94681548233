# ----------------------------------------------------------------
# eco_edit.tcl
# Changed cones copied into the frozen routed database
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(ECO_BASE_DB)
read_sdc $::env(SDC_FILE)
set_parasitics
timer_settings
set_propagated_clock [all_clocks]
derate_macros
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_EDIT)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: cell $inst_name has no pin $pin"
  }
  return $iterm
}

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
# Fill comes out whole and goes back in the finish stage, where the gaps
# that no new cell takes get the same cells under the same names.
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_cells {
    if {[string match $pattern $master]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells taken out"

set old_cells [$block getInsts]
global_route -start_incremental

# ----------------------------------------------------------------
# Edit
# ----------------------------------------------------------------
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

foreach cell $eco_cells {
  lassign $cell name master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the library"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name could not be created"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach item $eco_disconnect {
  lassign $item inst_name pin
  [find_iterm $inst_name $pin] disconnect
}

foreach item $eco_connect {
  lassign $item inst_name pin net_name
  [find_iterm $inst_name $pin] connect [find_net $net_name]
}

# Cells that no longer reach a register, macro or port, and their nets
foreach name $eco_remove {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          error "eco: $name still drives [[$other getInst] getName]"
        }
      }
    }
  }
  odb::dbInst_destroy $inst
}
foreach name $eco_destroy_nets {
  set net [find_net $name]
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco: net $name still has pins"
  }
  odb::dbNet_destroy $net
}
connect_supplies

# Every input of a new cell must be driven.
foreach cell $eco_cells {
  set inst [find_inst [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# ----------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------
# Only the new cells may move, so every old cell is locked around the
# placer and set back afterwards.
set locked {}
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
foreach cell $eco_cells {
  set inst [find_inst [lindex $cell 0]]
  lassign [$inst getLocation] x y
  puts [format "eco: %-24s %-24s at (%.3f, %.3f) um, %.3f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {(abs($x - [lindex $cell 2]) + abs($y - [lindex $cell 3])) / 1000.0}]]
}

# ----------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------
foreach name $eco_rerouted {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $pnr_dir/eco_edit.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
set violations 0
if {[file exists $drc_report]} {
  set violations [llength [regexp -all -inline {violation type:} [read [set handle [open $drc_report]]]]]
  close $handle
}
puts "eco edit detailed route: $violations violations"
if {$violations > 0} {
  write_db $pnr_dir/eco_edit.failed.odb
  error "the ECO route left $violations violations, listed in $drc_report"
}
if {[check_antennas] > 0} {
  error "the ECO route left antenna violations"
}

# ----------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $pnr_dir/eco_edit.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/eco_edit.spef
}
report_corners eco_edit
save_stage eco_edit
