# ----------------------------------------------------------------
# clock_branches.tcl
# Root branch balance and SRAM lead on extracted wires
# ----------------------------------------------------------------

# One corner a session, so that each arrival is that corner's own.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set corner $::env(BRANCH_CORNER)
foreach lef [lib_list $lef_list] {
  read_lef $lef
}
set list [expr {$corner eq "slow" ? $slow_lib_list : $fast_lib_list}]
foreach lib [concat [lib_list $list] [lib_list $macro_lib_list]] {
  read_liberty $lib
}
read_db $pnr_dir/10_finish.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
derate_macros
read_spef $pnr_dir/$design_top.spef
timer_settings

# ----------------------------------------------------------------
# Root branches
# ----------------------------------------------------------------
set report $pnr_dir/clock_branches_$corner.rpt
set worst [root_branch_balance clk $report]

# ----------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------
# Late arrival at each SRAM clock pin against the registers' late mean
set registers [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
set late_mean [clock_mean_arrival $registers arrival_max_rise]
set lead_misses 0
set handle [open $report a]
puts $handle ""
puts $handle [format "%-72s %10s %10s" "SRAM clock pin" "late ps" "lead ps"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} {
      continue
    }
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    set lead [expr {$late_mean - $arrival}]
    puts $handle [format "%-72s %10.1f %10.1f" [$inst getName]/[[$iterm getMTerm] getName] $arrival $lead]
    if {abs($lead - $sram_clock_lead) > $sram_lead_routed_limit} {
      incr lead_misses
    }
  }
}
close $handle

puts "root branches of clk at $corner: worst [format %+.1f $worst] ps from the mean, table in $report"
# The chains are chosen on slow late arrivals, so the lead is held there.
if {$corner eq "slow" && $lead_misses > 0} {
  error "$lead_misses SRAM clock pins lie over $sram_lead_routed_limit ps from the $sram_clock_lead ps lead at slow"
}
if {$corner eq "fast" && abs($worst) > $clock_branch_limit} {
  error "a root branch of clk lies [format %+.1f $worst] ps from the mean at fast, over $clock_branch_limit ps"
}
