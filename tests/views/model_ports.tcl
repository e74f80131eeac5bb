# Port slack of the timing model in a wrapper

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
foreach liberty $::env(VIEWS_CELL_LIBERTY) {
  read_liberty $liberty
}
read_liberty $::env(VIEWS_LIBERTY)
read_verilog $::env(VIEWS_WRAPPER)
link_design sora_btag_wrapper
read_sdc $::env(VIEWS_WRAPPER_SDC)
set out [open $::env(VIEWS_OUT)/model_ports.txt w]

# Record the abstract's pins
set master [[ord::get_db] findMaster sora_btag]
if {$master eq "NULL"} {
  error "no sora_btag in $::env(VIEWS_LEF)"
}
foreach mterm [$master getMTerms] {
  puts $out "LEFPIN [$mterm getName]"
}

# Record the worst setup and hold slack at every port
set count 0
foreach port [get_ports *] {
  puts $out "PORT model [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  incr count
}
puts $out "DONE $count"
close $out
puts "Wrote the slack of $count ports"
