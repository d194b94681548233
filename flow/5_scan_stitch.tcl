# ----------------------------------------------------------------
# 5_scan_stitch.tcl
# Scan chains stitched in the order scan.py chose
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 4_global_place
source $pnr_dir/scan_chains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster $scan_lockup_latch]
set launch_clock [[$block findBTerm $scan_launch_first] getNet]

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__so"]
    $qn connect $net
  }
  return $net
}

# A scan output port loses its tie-off driver to the chain's last flop.
# The RTL ties each scan output low, through a port buffer. Once the port
# is taken by its chain, the dead tie and buffers are removed, or the old
# net keeps the port's name with a second driver.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] != 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match HB* $master] || [string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        remove_dead_net $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc drive_port {port net} {
  set bterm [$::block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
}

set index 0
set latches 0
foreach chain $scan_chains {
  set previous [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set last {}
  foreach element $chain {
    if {$element eq "LOCKUP"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $launch_clock
      set previous [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      incr latches
      continue
    }
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      error "scan flop $element not found"
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    set last $inst
  }
  drive_port "$scan_out_port\[$index\]" $previous
  incr index
}
puts "scan stitch: $index chains, $latches lock-up latches"

connect_supplies
save_stage 5_scan_stitch
