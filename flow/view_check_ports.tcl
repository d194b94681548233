# ----------------------------------------------------------------
# view_check_ports.tcl
# Library lists and port timing for the view check
# ----------------------------------------------------------------

proc read_list {path} {
  set handle [open $path]
  set files [lsearch -all -inline -not [split [read $handle] "\n"] {}]
  close $handle
  return $files
}

# Figures count from the clock edge at the block's clock pin and leave
# out uncertainty, so flat timing and a timing model compare directly.
# Bounded crossings (set_max_delay) are no port timing and are skipped.

proc worst_port_end {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    if {[$end is_unconstrained] || [$end is_path_delay]} continue
    if {$direction eq "input" && ![$end is_check]} continue
    if {$direction eq "output" && ![$end is_output_delay]} continue
    set launch [get_property $end startpoint_clock]
    if {$launch eq "" || [get_name $launch] ne [get_name [$end target_clk]]} continue
    if {$worst eq {} || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# The path's tag names the launching clock and its edge.
proc launch_edge_time {end} {
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [[$end path] tag] -> name mark]} {
    error "no launching clock edge in the tag of the path to [get_full_name [$end pin]]"
  }
  set clock [sta::find_clock $name]
  return [lindex [$clock waveform] [expr {$mark eq "^" ? 0 : 1}]]
}

proc picoseconds {seconds} {
  return [format "%.2f" [expr {$seconds * 1e12}]]
}

# Input: setup = data delay + setup time - capture clock delay, hold
# alike. Output: arrival after the launching edge, late and early.
proc port_figures {port direction} {
  set clock ""
  set figures {}
  foreach side {max min} {
    set end [worst_port_end $port $direction $side]
    if {$end eq {}} {
      lappend figures ""
      continue
    }
    set clock [get_name [$end target_clk]]
    if {$direction eq "input"} {
      set start [[$end path] start_path]
      set delay [expr {[$end data_arrival_time] - [$start arrival]}]
      set capture [$end target_clk_delay]
      if {$side eq "max"} {
        lappend figures [picoseconds [expr {$delay + [$end margin] - $capture}]]
      } else {
        lappend figures [picoseconds [expr {$capture + [$end margin] - $delay}]]
      }
    } else {
      lappend figures [picoseconds [expr {[$end data_arrival_time] - [launch_edge_time $end]}]]
    }
  }
  return [list $clock {*}$figures]
}

proc write_port_timing {path} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set handle [open $path w]
  puts $handle "port,direction,clock,setup,hold,clock_to_out_max,clock_to_out_min"
  set count 0
  set names [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]
  foreach port [lsort -dictionary $names] {
    if {$port in $clock_ports} continue
    set direction [get_property [get_ports $port] direction]
    lassign [port_figures [get_ports $port] $direction] clock late early
    if {$direction eq "input"} {
      puts $handle "$port,$direction,$clock,$late,$early,,"
    } else {
      puts $handle "$port,$direction,$clock,,,$late,$early"
    }
    incr count
  }
  close $handle
  puts "view_check: $count ports written to $path"
}
