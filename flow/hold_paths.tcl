# ----------------------------------------------------------------
# hold_paths.tcl
# Worst hold path through every hold repair cell
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(HOLD_STAGE) $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
derate_macros
if {[info exists ::env(HOLD_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set out [open $::env(HOLD_OUT) w]
puts $out "cell\tmaster\tstartpoint\tendpoint\tslack_ps"
set count 0
foreach inst [get_cells hold*] {
  set name [get_full_name $inst]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner fast -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$name\t$master\t-\t-\t-"
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%s\t%s\t%s\t%s\t%.1f" $name $master \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] [sta::time_sta_ui [$path slack]]]
  incr count
}
close $out
puts "hold paths: $count cells with a path"
