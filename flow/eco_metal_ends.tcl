# ----------------------------------------------------------------
# eco_metal_ends.tcl
# Slack of the changed endpoints on extracted wires
# ----------------------------------------------------------------

# The endpoints come one to a line from END_PINS, as instance/pin, with a
# pin that the path must pass after a tab where one is given. A pin that
# the database lacks, such as a spare's input in the base, reads "none",
# so the table keeps one row for every line.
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
foreach line $names {
  lassign [split $line "\t"] name through
  set pin [get_pins -quiet $name]
  set via {}
  if {$through ne ""} {
    set via [get_pins -quiet $through]
  }
  foreach {corner kind} {slow max fast min} {
    set slack none
    if {$pin ne "" && ($through eq "" || $via ne "")} {
      if {$through eq ""} {
        set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
      } else {
        set path [find_timing_paths -through $via -to $pin -path_delay $kind -corner $corner]
      }
      if {$path ne ""} {
        set slack [format %.1f [get_property $path slack]]
      }
    }
    puts $out "$line\t$corner\t$kind\t$slack"
  }
}
close $out
