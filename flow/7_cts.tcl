# ----------------------------------------------------------------
# 7_cts.tcl
# Port buffers, scan enable tree and clock tree
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
load_stage 6_spares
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
# SRAM clock gates off the tree
# ----------------------------------------------------------------
# Every macro clock pin hangs on a clock gate of its own in the SRAM
# wrapper. The tree builder would put the gates on a macro tree clocked
# far ahead of the registers, and copy them, so their clock pins come off
# before the tree. Each gate then takes the last place of its SRAM clock
# chain, beside the macro pin.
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
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "macro clock pin $pin_name is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "the clock gate of $pin_name drives other pins as well"
    }
    set gate [$driver getInst]
    lassign [$iterm getAvgXY] - x y
    # The gate stands sram_buffer_inset away from the macro's edge, off
    # the ends of the rows that stop at the halo, whose rails are fed from
    # one side only.
    set box [[$iterm getInst] getBBox]
    set inset [ord::microns_to_dbu $sram_buffer_inset]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
      [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $inset - [[$gate getMaster] getWidth]}] }
      1 { set x [expr {[$box xMax] + $inset}] }
      2 { set y [expr {[$box yMin] - $inset}] }
      3 { set y [expr {[$box yMax] + $inset}] }
    }
    lappend sram_pins [list $iterm $gate $x $y]
    [$gate findITerm CLK] disconnect
    $net setSigType CLOCK
  }
}
puts "sram clock gates: [llength $sram_pins] taken off the tree"

# ----------------------------------------------------------------
# Tree
# ----------------------------------------------------------------
# A clock gate whose registers spread over the die had a deep tree of
# its own, which the builder could only hang straight under the root,
# where it landed 5 to 9 ps off the other branches. The gates are
# therefore copied, each copy beside its share of the registers. The
# option that does this is the layout tool's own, so it comes from the
# tool include (CTS_TOOL_ARGS).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_sink_cluster_size \
  -sink_clustering_max_diameter $cts_sink_cluster_diam \
  -max_skew $cts_max_skew -balance_levels {*}$::env(CTS_TOOL_ARGS)

