# ----------------------------------------------------------------
# 1_floorplan.tcl
# L die, rows, tracks, macros and pins
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $pnr_dir/plan.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------
initialize_floorplan -die_area $die_polygon -core_area $die_polygon -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The rail on the notch's south edge is clipped away by the grid, which
# leaves the top row of the east arm unpowered. That row ends at the
# notch's west edge instead.
set block [ord::get_db_block]
set notch_x_dbu [ord::microns_to_dbu [lindex $die_polygon 6]]
set notch_y_dbu [ord::microns_to_dbu [lindex $die_polygon 5]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == $notch_y_dbu && [$box xMax] > $notch_x_dbu} {
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($notch_x_dbu - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
  }
}

# ----------------------------------------------------------------
# Macros by group
# ----------------------------------------------------------------
proc group_macros {group} {
  lassign [set ::macro_group_$group] master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set placed_macros {}
foreach group {kept_box kept_area histogram candidate proposal} {
  set names [group_macros $group]
  set slots [lsearch -all -inline -index 0 $macro_slots $group]
  if {[llength $names] != [llength $slots]} {
    error "macro group $group: [llength $names] instances for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot group x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    lappend placed_macros $name
  }
}

set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [$inst getName]] < 0} {
    lappend unplaced [$inst getName]
  }
}
if {$unplaced ne {}} {
  error "macros in no group: $unplaced"
}

# ----------------------------------------------------------------
# Pins by interface edge
# ----------------------------------------------------------------
foreach place $pin_places {
  lassign $place port layer x y size
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}

save_stage 1_floorplan
