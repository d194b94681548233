# ----------------------------------------------------------------
# view_check_flat.tcl
# Flat timing of the hand-off netlist at one corner
# ----------------------------------------------------------------

# One corner and one mode a session. The hand-off SDC must read here
# with nothing of the layout flow or the sign-off installation loaded.
set flow_dir $::env(FLOW_DIR)
set lib_dir  $::env(LIB_DIR)
set pnr_dir  $::env(PNR_DIR)
set sdc_dir  $::env(SDC_DIR)
set check_dir $::env(CHECK_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
source $flow_dir/settings/common.tcl
source $flow_dir/view_check_ports.tcl

set cell_list [set ${corner}_lib_list]
foreach lib [concat [read_list $lib_dir/$cell_list] [read_list $lib_dir/$macro_lib_list]] {
  read_liberty $lib
}
read_verilog $pnr_dir/$design_top.v
link_design $design_top
read_spef $pnr_dir/$design_top.spef

puts "view_check: reading $sdc_dir/$mode.sdc"
read_sdc $sdc_dir/$mode.sdc
puts "view_check: $mode.sdc read"

puts "view_check: worst slack $mode $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

if {[string match func* $mode]} {
  write_port_timing $check_dir/flat_$corner.csv
}
puts "view_check: done"
