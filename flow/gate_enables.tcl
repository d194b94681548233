# ----------------------------------------------------------------
# gate_enables.tcl
# Slack of the SRAM clock gate enables
# ----------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl
load_stage 10_finish $::env(GATE_SDC)
set_propagated_clock [all_clocks]
derate_macros
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/$::env(GATE_SPEF)
}

set block [ord::get_db_block]
set out [open $::env(GATE_OUT) w]
puts $out [format "%-72s %-6s %-52s %9s %9s" "macro clock pin" gate "enable from" "setup ps" "hold ps"]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no clock gate"
    }
    set enable [get_pins [$gate getName]/ENA]
    set setup [find_timing_paths -to $enable -path_delay max -corner slow]
    set hold [find_timing_paths -to $enable -path_delay min -corner fast]
    if {$setup eq "" || $hold eq ""} {
      error "the enable of [$gate getName] is not timed"
    }
    set start [get_full_name [[lindex $setup 0] startpoint]]
    regsub {\.u_macro$} [string map {\\ {}} [$inst getName]] {} macro
    regsub {(\$_\w+)?/(CLK|QN|Q)$} [string map {\\ {}} $start] {} start
    puts $out [format "%-72s %-6s %-52s %9.1f %9.1f" $macro/[[$iterm getMTerm] getName] \
      [regsub {_ASAP7.*} [[$gate getMaster] getName] {}] $start \
      [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
    incr count
  }
}
close $out
puts "gate enables: $count SRAM clock gates"
