# ----------------------------------------------------------------
# 7_repair.tcl
# Setup, hold and design repair with the tree
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 7_restitch
set_propagated_clock [all_clocks]
derate_macros
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_corners 7_repair.before
repair_timing -setup -setup_margin $setup_margin_place
repair_timing -hold -hold_margin $hold_margin_place

# Hold buffers at the SRAM inputs can drive several large pins past the
# slew limit, so design repair runs after them.
repair_design

# Setup repair can take the only buffer in front of a chain's first flop
# for redundant, since scan inputs are untimed here. Such a port gets a
# kept port buffer again.
set block [ord::get_db_block]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set scan_inputs [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : {}}}] {}]
  if {$scan_inputs ne {}} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    puts "$scan_in_port\[$index\] meets a flop's scan input, buffered again"
  }
}
detailed_placement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_clock_skew
report_corners 7_repair
save_stage 7_repair
