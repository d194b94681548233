# ----------------------------------------------------------------
# common.tcl
# Library loading and stage hand-over for every stage
# ----------------------------------------------------------------

set flow_dir $::env(FLOW_DIR)
set lib_dir  $::env(LIB_DIR)
set pnr_dir  $::env(PNR_DIR)

# The floorplan's own folder follows the shared settings.
set floorplan_name [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "block"}]
if {![file isdirectory $flow_dir/settings/$floorplan_name]} {
  error "no settings folder for floorplan $floorplan_name"
}
foreach settings_file [concat [lsort [glob $flow_dir/settings/*.tcl]] \
                              [lsort [glob $flow_dir/settings/$floorplan_name/*.tcl]]] {
  source $settings_file
}
set_thread_count $thread_count

proc lib_list {name} {
  set path $::lib_dir/$name
  if {![file exists $path]} {
    error "library list $path is missing: run make lib"
  }
  set handle [open $path]
  set files [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  if {$files eq {}} {
    error "library list $path is empty"
  }
  return $files
}

# The technology LEF leads the list.
proc read_libraries {} {
  foreach lef [lib_list $::lef_list] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat [lib_list $::slow_lib_list] [lib_list $::macro_lib_list]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [lib_list $::fast_lib_list] [lib_list $::macro_lib_list]] {
    read_liberty -corner fast $lib
  }
  set_dont_use [concat $::dont_use_cells $::dont_use_seq_slvt]
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

proc set_parasitics {} {
  source $::flow_dir/layer_rc.tcl
}

# The tool include may name timer settings of the router's own.
proc timer_settings {} {
  if {[info exists ::env(PNR_TIMER_TCL)] && $::env(PNR_TIMER_TCL) ne ""} {
    source $::env(PNR_TIMER_TCL)
  }
}

proc load_stage {name {sdc {}}} {
  read_libraries
  read_db $::pnr_dir/$name.odb
  read_sdc [expr {$sdc eq {} ? $::env(SDC_FILE) : $sdc}]
  set_parasitics
  timer_settings
}

# Spare cells stand apart from the clock tree and the scan chains.
proc is_spare {inst} {
  return [string match ${::spare_prefix}_* [$inst getName]]
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
}

# Macros' timing views are typical only, so their arcs carry the 10%
# derate that the sign-off applies to them.
proc derate_macros {} {
  foreach master $::macro_masters {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      set_timing_derate -cell_delay -late 1.10 $cells
      set_timing_derate -cell_delay -early 0.90 $cells
    }
  }
}

# Worst setup and hold over both corners into the log, and the paths
# of the slow and fast corner into the stage's reports.
proc report_corners {name} {
  puts "timing $name"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner slow -format end -group_path_count 20 \
    > $::pnr_dir/$name.setup.rpt
  report_checks -path_delay min -corner fast -format end -group_path_count 20 \
    > $::pnr_dir/$name.hold.rpt
}
