# Core reset tied off

source tests/faults/database.tcl

set database build/sora_btag/6_final.odb
set block [read_built $database]

# Add a tie-high cell and its net
set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
if {$master eq "NULL"} {
  puts "FAIL: no TIEHIx1_ASAP7_75t_L master"
  exit 1
}
set tie [odb::dbInst_create $block $master fault_core_rst_tie]
set tied [odb::dbNet_create $block fault_core_rst_tied]
[$tie findITerm H] connect $tied

# Move every load of core_rst_n onto it, so that the core never sees its reset asserted
set port [$block findBTerm core_rst_n]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL: no core_rst_n net in $database"
  exit 1
}
set loads [[$port getNet] getITerms]
if {[llength $loads] == 0} {
  puts "FAIL: core_rst_n drives nothing in $database"
  exit 1
}
foreach iterm $loads {
  puts "Tying [[$iterm getInst] getName]/[[$iterm getMTerm] getName] high, off core_rst_n"
  $iterm disconnect
  $iterm connect $tied
}
replace_built $database
