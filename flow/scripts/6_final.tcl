# Final database, netlist and DEF

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_timing.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/6_fill.odb

set block [ord::get_db_block]
global_connect
check_supply_pins
check_placement -verbose

# Synthesis flattens the two-dimensional register arrays that FLATTENED_FLOPS names into names such as
# selects_q[1][k], which the RTL also uses, for other bits (lane 1, row k). The sign-off rtl check pairs
# registers by such names and then reports them as different (runs record R06). Give those flops names
# that the RTL does not use; the cells, nets and layout stay as they are.
foreach array $::env(FLATTENED_FLOPS) {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $array $name] != 0} {
      continue
    }
    set tail [string range $name [string length $array] end]
    if {[regexp {^\\?\[(\d+)\\?\]\\?\[(\d+)\\?\](.*)$} $tail -> high low rest]} {
      $inst rename "${array}_flat_${high}_${low}$rest"
      incr renamed
    }
  }
  if {$renamed == 0} {
    fail "FLATTENED_FLOPS names $array, but no flop of that name is in the database"
  }
  puts "Renamed $renamed flops of $array"
}

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_stage 6_final 0
write_def $::build_dir/6_final.def

# Leave cells without logic (fill, taps) out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::build_dir/6_final.v
puts "Wrote $::build_dir/6_final.def and $::build_dir/6_final.v ([llength $physical] physical-only cells left out)"

# Time on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::build_dir/6_final.spef
}
report_clock_arrivals 6_final
report_stage_timing 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
