# Run r33 probe: cell area by 10 um row band in the spine (S) and the edge columns (W, E) of a top database.
# Usage: DB=build/burin_bm/4_cts.odb openroad -no_init -exit runs/r33-row-density.tcl
read_db $::env(DB)
set block [ord::get_db_block]
array set area {}
array set count {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [string match fake* [$m getName]]} continue
  if {[string match FILL* [$m getName]] || [string match TAP* [$m getName]]} continue
  set b [$inst getBBox]
  set y [expr {([$b yMin]+[$b yMax])/2000.0}]
  set x [expr {([$b xMin]+[$b xMax])/2000.0}]
  set yb [expr {int($y/10)}]
  set xb [expr {$x < 59 ? "W" : ($x > 411 ? "E" : "S")}]
  set a [expr {[$m getWidth]*[$m getHeight]/1e6}]
  set k $xb,$yb
  if {![info exists area($k)]} {set area($k) 0; set count($k) 0}
  set area($k) [expr {$area($k)+$a}]
  incr count($k)
}
foreach k [lsort -dictionary [array names area]] {
  lassign [split $k ,] xb yb
  set w [expr {$xb eq "S" ? 352.0 : 58.0}]
  puts [format "%s y %3d-%3d  cells %6d  area %8.1f  density %.2f" $xb [expr {$yb*10}] [expr {$yb*10+10}] $count($k) $area($k) [expr {$area($k)/($w*10)}]]
}
