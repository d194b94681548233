# ----------------------------------------------------------------
# draw_view.tcl
# Display settings, labels and heat map of the pictures
# ----------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_xmin [ord::dbu_to_microns [$die xMin]]
set die_ymin [ord::dbu_to_microns [$die yMin]]
set die_xmax [ord::dbu_to_microns [$die xMax]]
set die_ymax [ord::dbu_to_microns [$die yMax]]
set centre_x [expr {($die_xmin + $die_xmax) / 2.0}]
set centre_y [expr {($die_ymin + $die_ymax) / 2.0}]

# ----------------------------------------------------------------
# Frame
# ----------------------------------------------------------------
set frame       [list [expr {$die_xmin - 16}] [expr {$die_ymin - 18}] \
                      [expr {$die_xmax + 4}]  [expr {$die_ymax + 8}]]
# The GUI stops drawing the 0.27 um cell rows when the picture is
# narrower than about 850 pixels.
set image_width 900
set label_size  12
set pin_offset  6

# ----------------------------------------------------------------
# Layout view
# ----------------------------------------------------------------
# Supply wiring and signal routes would hide the cells, so the view
# shows placement, macros and pins only. Pin markers follow the
# visibility of their nets, so signal nets stay on with their routes off.
gui::fit
gui::set_display_controls "*"                     visible false
gui::set_display_controls "Layers/*"              visible true
gui::set_display_controls "Instances/*"           visible true
gui::set_display_controls "Instances/Physical/*"  visible false
gui::set_display_controls "Nets/*"                visible true
gui::set_display_controls "Nets/Power"            visible false
gui::set_display_controls "Nets/Ground"           visible false
gui::set_display_controls "Shape Types/*"         visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Labels"           visible true
gui::set_display_controls "Rulers"                visible true

# ----------------------------------------------------------------
# Macros by function
# ----------------------------------------------------------------
# Highlight groups 0 to 7 are the GUI's fixed colours.
set macro_groups {
  kept_box   7 "kept box"
  kept_area  6 "kept area"
  histogram  4 histogram
  candidate  0 candidate
  proposal   2 proposal
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set macro_labels {}
set labelled     0
foreach {group colour title} $macro_groups {
  lassign [set macro_group_$group] master pattern
  set count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
      continue
    }
    gui::highlight_inst [$inst getName] $colour
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend macro_labels $x $y $title
    incr count
  }
  if {$count == 0} {
    error "macro group $group matches no instance"
  }
  incr labelled $count
}
if {$labelled != [llength $macros]} {
  error "[expr {[llength $macros] - $labelled}] macros belong to no group"
}
foreach {x y title} $macro_labels {
  gui::add_label $x $y $title center white $label_size
}

# ----------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------
# A spare is in use when its output reaches another pin or an input sits
# on a clock net. A free spare has every input on a net driven by a tie
# cell, and a spare that is neither stops the picture, because the
# change left it half connected.
set used_colour  1
set free_colour  3
set marker_size  9
set tie_masters  [list $spare_tie_high$spare_flavour $spare_tie_low$spare_flavour]

set used_spares {}
set free_spares 0
set tie_cells   0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] in $tie_masters} {
    gui::highlight_inst [$inst getName] $free_colour
    incr tie_cells
    continue
  }

  set used 0
  set tied 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        set tied 0
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set used 1
      }
      set driven 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] in $tie_masters} {
          set driven 1
        }
      }
      if {!$driven} {
        set tied 0
      }
    }
  }

  if {$used} {
    gui::highlight_inst [$inst getName] $used_colour
    lappend used_spares $inst
  } elseif {$tied} {
    gui::highlight_inst [$inst getName] $free_colour
    incr free_spares
  } else {
    error "[$inst getName] has an input off the tie nets and no load"
  }
}

# A used cell is about one pixel wide, so a marker is drawn over it.
foreach inst $used_spares {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  gui::add_label $x $y "\u25cf" center yellow $marker_size
}

# Legend in the notch
gui::add_label $die_xmax $die_ymax "\u25cf spares used by the change: [llength $used_spares]" \
  "top right" yellow $label_size
gui::add_label $die_xmax [expr {$die_ymax - 5}] "\u25a0 free spares: $free_spares" \
  "top right" magenta $label_size
puts "draw: [llength $used_spares] spares used by the change, $free_spares free spares, $tie_cells tie cells"

# ----------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------
# A pin on a horizontal edge is taller than wide. The outward side is
# the one away from the die centre, which holds for the notch edges too.
set pin_groups {
  anchor    anchor
  proposal  proposal
  apb       APB
  test      test
  clock     clock
}

foreach {group title} $pin_groups {
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern [set pins_$group] {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box dy] > [$box dx]} {
      dict lappend edges [list h [format %.1f $y]] $x
    } else {
      dict lappend edges [list v [format %.1f $x]] $y
    }
  }
  if {[dict size $edges] == 0} {
    error "pin group $group matches no pin"
  }

  dict for {edge positions} $edges {
    lassign $edge direction level
    set low  [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    set middle [expr {($low + $high) / 2.0}]
    if {$direction eq "h"} {
      set side [expr {$level < $centre_y ? -1 : 1}]
      set ruler [expr {$level + $side * $pin_offset}]
      if {$high > $low} {
        gui::add_ruler $low $ruler $high $ruler $title
      } elseif {$side < 0} {
        gui::add_label $middle $ruler "\u25b2" "top center" white $label_size
        gui::add_label $middle [expr {$ruler - 3}] $title "top center" white $label_size
      } else {
        gui::add_label $middle $ruler "\u25bc" "bottom center" white $label_size
        gui::add_label $middle [expr {$ruler + 3}] $title "bottom center" white $label_size
      }
    } else {
      set side [expr {$level < $centre_x ? -1 : 1}]
      set ruler [expr {$level + $side * $pin_offset}]
      if {$high > $low} {
        gui::add_ruler $ruler $low $ruler $high $title
      } elseif {$side < 0} {
        gui::add_label $ruler $middle "$title \u25b6" "right center" white $label_size
      } else {
        gui::add_label $ruler $middle "\u25c0 $title" "left center" white $label_size
      }
    }
  }
}

save_image -area $frame -width $image_width $layout_image

# ----------------------------------------------------------------
# Density view
# ----------------------------------------------------------------
# Fill and tap cells are left out of the count, so a bin shows the
# share of its area taken by logic.
gui::clear_highlights -1
gui::clear_rulers
gui::clear_labels
foreach {x y title} $macro_labels {
  gui::add_label $x $y $title center white $label_size
}
gui::set_display_controls "Instances/StdCells/*"        visible false
gui::set_display_controls "Shape Types/*"               visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement Filler     0
gui::set_heatmap Placement Taps       0
gui::set_heatmap Placement GridX      5
gui::set_heatmap Placement GridY      5
gui::set_heatmap Placement ShowLegend 1

save_image -area $frame -width $image_width $density_image
