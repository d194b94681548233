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

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {layer box} {
  return "\[[json_string [$layer getName]], [$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

proc pin_shapes {iterm} {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [json_box $layer $rect]
  }
  return "\[[join $shapes {, }]\]"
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

# Each pin's old net and shapes are kept for the pruning of its branch.
set lost {}
foreach item $metal_disconnect {
  lassign $item inst_name pin
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend lost [list $iterm [$net getName] [pin_shapes $iterm]]
  }
  $iterm disconnect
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
# Pins lost by routed nets
# ----------------------------------------------------------------
# Nets that lose a pin keep their wires here. The dead branch of each
# lost pin is cut from the DEF afterwards, so that only wires of the
# lowest layers change, and the router adds the new branches as it does
# to nets that only gain pins.
set cut [dict create]
foreach name $metal_cut {
  dict set cut $name {}
}
set lost_pins 0
foreach entry $lost {
  lassign $entry iterm old_name shapes
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$now eq $old_name} {
    continue
  }
  if {![dict exists $cut $old_name]} {
    error "eco: net $old_name loses a pin but is not listed as cut"
  }
  dict lappend cut $old_name [format {{"inst": %s, "pin": %s, "now": %s, "shapes": %s}} \
    [json_string [[$iterm getInst] getName]] [json_string [[$iterm getMTerm] getName]] [json_string $now] $shapes]
  incr lost_pins
}

set handle [open $pnr_dir/eco_metal_lost.json w]
set tech [[ord::get_db] getTech]
puts $handle "\{\n  \"units\": [$block getDefUnits],\n  \"layers\": \["
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [format {    [%s, "%s", %d]} [json_string [$layer getName]] [$layer getType] [$layer getWidth]]
  }
}
puts $handle "[join $layers ",\n"]\n  \],\n  \"vias\": \{"

# Via shapes on the metal layers only, the cuts add nothing to a
# connection and the grid's arrays hold thousands.
set vias {}
foreach via [concat [$tech getVias] [$block getVias]] {
  set shapes {}
  set cut_layer ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
    } else {
      lappend shapes [json_box $layer $box]
    }
  }
  lappend vias [format {    %s: {"bottom": %s, "cut": %s, "top": %s, "shapes": [%s]}} [json_string [$via getName]] \
    [json_string [[$via getBottomLayer] getName]] [json_string $cut_layer] [json_string [[$via getTopLayer] getName]] \
    [join $shapes {, }]]
}
puts $handle "[join $vias ",\n"]\n  \},\n  \"nets\": \{"

set entries {}
dict for {name lost_entries} $cut {
  set net [find_net $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [format {{"inst": %s, "pin": %s, "shapes": %s}} [json_string [[$iterm getInst] getName]] \
      [json_string [[$iterm getMTerm] getName]] [pin_shapes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [json_box [$box getTechLayer] $box]
      }
    }
    lappend pins [format {{"port": %s, "shapes": [%s]}} [json_string [$bterm getName]] [join $shapes {, }]]
  }
  lappend entries [format "    %s: {\n      \"lost\": \[%s\],\n      \"pins\": \[%s\]\n    }" [json_string $name] \
    [join $lost_entries ",\n        "] [join $pins ",\n        "]]
}
puts $handle "[join $entries ",\n"]\n  \}\n\}"
close $handle
puts "eco: [llength $metal_spares] spares joined, [llength $metal_nets] nets created, $lost_pins pins lost by [dict size $cut] nets"

write_def $pnr_dir/eco_metal_edit.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $pnr_dir/eco_metal_edit.v
