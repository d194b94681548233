# ----------------------------------------------------------------
# 2_grid.tcl
# Well taps and the power grid
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan

# ----------------------------------------------------------------
# Taps
# ----------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------
proc add_strap {grid strap} {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width [lindex $strap_rails 1] -followpins
add_pdn_stripe -grid core -layer M2 -width [lindex $strap_rails 1] -followpins
foreach strap [list $strap_m5 $strap_m6 $strap_m7 $strap_m8 $strap_m9] {
  add_strap core $strap
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# ----------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------
# The histogram register files draw the most current per area, so they get
# their own stack up to M7, joined to every M8 strap that crosses them. The
# larger SRAMs keep M5 straps into the core's M6, because a macro M6 over
# their pin edges crowded the signal routing there.
define_pdn_grid -name dense_macros -macro -cells $dense_macro_masters -orient $macro_orientations \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
foreach strap [list $strap_macro_m5 $strap_macro_m6 $strap_macro_m7] {
  add_strap dense_macros $strap
}
add_pdn_connect -grid dense_macros -layers {M4 M5}
add_pdn_connect -grid dense_macros -layers {M5 M6}
add_pdn_connect -grid dense_macros -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid dense_macros -layers {M7 M8}

set sparse_macro_masters [lmap master $macro_masters {
  if {$master in $dense_macro_masters} continue
  set master
}]
define_pdn_grid -name sparse_macros -macro -cells $sparse_macro_masters -orient $macro_orientations \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_strap sparse_macros $strap_macro_m5
add_pdn_connect -grid sparse_macros -layers {M4 M5}
add_pdn_connect -grid sparse_macros -layers {M5 M6}

pdngen

# On the L die pdngen also leaves small supply pins on the rails and
# straps that meet the notch and the macro halos. The pins are rebuilt
# from their M9 shapes alone.
set block [ord::get_db_block]
set pin_layer [[[ord::get_db] getTech] findLayer $supply_pin_layer]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    if {$shapes eq {}} {
      error "$net_name has no pin on $supply_pin_layer"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin $pin_layer {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_grid
