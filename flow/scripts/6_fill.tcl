# Fill cells

source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/6_eco.odb

# Fill every gap in the rows with decap and filler cells
set fill_cells {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {LVT L SLVT SL RVT R} $vt]
  foreach cell $::env(FILL_CELL_NAMES) {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supply_pins
write_stage 6_fill 0
