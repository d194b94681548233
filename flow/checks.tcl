# ----------------------------------------------------------------
# checks.tcl
# Stage checks that stop the flow
# ----------------------------------------------------------------

# Macros sit on the die in R0 or MY, overlap nothing and stay clear of
# the notch.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [lmap value $::die_polygon {ord::microns_to_dbu $value}] \
    - - width - - notch_y notch_x - - height
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      lappend faults "$name is [$inst getOrient]"
    }
    lassign $bounds x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height
        || ($x1 > $notch_x && $y1 > $notch_y)} {
      lappend faults "$name leaves the L"
    }
    foreach {other other_bounds} $macros {
      lassign $other_bounds ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend macros $name $bounds
  }
  if {$faults ne {}} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "check_macros: [expr {[llength $macros] / 2}] macros legal"
}

# Every supply pin is on its net, and each net holds together.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    error "unconnected supply pins: [llength $open], first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# No endpoint may be left untimed.
proc check_constraints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set text [read [set handle [open $report]]]
  close $handle
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    error "$count unconstrained endpoints, listed in $report"
  }
}

# Every spare of the spare stage stands where it was placed, with its
# master, and still has its inputs on its cluster's ties and no load.
proc check_spares {listing} {
  source $listing
  set block [ord::get_db_block]
  set faults {}
  foreach entry $spares_placed {
    lassign $entry name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name moved or was freed"
    }
    regexp "^(${::spare_prefix}_\[^_\]+_\[^_\]+)_" $name - cluster
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${cluster}_tie_* [$net getName]])} {
        lappend faults "$name/[[$iterm getMTerm] getName] left its tie"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match ${cluster}_tie_* [$net getName]]} {
        lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
  if {$faults ne {}} {
    error "spares changed: [llength $faults], first [lrange $faults 0 4]"
  }
  puts "check_spares: [llength $spares_placed] spares in place and unused"
}
