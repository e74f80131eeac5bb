# Cell density by 5 um bin (standard-cell area over bin area, macros left out) of the database named
# by DENSITY_ODB, as a histogram and the densest bins. Runs record R12 used it on each trial's
# 3_gpl, 3_place, 4_cts and 5_grt databases. Run with: openroad -exit -no_init runs/r12_density.tcl
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set bin 5000
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
  set cell [expr {([$box xMax] - [$box xMin]) / 1000.0 * ([$box yMax] - [$box yMin]) / 1000.0}]
  if {![info exists area($key)]} {
    set area($key) 0
  }
  set area($key) [expr {$area($key) + $cell}]
}
set rows {}
foreach key [array names area] {
  lappend rows [list $key [expr {$area($key) / 25.0 * 100}]]
}
puts "Density of $::env(DENSITY_ODB): [llength $rows] bins that hold cells"
set hist {}
foreach row $rows {
  dict incr hist [expr {min(int([lindex $row 1] / 10) * 10, 100)}]
}
foreach p [lsort -integer [dict keys $hist]] {
  puts [format "  %3d%%%s: %d bins" $p [expr {$p == 100 ? " and over" : " to [expr {$p + 10}]%"}] [dict get $hist $p]]
}
puts "Densest bins (x, y in 5 um steps):"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 7] {
  puts [format "  %-8s %.1f%%" [lindex $row 0] [lindex $row 1]]
}
