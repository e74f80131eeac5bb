# Cut scan chain

source tests/faults/database.tcl

set database build/sora_btag/6_final.odb
set block [read_built $database]

# Pick the middle scan flop by name
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  puts "FAIL: no scan flop in $database"
  exit 1
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]

# Take its scan input off the chain
set si [$victim findITerm SI]
if {[$si getNet] eq "NULL"} {
  puts "FAIL: SI of [$victim getName] is already open"
  exit 1
}
puts "Disconnecting SI of [$victim getName] from [[$si getNet] getName]"
$si disconnect
replace_built $database
