# ----------------------------------------------------------------
# draw.tcl
# Layout picture of the finished block
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/settings/common.tcl
set handle [open $::env(LIB_DIR)/$lef_list]
foreach lef [split [read $handle] "\n"] {
  if {$lef ne {}} {
    read_lef $lef
  }
}
close $handle
read_def $::env(PNR_DIR)/10_finish.def

# About 0.3 um a pixel keeps the picture under 1000 pixels wide.
save_image -resolution 0.45 $::env(PNR_DIR)/$design_top.png
