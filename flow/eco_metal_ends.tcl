# ----------------------------------------------------------------
# eco_metal_ends.tcl
# Slack of the changed endpoints on extracted wires
# ----------------------------------------------------------------

# The endpoints come one to a line from END_PINS, as instance/pin. A pin
# that the database lacks, such as a spare's input in the base, reads
# "none", so the table keeps one row for every endpoint.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 10_finish $::env(END_SDC)
set_propagated_clock [all_clocks]
derate_macros
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/$::env(END_SPEF)
}

set handle [open $::env(END_PINS)]
set names [split [string trim [read $handle]] "\n"]
close $handle

set out [open $::env(END_OUT) w]
foreach name $names {
  set pin [get_pins -quiet $name]
  foreach {corner kind} {slow max fast min} {
    set slack none
    if {$pin ne ""} {
      set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
      if {$path ne ""} {
        set slack [format %.1f [get_property $path slack]]
      }
    }
    puts $out "$name\t$corner\t$kind\t$slack"
  }
}
close $out