# ----------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------
# The SRAMs hold their inputs for 50 ps, against a few for a register,
# and their inputs have setup to spare. Each SRAM is clocked
# sram_clock_lead ahead of the registers' mean latency, so that its
# inputs need few hold buffers and its read data leaves earlier.
# Hung on the register tree, their chains loaded one root branch and
# made it 10 ps late, so they get a branch of their own: one buffer
# beside the root buffer, and from it a chain of one to four buffers and
# the SRAM's clock gate to each SRAM pin. Every chain starts with a root
# buffer cell beside the branch buffer and ends with the gate beside the
# pin, so that the branch's own net stays short and carries the same load
# whatever the chains become. Each chain takes the length, the cell of its
# middle stages and the gate's drive that come nearest to the lead.
#
# The branch buffer hangs behind the root buffer. A second one hangs on
# the clock pin's net beside it and serves only the chains that cannot
# reach the lead behind the root buffer, such as those to the kept area
# macro and the far proposal bank, 130 to 140 um away. Moving every chain
# there made the near ones five stages long, and their buffers above
# the histogram macro took the static drop to 2.0%.
set root_net [clock_root_net clk]
set root_driver [driver_of $root_net]
lassign [[$root_driver getInst] getLocation] root_x root_y
# The clock pin's branch stands sram_buffer_inset inside the pin, so that
# its chains' first buffers do not stack beside the root buffer, which the
# tree builder may put in the channel between the histogram register files.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set pin_y [expr {[$clock_pin_box yMax] + [ord::microns_to_dbu $sram_buffer_inset]}]
set sram_origins [dict create root [list $root_x $root_y] pin [list $pin_x $pin_y]]
set sram_trunks {}
foreach {trunk source} [list root $root_net pin [[$block findBTerm clk] getNet]] {
  lassign [dict get $sram_origins $trunk] origin_x origin_y
  set buffer [new_cell $cts_root_buffer clkbuf_sram_$trunk $origin_x $origin_y]
  set net [odb::dbNet_create $block clknet_sram_$trunk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  dict set sram_trunks $trunk [list $buffer $net]
}

# A chain of length stages: length - 1 buffers from the branch toward the
# pin, then the gate at the pin. Ten first stages stacked beside the
# branch buffer, east of a histogram register file, took the static drop
# to 2.1%.
proc build_sram_chain {index gate x y trunk length cell gate_cell} {
  global block db sram_trunks sram_origins
  set chain {}
  set input [lindex [dict get $sram_trunks $trunk] 1]
  lassign [dict get $sram_origins $trunk] origin_x origin_y
  # The first stages stand sram_first_stage_offset out from the branch
  # buffer toward their pins, so that they do not stack beside it.
  set reach [expr {hypot($x - $origin_x, $y - $origin_y)}]
  set offset [ord::microns_to_dbu $::sram_first_stage_offset]
  set start [expr {$reach > 0 ? min(0.5, $offset / $reach) : 0.0}]
  for {set stage 1} {$stage < $length} {incr stage} {
    set share [expr {$start + (1.0 - $start) * ($stage - 1) / ($length - 1)}]
    set stage_x [expr {round($origin_x + ($x - $origin_x) * $share)}]
    set stage_y [expr {round($origin_y + ($y - $origin_y) * $share)}]
    set master [expr {$stage == 1 ? $::cts_root_buffer : $cell}]
    set buffer [new_cell $master clkbuf_sram_${index}_$stage $stage_x $stage_y]
    set output [odb::dbNet_create $block clknet_sram_${index}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lappend chain $buffer
    set input $output
  }
  $gate swapMaster [$db findMaster $gate_cell]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $input
  return $chain
}

proc remove_sram_chain {gate chain} {
  [$gate findITerm CLK] disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# The lead is judged on late arrivals at the slow corner. Of the chains
# that come within sram_lead_tolerance of it, the one with the largest
# lead on early arrivals is taken, because long wires hold their delay
# at the fast corner while cells speed up, and the SRAM inputs need
# their hold there. Each chain is chosen with all others in place, in
# two passes, since a choice made with every chain alike missed the lead
# by up to 17 ps once the chains were mixed.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
derate_macros
set register_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]

proc sram_trial {index trunk length cell gate_cell} {
  global sram_pins sram_chains register_pins sram_clock_lead
  lassign [lindex $sram_pins $index] iterm gate x y
  remove_sram_chain $gate [dict get $sram_chains $index]
  dict set sram_chains $index [build_sram_chain $index $gate $x $y $trunk $length $cell $gate_cell]
  estimate_parasitics -placement
  set pin [sta::db_to_sta_pin $iterm]
  set target [expr {[clock_mean_arrival $register_pins arrival_max_rise] - $sram_clock_lead}]
  set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
  set early_lead [expr {[clock_mean_arrival $register_pins arrival_min_rise] - [get_property $pin arrival_min_rise]}]
  return [list $error $early_lead]
}

set sram_chains {}
set index 0
foreach entry $sram_pins {
  lassign $entry iterm gate x y
  dict set sram_chains $index [build_sram_chain $index $gate $x $y root 3 [lindex $sram_clock_buffers 1] \
    [lindex $sram_clock_gates 0]]
  incr index
}
for {set pass 0} {$pass < 2} {incr pass} {
  for {set index 0} {$index < [llength $sram_pins]} {incr index} {
    set best {}
    foreach trunk {root pin} {
      if {$best ne {} && [lindex $best end]} {
        break
      }
      foreach length {2 3 4 5} {
        foreach cell $sram_clock_buffers {
          # A chain of two has no middle stage, so its cell is not tried.
          if {$length == 2 && $cell ne [lindex $sram_clock_buffers 0]} {
            continue
          }
          foreach gate_cell $sram_clock_gates {
            lassign [sram_trial $index $trunk $length $cell $gate_cell] error early_lead
            set fits [expr {$error <= $sram_lead_tolerance}]
            if {$best eq {}} {
              set better 1
            } else {
              lassign $best - - - - best_error best_lead best_fits
              set better [expr {$fits && !$best_fits || $fits && $best_fits && $early_lead > $best_lead \
                || !$fits && !$best_fits && $error < $best_error}]
            }
            if {$better} {
              set best [list $trunk $length $cell $gate_cell $error $early_lead $fits]
            }
          }
        }
      }
    }
    lassign $best trunk length cell gate_cell error early_lead
    sram_trial $index $trunk $length $cell $gate_cell
    if {$pass == 1} {
      set iterm [lindex $sram_pins $index 0]
      puts [format "sram clock %s: %s branch, buffers %d of %s and %s, %.1f ps from target, early lead %.1f ps" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $trunk [expr {$length - 1}] $cell $gate_cell \
        $error $early_lead]
    }
  }
}

# The gates stay as chosen through repair and the later stages.
foreach entry $sram_pins {
  [lindex $entry 1] setDoNotTouch 1
}

# A branch buffer that no chain took goes.
dict for {trunk entry} $sram_trunks {
  lassign $entry buffer net
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts "sram clock: no chain on the $trunk branch"
  }
}

# ----------------------------------------------------------------
# Clock buffers off the row ends beside macros
# ----------------------------------------------------------------
# A row that stops at a macro's halo takes its supply from one side only.
# A leaf buffer of the tree at such a row end, beside a histogram register
# file, took the static drop to 1.95%, so every tree buffer within
# sram_buffer_inset of a macro's side moves that far off it, as the SRAM
# clock buffers stand.
set inset [ord::microns_to_dbu $sram_buffer_inset]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach box $macro_boxes {
    if {$y + $height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {$x >= [$box xMax] && $x < [$box xMax] + $inset} {
      $inst setLocation [expr {[$box xMax] + $inset}] $y
      incr moved
    } elseif {$x + $width <= [$box xMin] && $x + $width > [$box xMin] - $inset} {
      $inst setLocation [expr {[$box xMin] - $inset - $width}] $y
      incr moved
    }
  }
}
puts "clock buffers moved off macro sides: $moved"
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

set clock_mean [clock_mean_arrival [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] arrival_max_rise]
set sram_gates [lmap entry $sram_pins {lindex $entry 1}]
set balance [open $pnr_dir/7_cts.balance.rpt w]
puts $balance [format "%-48s %9s %12s %10s" instance registers "latency ps" "vs clk ps"]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [is_spare $inst] || $inst in $sram_gates} {
    continue
  }
  set sinks [sinks_behind [[output_iterm $inst] getNet]]
  set mean [clock_mean_arrival $sinks arrival_max_rise]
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
# Root branch balance
# ----------------------------------------------------------------
# A root branch whose registers are clocked early or late on average
# puts hold cells on every path into or out of it, so the stage stops
# where one lies more than clock_branch_limit from the clock's mean.
set branch_worst [root_branch_balance clk $pnr_dir/7_cts.branches.rpt]
puts "root branches of clk: worst [format %+.1f $branch_worst] ps from the mean, table in $pnr_dir/7_cts.branches.rpt"
if {abs($branch_worst) > $clock_branch_limit} {
  error "a root branch of clk lies [format %+.1f $branch_worst] ps from the mean, over $clock_branch_limit ps"
}

# ----------------------------------------------------------------
# Clock list for the scan order
# ----------------------------------------------------------------
# Clock domain, first clock gate, the net that feeds that gate and the
# leaf net of every scan flop, from which the chains are stitched again
# in tree order.
proc clock_path {iterm} {
  set gate -
  set feed -
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate $feed]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq "-"} {
        set gate [$inst getName]
        set feed [[$inst findITerm CLK] getNet]
        set feed [$feed getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

set clock_list [open $pnr_dir/scan_clocks.tsv w]
puts $clock_list "name\tx\ty\tdomain\tgate\tfeed\tleaf"
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL" || [is_spare $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [clock_path $clock_pin] domain gate feed
  lassign [$inst getLocation] x y
  puts $clock_list [join [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    $domain $gate $feed [[$clock_pin getNet] getName]] "\t"]
}
close $clock_list

save_stage 7_cts
