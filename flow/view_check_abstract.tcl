# ----------------------------------------------------------------
# view_check_abstract.tcl
# LEF abstract and timing models read into a parent
# ----------------------------------------------------------------

set flow_dir  $::env(FLOW_DIR)
set lib_dir   $::env(LIB_DIR)
set pnr_dir   $::env(PNR_DIR)
set check_dir $::env(CHECK_DIR)
source $flow_dir/settings/common.tcl

# The technology LEF leads the list, and the parent needs no cells.
set handle [open $lib_dir/$lef_list]
read_lef [lindex [split [read $handle] "\n"] 0]
close $handle
read_lef $pnr_dir/$design_top.lef

# Reading both corners is safe here, since no view is written.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $pnr_dir/${design_top}_$corner.lib
}
read_verilog $check_dir/parent.v
link_design ${design_top}_parent

set block [ord::get_db_block]
set master [[$block findInst u_block] getMaster]
puts [format "view_check: %s is %s, %.3f x %.3f um, %d pins" [$master getName] \
  [$master getType] [ord::dbu_to_microns [$master getWidth]] \
  [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
puts "view_check: done"
