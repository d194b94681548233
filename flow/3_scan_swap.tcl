# ----------------------------------------------------------------
# 3_scan_swap.tcl
# Plain flip-flops to their SDFH scan twins
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
load_stage 2_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc twin_of {master_name} {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base vt]} {
    return {}
  }
  foreach {plain scan} $::scan_flop_twins {
    if {$base eq $plain} {
      return ${scan}_$vt
    }
  }
  return {}
}

# SDFH has only QN. A flop that drove Q gets an inverter behind QN, so
# the function is unchanged.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set twin [twin_of [$old_master getName]]
  if {$twin eq {}} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "scan twin $twin is not in the libraries"
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $master ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {$pin eq "Q"} {
      set qn_net [odb::dbNet_create $block ${name}__qn]
      [$scan findITerm QN] connect $qn_net
      set inverter [odb::dbInst_create $block [$db findMaster $scan_output_inverter] ${name}__qinv]
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "scan swap: $swapped flops, $inverted with an output inverter"

# Plain flops that are left have no twin and would break the chains.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {$plain ne {}} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

connect_supplies
save_stage 3_scan_swap
