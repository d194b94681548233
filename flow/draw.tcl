# ----------------------------------------------------------------
# draw.tcl
# Layout and density pictures of the finished block
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/settings/common.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/spares.tcl

set draw_dir $::env(PNR_DIR)
if {[info exists ::env(DRAW_OUT)]} {
  set draw_dir $::env(DRAW_OUT)
}
set layout_image  $draw_dir/$design_top.png
set density_image $draw_dir/${design_top}_density.png
file mkdir $draw_dir
file delete -force $layout_image $density_image

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
# The routed database is written by a newer schema than this OpenROAD
# reads, so the picture comes from the final DEF.
set handle [open $::env(LIB_DIR)/$lef_list]
foreach lef [split [read $handle] "\n"] {
  if {$lef ne {}} {
    read_lef $lef
  }
}
close $handle
read_def $::env(PNR_DIR)/10_finish.def

# ----------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------
# Display controls, highlights and labels only work inside the GUI, so
# the views run in an offscreen GUI session that closes when done.
gui::show "source $::env(FLOW_DIR)/draw_view.tcl" false

foreach image [list $layout_image $density_image] {
  if {![file exists $image]} {
    error "$image was not written"
  }
  puts "wrote $image [file size $image] bytes"
}
