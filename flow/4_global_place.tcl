# ----------------------------------------------------------------
# 4_global_place.tcl
# Global placement and the flop list for scan
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 3_scan_swap
source $pnr_dir/plan.tcl
derate_macros

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Corner channel
# ----------------------------------------------------------------
# The inner corner carries the candidate-to-NMS and NMS-to-proposal
# wires, so cells there are held to a lower density. The blockage is
# taken away after placement, because the legalizer counts the taps
# under it as faults.
set corner [lmap value $corner_box {ord::microns_to_dbu $value}]
set channel [odb::dbBlockage_create $block {*}$corner]
$channel setMaxDensity [expr {100.0 * $corner_channel_density}]

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $place_pad_left -right $place_pad_right
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $channel

# ----------------------------------------------------------------
# Flop list for scan
# ----------------------------------------------------------------
proc register_domains {} {
  set domains [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      dict lappend domains [[sta::sta_to_db_inst $cell] getName] $name
    }
  }
  return $domains
}

# Buffers and inverters are looked through, since placement and
# synthesis put them between a synchronizer and its source.
proc driver_of {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [$driver findITerm CLK] ne "NULL"} {
      return [list inst [$driver getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set domains [register_domains]
set flop_list [open $pnr_dir/scan_flops.tsv w]
puts $flop_list "name\tx\ty\tdomain\tfirst_stage"
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domains $name]} {
    error "scan flop $name has no clock"
  }
  set domain [lindex [dict get $domains $name] 0]

  # First stage of a synchronizer: its D comes from a reset port or from
  # a register of the other clock.
  set first_stage 0
  lassign [driver_of [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [lsearch -exact $scan_async_ports $source] >= 0} {
    set first_stage 1
  }
  if {$kind eq "inst" && [dict exists $domains $source]
      && [lindex [dict get $domains $source] 0] ne $domain} {
    set first_stage 1
  }
  # A synchronizer of a reset state takes its D through the test bypass
  # mux, so its first stage goes by name as well.
  if {[string match $scan_sync_first_stage $name]} {
    set first_stage 1
  }

  lassign [$inst getLocation] x y
  puts $flop_list [join [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $domain $first_stage] "\t"]
}
close $flop_list

save_stage 4_global_place
