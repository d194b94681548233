# ----------------------------------------------------------------
# eco_metal_edit.tcl
# Spares joined to the patch in the routed database
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $::env(ECO_BASE_DB)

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
# Connections
# ----------------------------------------------------------------
# The logic spares and their tie nets are dont_touch, which bars any
# change of their pins, so the flag comes off the spares in use and the
# nets they leave.
set cells_before [llength [$block getInsts]]
foreach name $metal_spares {
  [find_inst $name] setDoNotTouch 0
}
foreach name $metal_rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

foreach name $metal_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

foreach item $metal_disconnect {
  lassign $item inst_name pin
  [find_iterm $inst_name $pin] disconnect
}

foreach item $metal_connect {
  lassign $item inst_name pin net_name
  [find_iterm $inst_name $pin] connect [find_net $net_name]
}

# Every input of a spare in use must be driven, and every cell must stay.
foreach name $metal_spares {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: $name/[[$iterm getMTerm] getName] is open"
    }
  }
  $inst setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the edit changed the number of cells"
}

# ----------------------------------------------------------------
# Wires of the nets that lose a pin
# ----------------------------------------------------------------
# Nets that only gain pins keep their wires, and the router adds the
# branch to them.
set cut 0
foreach name $metal_cut {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cut
  }
}
puts "eco: [llength $metal_spares] spares joined, [llength $metal_nets] nets created, $cut wires taken off"

write_def $pnr_dir/eco_metal_edit.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $pnr_dir/eco_metal_edit.v
