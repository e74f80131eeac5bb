# Detailed route

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_timing.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/5_grt.odb

set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "5_grt.odb holds no global routes"
}

# Route on the global guides
set drc_report $report_dir/5_drt_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -output_maze $::build_dir/5_drt_maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "Detailed route: $violations violations left"

set antenna_violations [check_antennas -report_file $report_dir/5_drt_antennas.rpt]
puts "Antenna check after detailed route: $antenna_violations nets"

set file [open $report_dir/5_drt_drc_count.rpt w]
puts $file "Router violations: $violations"
puts $file "Antenna nets: $antenna_violations"
close $file

# Write the routes before extraction, which drops the router's patches
write_stage 5_drt 0

# Time on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::build_dir/5_drt.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::build_dir/5_drt.spef
}
report_clock_arrivals 5_drt
report_stage_timing 5_drt

if {$violations > 0} {
  puts "FAIL: $violations router violations remain, see $drc_report"
}
