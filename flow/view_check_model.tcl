# ----------------------------------------------------------------
# view_check_model.tcl
# Port timing of the block's timing model in a parent
# ----------------------------------------------------------------

# One corner a session. The parent gets the block's clocks, drive, load
# and case analysis from the hand-off SDC, and each port a zero delay on
# the clock that flat timing found for it.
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
foreach lib [read_list $lib_dir/$cell_list] {
  read_liberty $lib
}
read_liberty $pnr_dir/${design_top}_$corner.lib
read_verilog $check_dir/parent.v
link_design ${design_top}_parent
puts "view_check: $design_top model linked in the parent"

# ----------------------------------------------------------------
# Constraints of the block's ports
# ----------------------------------------------------------------
# The global derates apply to the model too, because its arcs are written
# without them and only its checks hold them.
set handle [open $sdc_dir/$mode.sdc]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  if {[regexp {^\s*set\s+\w+\s+[-0-9.]+\s*$} $line]} {
    eval $line
  }
  if {[regexp {^\s*(create_clock|set_propagated_clock|set_driving_cell|set_load|set_case_analysis|set_timing_derate)\s} $line]
      && ![string match "*get_lib_cells*" $line]} {
    eval $line
  }
}

set handle [open $check_dir/flat_$corner.csv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ","] port direction clock
  if {$clock eq ""} continue
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
close $handle

write_port_timing $check_dir/model_$corner.csv
puts "view_check: done"
