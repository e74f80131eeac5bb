# Global route

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_timing.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/4_cts.odb

set block [ord::get_db_block]

# Route with a quarter of each layer's tracks held back for the detailed router
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global_route writes a congestion report only where congestion remains, so drop the reports of an
# earlier run first: a stale one would be read as overflow of this run
file delete {*}[glob -nocomplain $report_dir/5_grt_congestion*.rpt]

pin_access
# With GRT_ALLOW_OVERFLOW = 1 a run goes on past overflow, which is then reported as a miss below
set allow_overflow [expr {[info exists ::env(GRT_ALLOW_OVERFLOW)] && $::env(GRT_ALLOW_OVERFLOW)}]
global_route -congestion_report_file $report_dir/5_grt_congestion.rpt -verbose \
  {*}[expr {$allow_overflow ? "-allow_congestion" : ""}]

# Repair slew and capacitance, then timing, on the global routes
estimate_parasitics -global_routing
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 $scan_enable
global_route -start_incremental
fence_stage_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_design.rpt

# Balance the clock trees on the global routes before timing repair (GRT_BALANCE, off by default)
if {$::env(GRT_BALANCE)} {
  set ::balance_on_routes 1
  source $::env(FLOW_SCRIPTS)/cts_balance.tcl
  estimate_parasitics -global_routing
  report_clock_arrivals 5_grt_balanced
}

estimate_parasitics -global_routing
report_stage_timing 5_grt_before_repair
# Setup repair here removes no buffer: in R20 its one buffer removal merged two branches of the input
# unit's phase fan-out behind one BUFx5 (41 loads at the clock-tree stage, 69 here), which left 38
# pins over the slew limit after this stage's slew repair and 45 at sign-off (runs record R21)
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_passes $::env(SETUP_MAX_PASSES) -max_iterations $::env(SETUP_MAX_ITERATIONS) \
    -skip_buffer_removal -verbose
}
if {$::env(HOLD_REPAIR)} {
  repair_hold
}
global_route -start_incremental
fence_stage_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_timing.rpt

# Repair slew again on the final routes. Timing repair, hold buffers and the rerouting after them
# left 41 pins over the limit on these estimates in the R08 rebuild, which the first pass had cleared.
for {set pass 1} {$pass <= $::env(GRT_SLEW_PASSES)} {incr pass} {
  estimate_parasitics -global_routing
  set slew_violations [sta::max_slew_violation_count]
  puts "Slew repair pass $pass on the global routes: $slew_violations pins over the limit"
  if {$slew_violations == 0 && $pass > 1} {
    break
  }
  unset_case_analysis $scan_enable
  repair_design -slew_margin $::env(GRT_FINAL_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  set_case_analysis 0 $scan_enable
  global_route -start_incremental
  fence_stage_buffers
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_slew_$pass.rpt
}
estimate_parasitics -global_routing
puts "Slew after global route repair: [sta::max_slew_violation_count] pins over the limit"

# Repair hold again if the slew passes took any path under the hold margin. On R20's clock-tree
# database (trial at 3 threads, runs record R21) a pass buffered the far loads of a scan flop's output
# and left its scan hop to the next flop at +1.0 ps at the fast corner, against +10.0 ps before it.
if {$::env(HOLD_REPAIR) && $::env(GRT_SLEW_PASSES) > 0} {
  set hold_worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
  puts [format "Hold after the slew passes: %.1f ps" $hold_worst]
  if {$hold_worst < $::env(HOLD_MARGIN)} {
    repair_hold
    global_route -start_incremental
    fence_stage_buffers
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_hold.rpt
    estimate_parasitics -global_routing
    puts "Slew after the hold repair: [sta::max_slew_violation_count] pins over the limit"
  }
}

# Antennas, where the kit's rules give any
set antenna_violations [check_antennas -report_file $report_dir/5_grt_antennas.rpt]
puts "Antenna check after global route: $antenna_violations nets"
if {$antenna_violations > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# Stop on any overflow left in the congestion reports. global_route stops on overflow itself and
# writes a report only where congestion remains, so finding none is the clean case.
set congestion_reports [glob -nocomplain $report_dir/5_grt_congestion*.rpt]
puts "Congestion reports written: [llength $congestion_reports]"
foreach file $congestion_reports {
  set handle [open $file]
  set markers [regexp -all -line {violation type} [read $handle]]
  close $handle
  puts "Congestion report [file tail $file]: $markers overflow markers"
  if {$markers > 0 && $allow_overflow} {
    puts "MISS: global route overflow in [file tail $file] ($markers global cells), run goes on (GRT_ALLOW_OVERFLOW)"
  } elseif {$markers > 0} {
    fail "global route overflow in [file tail $file]"
  }
}

estimate_parasitics -global_routing
report_clock_arrivals 5_grt
report_stage_timing 5_grt
write_guides $::build_dir/5_grt.guide

global_connect
check_supply_pins
check_placement -verbose
write_stage 5_grt
