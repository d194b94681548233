# ----------------------------------------------------------------
# net_timing.tcl
# Arrival, slack and slew of every driven net
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 10_finish $::env(NET_SDC)
set_propagated_clock [all_clocks]
derate_macros
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/$design_top.spef
}

# ----------------------------------------------------------------
# Driver pins
# ----------------------------------------------------------------
# Figures are at the slow corner, in ps, taken at the net's driver; an
# unconstrained pin reads INF.
set out [open $::env(NET_OUT) w]
puts $out "net\tdriver\tcell\tarrival_ps\tslack_ps\tslew_ps"
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    puts $out [join [list [$net getName] [$inst getName] [[$inst getMaster] getName] \
      [get_property $pin arrival_max] [get_property $pin slack_max] [get_property $pin slew_max]] "\t"]
  }
}
close $out
