# ----------------------------------------------------------------
# clock_balance.tcl
# Mean clock arrival of each root branch
# ----------------------------------------------------------------

# Registers behind a clock net, through buffers, inverters and clock gates
proc clock_registers_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV|HB)} $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[clock_registers_behind [$output getNet]]
        }
      }
    } elseif {$pin eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

# The net that the clock port's first buffer drives
proc clock_root_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  error "clock_balance: no buffer on port $port"
}

proc clock_mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

# Writes the table of root branches of port's clock, each against the
# mean of all its registers, and returns the largest deviation in ps.
# The early arrival stands for the fast corner, whose hold it sets.
proc root_branch_balance {port file {property arrival_min_rise}} {
  set root [clock_root_net $port]
  set all [clock_registers_behind $root]
  set mean [clock_mean_arrival $all $property]
  set worst 0.0
  set handle [open $file w]
  puts $handle [format "%-32s %-20s %9s %10s %10s" branch cell registers "mean ps" "vs clk ps"]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pins [clock_registers_behind [$output getNet]]
      }
    }
    if {$pins eq {}} {
      puts $handle [format "%-32s %-20s %9d %10s %10s" [$inst getName] [[$inst getMaster] getName] 0 - -]
      continue
    }
    set branch [clock_mean_arrival $pins $property]
    set deviation [expr {$branch - $mean}]
    if {abs($deviation) > abs($worst)} {
      set worst $deviation
    }
    puts $handle [format "%-32s %-20s %9d %10.1f %+10.1f" [$inst getName] [[$inst getMaster] getName] \
      [llength $pins] $branch $deviation]
  }
  puts $handle [format "%-32s %-20s %9d %10.1f" "all registers" - [llength $all] $mean]
  close $handle
  return $worst
}
