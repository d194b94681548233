# ----------------------------------------------------------------
# eco_metal_route.tcl
# Changed nets routed among held wires in a scratch session
# ----------------------------------------------------------------

# The router moves neighbouring wires and clock trunks even where they
# are fixed, so every net that the edit leaves alone is made special
# here, its wires turned into special wires that the router only sees as
# shapes. The session reads the pruned DEF, because the router stops on
# a database read from the layout's own file. Only the changed nets'
# wiring leaves this session.
source $::env(FLOW_DIR)/common.tcl
foreach lef [lib_list $lef_list] {
  read_lef $lef
}
read_def $pnr_dir/eco_metal_pruned.def

set block [ord::get_db_block]
source $::env(ECO_EDIT)

# ----------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------
set changed [dict create]
foreach name $metal_rerouted {
  dict set changed $name 1
}
# Special wires lose a clock net's non-default rule, so the spacing that
# the rule wants is kept by obstructions around its wires from M4 up,
# where the trunks run. The router lets a wire abut an obstruction, so
# each one reaches out by the rule's whole spacing.
set held 0
set shapes 0
set guarded 0
set guards [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  if {$wire ne "NULL" && $rule ne "NULL"} {
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    set shape [odb::dbShape]
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      set layer_rule [$rule getLayerRule $layer]
      if {[$layer getRoutingLevel] < 4 || $layer_rule eq "NULL"} {
        continue
      }
      set extra [$layer_rule getSpacing]
      if {$extra > [$layer getSpacing]} {
        set guard [list [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
          [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
        odb::dbObstruction_create $block $layer {*}$guard
        dict lappend guards [$layer getName] $guard
        incr guarded
      }
    }
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    set shape [odb::dbShape]
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes, $guarded guarded, [dict size $changed] nets to route"

# ----------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------
# The changed nets keep the wires that they have above METAL_NEW_LAYERS,
# held as FIXED in the pruned DEF, and new wires stay below them. Each
# such metal layer is covered by obstructions but for a margin around
# those kept wires, and each cut layer above is covered but for its kept
# cuts, because a new via could otherwise land on a kept wire inside its
# margin.
set tech [[ord::get_db] getTech]
set new_top [[$tech findLayer [lindex [split $::env(METAL_NEW_LAYERS) -] 1]] getRoutingLevel]
set signal_top [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set die [$block getDieArea]

proc upper_wiring {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  set shape [odb::dbShape]
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] > $::new_top} {
        lappend shapes [concat [$via getName] [$shape getViaXY]]
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $::new_top} {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# Bands between the holes' edges, each cut around the holes it meets
proc cover_layer {layer holes} {
  set edges [list [$::die yMin] [$::die yMax]]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set covered 0
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set x [$::die xMin]
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $y1 && $y0 < $hy1} {
        if {$hx0 > $x} {
          odb::dbObstruction_create $::block $layer $x $y0 $hx0 $y1
          incr covered
        }
        set x [expr {max($x, $hx1)}]
      }
    }
    if {$x < [$::die xMax]} {
      odb::dbObstruction_create $::block $layer $x $y0 [$::die xMax] $y1
      incr covered
    }
  }
  return $covered
}

set upper_before [dict create]
foreach name $metal_rerouted {
  dict set upper_before $name [upper_wiring [$block findNet $name]]
}

# Kept wires on each metal layer, and kept cuts on each cut layer, above
# METAL_NEW_LAYERS. A cut's hole reaches out by 0.04 um, more than the
# cut spacing of 0.034 um and less than a second cut would need.
set margin [ord::microns_to_dbu 0.2]
set cut_margin [ord::microns_to_dbu 0.04]
set holes [dict create]
foreach name $metal_rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shape_iterator [odb::dbWireShapeItr]
  $shape_iterator begin $wire
  set shape [odb::dbShape]
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= $new_top} {
          dict lappend holes [$layer getName] [list [expr {$x + [$box xMin] - $cut_margin}] \
            [expr {$y + [$box yMin] - $cut_margin}] [expr {$x + [$box xMax] + $cut_margin}] \
            [expr {$y + [$box yMax] + $cut_margin}]]
        }
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $new_top} {
      dict lappend holes [[$shape getTechLayer] getName] [list [expr {[$shape xMin] - $margin}] \
        [expr {[$shape yMin] - $margin}] [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
  }
}

for {set level [expr {$new_top + 1}]} {$level <= $signal_top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  foreach covered_layer [list [$layer getLowerLayer] $layer] {
    set name [$covered_layer getName]
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    set covered [cover_layer $covered_layer $layer_holes]
    puts "eco: $name covered by $covered obstructions around [llength $layer_holes] kept shapes"
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $pnr_dir/eco_metal_route.congestion.rpt

set drc_report $pnr_dir/eco_metal_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
# Held wires that meet the obstructions are no faults of the route; a
# marker counts where a changed net is among its sources.
# A marker between a kept wire above METAL_NEW_LAYERS and the cover
# obstructions of this session is no fault either, since the covers are
# not in the layout, whose own check runs in the finish stage. Nor is a
# marker against a clock wire's guard alone: the guard reaches out by the
# rule's whole spacing, and the finish stage checks the real one.
proc near_guard {layer_name x0 y0 x1 y1} {
  if {![dict exists $::guards $layer_name]} {
    return 0
  }
  set reach [[$::tech findLayer $layer_name] getSpacing]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach guard [dict get $::guards $layer_name] {
    lassign $guard gx0 gy0 gx1 gy1
    if {$x0 <= $gx1 + $reach && $gx0 - $reach <= $x1 && $y0 <= $gy1 + $reach && $gy0 - $reach <= $y1} {
      return 1
    }
  }
  return 0
}

set violations 0
set held_markers 0
set cover_markers 0
set guard_markers 0
if {[file exists $drc_report]} {
  set text [read [set handle [open $drc_report]]]
  close $handle
  foreach {- sources bx0 by0 bx1 by1 layer_name} [regexp -all -inline \
      {srcs: ([^\n]*)\n[^\n]*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set own 0
    set others 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source - name] && [dict exists $changed $name]} {
        set own 1
      } elseif {$source ne "obstruction:"} {
        incr others
      }
    }
    set layer [$tech findLayer $layer_name]
    set level [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
    if {$level == 0 && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      set level [[$layer getUpperLayer] getRoutingLevel]
    }
    if {$own && $others == 0 && $level > $new_top} {
      incr cover_markers
    } elseif {$own && $others == 0 && [near_guard $layer_name $bx0 $by0 $bx1 $by1]} {
      incr guard_markers
    } elseif {$own} {
      incr violations
    } else {
      incr held_markers
    }
  }
}
puts "eco metal detailed route: $violations violations on changed nets, $held_markers on held wires,\
  $cover_markers against the covers above [lindex [split $::env(METAL_NEW_LAYERS) -] 1],\
  $guard_markers against clock wire guards"
if {$violations > 0} {
  error "the metal route left $violations violations on changed nets, listed in $drc_report"
}

# Wiring above METAL_NEW_LAYERS must come out of the route as it went in.
set moved {}
foreach name $metal_rerouted {
  if {[upper_wiring [$block findNet $name]] ne [dict get $upper_before $name]} {
    lappend moved $name
  }
}
if {$moved ne {}} {
  error "eco: the route changed the wiring above $::env(METAL_NEW_LAYERS) of [llength $moved] nets, first [lindex $moved 0]"
}

set unrouted {}
foreach name $metal_rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$unrouted ne {}} {
  error "eco: [llength $unrouted] changed nets left unrouted, first [lindex $unrouted 0]"
}

write_def $pnr_dir/eco_metal_route.def
