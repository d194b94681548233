# ----------------------------------------------------------------
# congestion.tcl
# Routing demand of every gcell after global routing
# ----------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
read_libraries
read_db $pnr_dir/8_global_route.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "8_global_route.odb holds no gcell grid"
}

# Signal layers by direction
lassign [split $signal_layers -] low high
set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getName] eq $low} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
  if {[$layer getName] eq $high} {
    break
  }
}

set xs [$grid getGridX]
set ys [$grid getGridY]
lassign [lmap value [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] {expr {$value}}] die_x die_y
lappend xs $die_x
lappend ys $die_y

set out [open $pnr_dir/congestion.tsv w]
puts $out "x0\ty0\tx1\ty1\th_usage\th_capacity\tv_usage\tv_capacity"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set sums [dict create HORIZONTAL {0 0} VERTICAL {0 0}]
    foreach layer $layers {
      lassign [dict get $sums [$layer getDirection]] usage capacity
      dict set sums [$layer getDirection] [list [expr {$usage + [$grid getUsage $layer $i $j]}] \
        [expr {$capacity + [$grid getCapacity $layer $i $j]}]]
    }
    puts $out [format "%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s" \
      [ord::dbu_to_microns [lindex $xs $i]] [ord::dbu_to_microns [lindex $ys $j]] \
      [ord::dbu_to_microns [lindex $xs [expr {$i + 1}]]] [ord::dbu_to_microns [lindex $ys [expr {$j + 1}]]] \
      [join [dict get $sums HORIZONTAL] "\t"] [join [dict get $sums VERTICAL] "\t"]]
  }
}
close $out
puts "congestion: [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] gcells on [llength $layers] layers"
