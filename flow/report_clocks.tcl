# ----------------------------------------------------------------
# report_clocks.tcl
# Insertion delay and skew of both clocks after routing
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

load_stage 10_finish
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/$design_top.spef
}

# Registers and macros at each corner
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_latency -clock {clk pclk} -corner $corner -include_internal_latency -digits 1
}
