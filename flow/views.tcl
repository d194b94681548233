# ----------------------------------------------------------------
# views.tcl
# Timing view of the routed block for one corner
# ----------------------------------------------------------------

# One corner a session, because with both loaded the fast view takes
# the slow clock-to-output.
source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
foreach lef [lib_list $lef_list] {
  read_lef $lef
}
set list [expr {$corner eq "slow" ? $slow_lib_list : $fast_lib_list}]
foreach lib [concat [lib_list $list] [lib_list $macro_lib_list]] {
  read_liberty $lib
}
read_db $pnr_dir/10_finish.odb

# The view must not count the slow library's input driver into every
# arc, so the SDC's set_driving_cell is skipped in this session.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

set_propagated_clock [all_clocks]
derate_macros
read_spef $pnr_dir/$design_top.spef
timer_settings
report_checks -path_delay min_max -format end
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $pnr_dir/${design_top}_$corner.lib
