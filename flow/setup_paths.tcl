# ----------------------------------------------------------------
# setup_paths.tcl
# Worst setup path of every endpoint below a slack bound
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(PATHS_STAGE) $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
derate_macros

switch $::env(PATHS_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  spef {
    read_spef -corner slow $::env(PATHS_SPEF)
  }
  default {
    error "unknown parasitic source $::env(PATHS_PARASITICS)"
  }
}

proc pin_kind {pin} {
  if {[get_cells -quiet -of_objects $pin] eq {}} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $::macro_masters $master] >= 0} {
    return macro
  }
  return register
}

set slack_max $::env(PATHS_SLACK_MAX)
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max $slack_max]

set out [open $::env(PATHS_OUT) w]
puts $out "slack_ps\tstartpoint\tendpoint\tstart_kind\tend_kind\tdepth\tlvt\trvt\tslvt\tcells"
foreach path_end $path_ends {
  set start [$path_end startpoint]
  set end [$path_end endpoint]

  # Logic cells are the drivers along the path after the launch
  set cells {}
  set first 1
  foreach point [$path_end points] {
    set pin [$point pin]
    if {$first} {
      set first 0
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne {}} {
      lappend cells [get_property $inst ref_name]
    }
  }

  set flavour [dict create L 0 R 0 SL 0]
  foreach master $cells {
    if {[regexp {_(L|R|SL)$} $master -> suffix]} {
      dict incr flavour $suffix
    }
  }
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%d\t%d\t%d\t%s" \
    [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [get_full_name $end] \
    [pin_kind $start] [pin_kind $end] [llength $cells] \
    [dict get $flavour L] [dict get $flavour R] [dict get $flavour SL] [join $cells ,]]
}
close $out
puts "setup paths: [llength $path_ends] endpoints at or below $slack_max ps"
report_worst_slack -max -digits 1
report_tns -digits 1
