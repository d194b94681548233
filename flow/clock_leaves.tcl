# ----------------------------------------------------------------
# clock_leaves.tcl
# Slew and sinks of every clock leaf net at one corner
# ----------------------------------------------------------------

# The sign-off bounds clock slew at TT, which the flow's two corners do
# not load, so this session reads the corner's own libraries.
source $::env(FLOW_DIR)/common.tcl
foreach lef [lib_list $lef_list] {
  read_lef $lef
}
foreach lib [concat [lib_list $::env(LEAF_LIB_LIST)] [lib_list $macro_lib_list]] {
  read_liberty $lib
}
read_db $pnr_dir/10_finish.odb
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
derate_macros
read_spef $pnr_dir/$design_top.spef
timer_settings

# ----------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------
# A leaf net is a clock net that reaches a register's or clock gate's
# clock pin; each row gives its driver, sinks and worst sink slew.
set out [open $::env(LEAF_OUT) w]
puts $out "net\tdriver\tcell\tsinks\tslew_ps\tworst_sink\tx_um\ty_um"
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set sinks {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] in {CLK}} {
      lappend sinks $iterm
    }
  }
  if {$sinks eq {} || $driver eq {}} {
    continue
  }
  set worst 0.0
  set worst_pin {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  set driver_inst [$driver getInst]
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%s\t%.1f\t%.1f" [$net getName] [$driver_inst getName] \
    [[$driver_inst getMaster] getName] $count [expr {$worst * 1.0}] $worst_pin \
    [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}
close $out
