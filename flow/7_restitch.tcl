# ----------------------------------------------------------------
# 7_restitch.tcl
# Scan chains stitched again in clock tree order
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 7_cts
source $pnr_dir/scan_order.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster $scan_lockup_latch]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__so"]
    $qn connect $net
  }
  return $net
}

# ----------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------
# The port buffers stay. A chain starts on the net behind the scan_in
# buffer and ends on the input of the scan_out buffer.
set heads {}
set tails {}
for {set index 0} {$index < [llength $scan_chains]} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : {}}}] {}]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm SI] eq "NULL"} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend heads $net

  set port_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan_out\[$index\] has no port buffer"
  }
  # The port buffer is kept as placed, and is freed only to be rewired.
  set buffer [$driver getInst]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set tail [$buffer findITerm A]
  $tail disconnect
  lappend tails [list $tail $kept]
}

# ----------------------------------------------------------------
# Old chains
# ----------------------------------------------------------------
set flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$inst findITerm SE] ne "NULL" && ![is_spare $inst]} {
    $si disconnect
    incr flops
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_lockup_latch} {
    set q [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$q ne "NULL"} {
      odb::dbNet_destroy $q
    }
  }
}

# ----------------------------------------------------------------
# New chains
# ----------------------------------------------------------------
# A lock-up latch hangs on the leaf net of the flop before it, so that
# it opens with the launching flop.
set index 0
set latches 0
foreach chain $scan_chains {
  set previous [lindex $heads $index]
  set last {}
  foreach element $chain {
    if {$element eq "LOCKUP"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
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
  lassign [lindex $tails $index] tail kept
  $tail connect $previous
  [$tail getInst] setDoNotTouch $kept
  incr index
}

# ----------------------------------------------------------------
# Dead repeaters
# ----------------------------------------------------------------
# Placement repair had buffered some old scan wires. Repeaters and
# flop outputs that now drive nothing are taken out.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
      } elseif {[[$driver getMTerm] getName] eq "QN"} {
        $driver disconnect
      } else {
        continue
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "scan restitch: $index chains over $flops flops, $latches lock-up latches, $removed repeaters removed"

detailed_placement
check_placement -verbose
connect_supplies
save_stage 7_restitch
