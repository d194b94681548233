# ----------------------------------------------------------------
# slack_dump.tcl
# Hold and setup slack of every endpoint for one parasitic source
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(DUMP_STAGE) $::env(DUMP_SDC)
set_propagated_clock [all_clocks]
derate_macros

switch $::env(DUMP_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    set_global_routing_layer_adjustment M2 $route_adjustment_m2
    global_route
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(DUMP_SPEF)
    }
  }
}

# Register data pins and macro inputs
set endpoints [get_pins -of_objects [all_registers] -filter "direction == input"]
foreach inst [get_cells *] {
  if {[string match fake* [get_property $inst ref_name]]} {
    lappend endpoints {*}[get_pins -of_objects $inst -filter "direction == input"]
  }
}

set out [open $::env(DUMP_OUT) w]
puts $out "endpoint\thold_ps\tsetup_ps"
foreach pin $endpoints {
  if {[get_property $pin is_clock]} {
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "INF" && $setup eq "INF"} {
    continue
  }
  puts $out "[get_full_name $pin]\t$hold\t$setup"
}
close $out
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
