# ----------------------------------------------------------------
# 7_cts.tcl
# Port buffers, scan enable tree and clock tree
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 6_detail_place
derate_macros

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  return {}
}

proc is_buffer {inst} {
  return [expr {[repeater_kind $inst] eq "buffer"}]
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------
# Sign-off wants a buffer at every port that switches, and placement
# repair left many ports on logic. The clock inputs are left out.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
detailed_placement

# Scan ports are untimed in functional mode, where setup repair takes
# their buffers for redundant, so every port buffer is kept as placed.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer_cell} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------
# Placement left buffers and inverter pairs on scan_en wherever timing or
# the fanout limit asked. They are taken out, and the net gets a tree of
# its own, split by location into groups of at most scan_enable_fanout
# loads a level. Loads behind an odd number of inverters keep one
# inverter at the root.

proc collect_repeaters {net inverted} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind eq {}} {
      lappend ::tree_loads($inverted) $iterm
      continue
    }
    set output [[output_iterm $inst] getNet]
    lappend ::tree_cells $inst
    lappend ::tree_nets $output
    collect_repeaters $output [expr {$kind eq "inverter" ? !$inverted : $inverted}]
  }
}

proc buffer_group {root group cell name} {
  set sum_x 0
  set sum_y 0
  foreach load $group {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [new_cell $cell ${name}_buf \
    [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set net [odb::dbNet_create $::block ${name}_net]
  foreach load $group {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# The last level hangs on one strong root buffer, so that the port drives
# a single cell and not wires across the die.
proc build_tree {root loads prefix} {
  set level 0
  while {[llength $loads] > $::scan_enable_fanout} {
    set drivers {}
    set index 0
    foreach group [split_by_location $loads $::scan_enable_fanout] {
      lappend drivers [buffer_group $root $group $::scan_enable_buffer ${prefix}_${level}_$index]
      incr index
    }
    puts "$prefix tree: level $level has $index buffers"
    set loads $drivers
    incr level
  }
  buffer_group $root $loads $::scan_enable_root_buffer ${prefix}_root
}

proc split_by_location {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $load]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set half [expr {[llength $keyed] / 2}]
  set groups {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
    lappend groups {*}[split_by_location [lmap item $part {lindex $item 2}] $size]
  }
  return $groups
}

set scan_net [$block findNet $scan_enable_port]
set tree_cells {}
set tree_nets {}
set tree_loads(0) {}
set tree_loads(1) {}
collect_repeaters $scan_net 0
foreach inverted {0 1} {
  foreach load $tree_loads($inverted) {
    $load disconnect
  }
}
foreach inst $tree_cells {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
foreach load $tree_loads(0) {
  $load connect $scan_net
}
build_tree $scan_net $tree_loads(0) scan_en
if {$tree_loads(1) ne {}} {
  lassign [[[lindex $tree_loads(1) 0] getInst] getLocation] x y
  set inverter [new_cell $scan_enable_inverter scan_en_inv $x $y]
  set inverted_net [odb::dbNet_create $block scan_en_inverted]
  [$inverter findITerm A] connect $scan_net
  [$inverter findITerm Y] connect $inverted_net
  foreach load $tree_loads(1) {
    $load connect $inverted_net
  }
  build_tree $inverted_net $tree_loads(1) scan_en_inverted
}
puts "scan enable tree: [llength $tree_loads(0)] loads and [llength $tree_loads(1)] inverted,\
  [llength $tree_cells] placement repeaters replaced"

# Timing repair removes buffers that it finds redundant, which merged
# levels of this tree up to 64 loads a net, so the tree is kept as built.
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
connect_supplies

# ----------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked far
# ahead of the registers. Their pins come off before the tree, and each
# is noted with the register of the same clock net nearest to it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set nearest {}
    set best 1e30
    foreach sink [$net getITerms] {
      set other [$sink getInst]
      if {[[$other getMaster] isBlock] || [[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    # The buffer stands sram_buffer_inset away from the macro's edge, off
    # the ends of the rows that stop at the halo, whose rails are fed from
    # one side only.
    set box [[$iterm getInst] getBBox]
    set inset [ord::microns_to_dbu $sram_buffer_inset]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $inset}] }
      1 { set x [expr {[$box xMax] + $inset}] }
      2 { set y [expr {[$box yMin] - $inset}] }
      3 { set y [expr {[$box yMax] + $inset}] }
    }
    lappend sram_pins [list $iterm $net $nearest $x $y]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------
# Tree
# ----------------------------------------------------------------
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_sink_cluster_size \
  -sink_clustering_max_diameter $cts_sink_cluster_diam \
  -max_skew $cts_max_skew -balance_levels

# ----------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------
# A leaf wire out to the macro edge clocked the SRAMs about 40 ps after
# the registers of that leaf. Each SRAM pin gets a buffer of its own
# instead, beside the pin and driven from the leaf's parent net.
set index 0
set sram_buffers {}
foreach entry $sram_pins {
  lassign $entry iterm net register x y
  set clock_net $net
  if {$register ne {}} {
    set clock_net [[$register findITerm CLK] getNet]
  }
  set driver [driver_of $clock_net]
  set leaf [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$leaf ne "NULL" && [is_buffer $leaf]} {
    set buffer [new_cell [[$leaf getMaster] getName] clkbuf_sram_$index $x $y]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    lappend sram_buffers $buffer $iterm
  } else {
    $iterm connect $clock_net
  }
  incr index
}
puts "sram clock pins: $index hung on the register tree"
detailed_placement
connect_supplies

# The SRAMs hold their inputs for 50 ps, against a few for a register,
# and their inputs have setup to spare. Each SRAM is clocked
# sram_clock_lead ahead of the registers' mean latency, so that its
# inputs need few hold buffers and its read data leaves earlier. Each
# SRAM buffer takes the tree level and cell that come nearest.
set_propagated_clock [all_clocks]
set register_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
set best {}
foreach {buffer iterm} $sram_buffers {
  set net [[$buffer findITerm A] getNet]
  set levels {}
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    lappend levels $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set sram_levels [$buffer getName] $levels
}
for {set level 0} {$level < 3} {incr level} {
  foreach {buffer iterm} $sram_buffers {
    set levels [dict get $sram_levels [$buffer getName]]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
  }
  foreach cell $cts_buffers {
    foreach {buffer iterm} $sram_buffers {
      $buffer swapMaster [$db findMaster $cell]
    }
    estimate_parasitics -placement
    set target 0.0
    foreach pin $register_pins {
      set target [expr {$target + [get_property $pin arrival_max_rise]}]
    }
    set target [expr {$target / [llength $register_pins] - $sram_clock_lead}]
    foreach {buffer iterm} $sram_buffers {
      set error [expr {abs([get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] - $target)}]
      set name [$buffer getName]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 2]} {
        dict set best $name [list $level $cell $error]
      }
    }
  }
}
foreach {buffer iterm} $sram_buffers {
  lassign [dict get $best [$buffer getName]] level cell error
  set levels [dict get $sram_levels [$buffer getName]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
  $buffer swapMaster [$db findMaster $cell]
  puts [format "sram clock %s: level %d, %s, %.1f ps from target" [$buffer getName] $level $cell $error]
}
detailed_placement

# ----------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
derate_macros
estimate_parasitics -placement

report_clock_skew
report_corners 7_cts

# ----------------------------------------------------------------
# Clock gate and SRAM balance
# ----------------------------------------------------------------
# Mean latency behind each clock gate and at each SRAM clock pin,
# against the mean of all registers of that clock.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

proc sinks_behind {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[sinks_behind [[output_iterm $inst] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [sta::db_to_sta_pin $iterm]
    }
  }
  return $sinks
}

set clock_mean [mean_arrival [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]]
set balance [open $pnr_dir/7_cts.balance.rpt w]
puts $balance [format "%-48s %9s %12s %10s" instance registers "latency ps" "vs clk ps"]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [sinks_behind [[output_iterm $inst] getNet]]
  set mean [mean_arrival $sinks]
  puts $balance [format "%-48s %9d %12.1f %10.1f" [$inst getName] [llength $sinks] $mean [expr {$mean - $clock_mean}]]
}
foreach entry $sram_pins {
  set pin [sta::db_to_sta_pin [lindex $entry 0]]
  set arrival [get_property $pin arrival_max_rise]
  puts $balance [format "%-48s %9s %12.1f %10.1f" [get_full_name $pin] sram $arrival [expr {$arrival - $clock_mean}]]
}
close $balance
puts "clock mean latency [format %.1f $clock_mean] ps, balance in $pnr_dir/7_cts.balance.rpt"

# ----------------------------------------------------------------
# Clock list for the scan order
# ----------------------------------------------------------------
# Clock domain, first clock gate and leaf net of every scan flop, from
# which the chains are stitched again in tree order.
proc clock_path {iterm} {
  set gate -
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "-"} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

set clock_list [open $pnr_dir/scan_clocks.tsv w]
puts $clock_list "name\tx\ty\tdomain\tgate\tleaf"
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [clock_path $clock_pin] domain gate
  lassign [$inst getLocation] x y
  puts $clock_list [join [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    $domain $gate [[$clock_pin getNet] getName]] "\t"]
}
close $clock_list

save_stage 7_cts
