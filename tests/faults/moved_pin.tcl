# Moved pin

source tests/faults/database.tcl

set database build/sora_btag/3_place.odb
set block [read_built $database]

set port [$block findBTerm score_valid]
if {$port eq "NULL" || [llength [$port getBPins]] != 1} {
  puts "FAIL: no single pin for score_valid in $database"
  exit 1
}
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]

# Mirror the pin about the middle of the east edge, into the bus's half
set y0 [expr {[$die yMin] + [$die yMax] - [$box yMax]}]
set y1 [expr {[$die yMin] + [$die yMax] - [$box yMin]}]
puts [format "Moving score_valid on [$layer getName] from y %.3f to %.3f um" \
  [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] [expr {$y0 / double([$block getDbUnitsPerMicron])}]]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
$pin setPlacementStatus PLACED
replace_built $database
