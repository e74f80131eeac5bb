# SRAM enable on during shift

source tests/faults/database.tcl

set database build/sora_btag/6_final.odb
set block [read_built $database]

# Find the first track buffer by name
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] == 0} {
  puts "FAIL: no fakeram7_128x64 in $database"
  exit 1
}
set sram [$block findInst [lindex [lsort $buffers] 0]]
set enable [$sram findITerm ce_in]

# Drive its chip enable from scan_en, which is high in every shift cycle
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  puts "FAIL: no scan_en net in $database"
  exit 1
}
set old [expr {[$enable getNet] eq "NULL" ? "nothing" : [[$enable getNet] getName]}]
puts "Moving [$sram getName]/ce_in from $old to [$scan_en getName]"
$enable disconnect
$enable connect $scan_en
replace_built $database
