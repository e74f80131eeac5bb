# Detailed placement

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(BUILD_DIR)/3_scan_stitch.odb

set block [ord::get_db_block]

# Repair slew, capacitance and fanout, then legalize. Case analysis holds scan_en at 0, and
# repair_design leaves a constant net alone, so the scan enable tree is repaired with it lifted.
estimate_parasitics -placement
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_design -verbose
set_case_analysis 0 $scan_enable
set_placement_padding -global -left 0 -right 0
fence_stage_buffers
detailed_placement
mirror_cells
check_placement -verbose
puts "Legal placement: check_placement clean"

# Hold the bus stages in their strips
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
        [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  puts "Fence [$group getName]: [llength [$group getInsts]] cells, $outside outside"
  if {$outside > 0} {
    fail "$outside cells of [$group getName] lie outside their strip"
  }
}

# Supplies of the new cells
check_macros
global_connect
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid check of $net: $message"
  }
}
check_constraints
write_stage 3_place
