# ----------------------------------------------------------------
# 6_spares.tcl
# Spare cell clusters placed on the grid and fixed
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 6_detail_place
source $pnr_dir/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------
# Free rows
# ----------------------------------------------------------------
# Row pieces outside the macros' tap halos and the corner channel, which
# the candidate-to-NMS and NMS-to-proposal wires keep for themselves.
set halo [ord::microns_to_dbu $tap_halo]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
lappend blocked [lmap value $corner_box {ord::microns_to_dbu $value}]

proc subtract {pieces low high} {
  set kept {}
  foreach piece $pieces {
    lassign $piece start end
    if {$high <= $start || $low >= $end} {
      lappend kept $piece
      continue
    }
    if {$low > $start} {
      lappend kept [list $start $low]
    }
    if {$high < $end} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}

set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 < [$box yMax] && [$box yMin] < $y1} {
      set pieces [subtract $pieces $x0 $x1]
    }
  }
  foreach piece $pieces {
    lappend free_rows [list {*}$piece [$box yMin] [$box yMax]]
  }
}

proc free_area {x0 y0 x1 y1} {
  set area 0.0
  foreach piece $::free_rows {
    lassign $piece px0 px1 py0 py1
    set width [expr {min($px1, $x1) - max($px0, $x0)}]
    set height [expr {min($py1, $y1) - max($py0, $y0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

proc holds_rows {square} {
  lassign $square x0 y0 x1 y1
  set side [expr {double($x1 - $x0)}]
  return [expr {[free_area $x0 $y0 $x1 $y1] >= $::spare_row_share * $side * $side}]
}

# ----------------------------------------------------------------
# Squares
# ----------------------------------------------------------------
set die [$block getDieArea]
set coarse [ord::microns_to_dbu $spare_pitch]
set fine [ord::microns_to_dbu $spare_fine_pitch]
set columns [expr {([$die xMax] + $coarse - 1) / $coarse}]
set lines [expr {([$die yMax] + $coarse - 1) / $coarse}]

proc square_box {pitch column line} {
  return [list [expr {$column * $pitch}] [expr {$line * $pitch}] \
    [expr {($column + 1) * $pitch}] [expr {($line + 1) * $pitch}]]
}

proc is_control {name} {
  foreach pattern $::spare_control_exclude {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach unit $::spare_control_units {
    if {[string match $unit.* $name]} {
      return 1
    }
  }
  return 0
}

# Placed cells and control unit cells in each coarse square
proc count_cells {} {
  global block coarse
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] \
        || [string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $coarse}] [expr {$y / $coarse}]]
    dict incr counts "$key all"
    if {[is_control [$inst getName]]} {
      dict incr counts "$key control"
    }
  }
  return $counts
}

proc is_fine {counts column line} {
  set all [expr {[dict exists $counts "$column $line all"] ? [dict get $counts "$column $line all"] : 0}]
  set control [expr {[dict exists $counts "$column $line control"] ? [dict get $counts "$column $line control"] : 0}]
  return [expr {$control >= $::spare_control_cells && $control >= $::spare_control_share * $all}]
}

# ----------------------------------------------------------------
# Cluster cells
# ----------------------------------------------------------------
# The point of free row nearest the square's middle, with a margin to the
# square's edges and every keep-out, so that legalization keeps the
# cluster in its square. A square whose free rows lie in a strip along
# its edge is tried again with smaller margins.
proc cluster_point {square margin} {
  global free_rows blocked
  lassign $square x0 y0 x1 y1
  set middle_x [expr {($x0 + $x1) / 2}]
  set middle_y [expr {($y0 + $y1) / 2}]
  set best {}
  foreach piece $free_rows {
    lassign $piece px0 px1 py0 py1
    if {$py0 < $y0 + $margin || $py1 > $y1 - $margin} {
      continue
    }
    set low [expr {max($px0, $x0) + $margin}]
    set high [expr {min($px1, $x1) - $margin}]
    if {$high <= $low} {
      continue
    }
    set x [expr {min(max($middle_x, $low), $high)}]
    set clear 1
    foreach area $blocked {
      lassign $area bx0 by0 bx1 by1
      if {$x - $margin < $bx1 && $bx0 < $x + $margin && $py0 - $margin < $by1 && $by0 < $py1 + $margin} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set distance [expr {abs($x - $middle_x) + abs($py0 - $middle_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $py0]
    }
  }
  if {$best eq {}} {
    return {}
  }
  return [lrange $best 1 2]
}

proc new_spare {name kind x y} {
  set master [$::db findMaster $kind$::spare_flavour]
  if {$master eq "NULL"} {
    error "no spare master $kind$::spare_flavour"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc tie_net {cluster kind x y level} {
  set tie [new_spare ${::spare_prefix}_${cluster}_$kind $kind $x $y]
  set net [odb::dbNet_create $::block ${::spare_prefix}_${cluster}_tie_$level]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $tie setDoNotTouch 1
  return $net
}

# The flip-flop and the clock gate have every input tied low and stay
# free of dont_touch, because the tree builder stops on a dont_touch
# flip-flop. Neither is on a clock net, a chain or a timed path.
proc build_cluster {cluster square with_gate} {
  set point {}
  foreach share {1.0 0.5 0.0} {
    set point [cluster_point $square [expr {round($share * [ord::microns_to_dbu $::spare_edge_margin])}]]
    if {$point ne {}} {
      break
    }
  }
  if {$point eq {}} {
    return 0
  }
  lassign $point x y
  set high [tie_net $cluster $::spare_tie_high $x $y high]
  set low [tie_net $cluster $::spare_tie_low $x $y low]
  set kinds $::spare_kinds
  set counts $::spare_counts
  if {$with_gate} {
    lappend kinds $::spare_clock_gate
    lappend counts 1
  }
  foreach kind $kinds count $counts {
    if {$kind eq $::spare_tie_high || $kind eq $::spare_tie_low} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_spare ${::spare_prefix}_${cluster}_${kind}_$index $kind $x $y]
      set net [expr {$kind in $::spare_tied_high ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      if {$kind ne "SDFHx1" && $kind ne $::spare_clock_gate} {
        $inst setDoNotTouch 1
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend ::clusters [list $cluster $square]
  return 1
}

# ----------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------
# A coarse square that the control units fill gets four fine clusters.
# Legalizing the spares moves logic cells a little, so the fine squares
# are found again until no new one appears. A coarse square that holds
# rows but none of whose fine squares does keeps one coarse cluster.
set clusters {}
set made [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  set counts [count_cells]
  set added 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set square [square_box $coarse $column $line]
      if {![holds_rows $square]} {
        continue
      }
      set inside 0
      if {[is_fine $counts $column $line]} {
        foreach {dx dy} {0 0 1 0 0 1 1 1} {
          set fine_column [expr {2 * $column + $dx}]
          set fine_line [expr {2 * $line + $dy}]
          set name [format f%02d_%02d $fine_column $fine_line]
          set part [square_box $fine $fine_column $fine_line]
          if {[dict exists $made $name]} {
            incr inside
          } elseif {[holds_rows $part]} {
            if {[build_cluster $name $part [expr {($fine_column + $fine_line) % 2 == 0}]]} {
              dict set made $name 1
              incr inside
              incr added
            }
          }
        }
      }
      set name [format g%02d_%02d $column $line]
      if {$inside == 0 && ![dict exists $made $name]} {
        foreach key [dict keys $made f*] {
          scan $key f%d_%d fine_column fine_line
          if {$fine_column / 2 == $column && $fine_line / 2 == $line} {
            incr inside
          }
        }
        if {$inside == 0} {
          if {![build_cluster $name $square [expr {($column + $line) % 2 == 0}]]} {
            error "spares: square $name holds rows but has no point for a cluster"
          }
          dict set made $name 1
          incr added
        }
      }
    }
  }
  detailed_placement
  puts "spares: pass $pass added $added clusters"
  if {$added == 0} {
    break
  }
}

# ----------------------------------------------------------------
# Fix and report
# ----------------------------------------------------------------
set report [open $pnr_dir/spares.json w]
puts $report "{\n  \"pitch\": $spare_pitch,\n  \"fine_pitch\": $spare_fine_pitch,\n  \"clusters\": \["
set cells 0
set area 0.0
set kinds [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[gf\]\\d+_\\d+)_" [$inst getName] - cluster]} {
    continue
  }
  $inst setPlacementStatus FIRM
  dict lappend members $cluster $inst
  set master [$inst getMaster]
  dict incr kinds [string map [list $spare_flavour {}] [$master getName]]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
}
set entries {}
foreach entry $clusters {
  lassign $entry cluster square
  lassign $square x0 y0 x1 y1
  set names {}
  foreach inst [dict get $members $cluster] {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      error "spares: [$inst getName] left its square after legalization"
    }
    lappend names "\"[$inst getName]\""
  }
  lappend entries [format {    {"name": "%s", "box": [%.3f, %.3f, %.3f, %.3f], "cells": [%s]}} $cluster \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [join $names ", "]]
}
puts $report [join $entries ",\n"]
puts $report "  \]\n}"
close $report

set fine_count [llength [lsearch -all [lmap entry $clusters {lindex $entry 0}] f*]]
puts [format "spares: %d clusters (%d fine, %d coarse), %d cells, %.1f um2" \
  [llength $clusters] $fine_count [expr {[llength $clusters] - $fine_count}] $cells $area]
dict for {kind count} $kinds {
  puts [format "spares: %-10s %5d" $kind $count]
}

# Place list for the finish stage, which holds every spare to it
set listing [open $pnr_dir/spares_placed.tcl w]
puts $listing "# Generated by flow/6_spares.tcl: spare, master, location (dbu)"
puts $listing "set spares_placed \{"
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    puts $listing "  {[$inst getName] [[$inst getMaster] getName] [$inst getLocation]}"
  }
}
puts $listing "\}"
close $listing

check_placement -verbose
connect_supplies

source $flow_dir/checks.tcl
check_supplies
check_constraints $pnr_dir/6_spares.unconstrained.rpt
report_design_area

save_stage 6_spares
write_verilog $pnr_dir/6_spares.v
