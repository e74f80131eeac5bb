# Targets that the sign-off command does not measure

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_timing.tcl
read_stage $::env(TARGETS_DB)
set_flow_settings
set ::clock_tree_built 1
set ::flow_timing 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics_of $::env(TARGETS_DB)

set block [ord::get_db_block]
set report [open $::report_dir/targets.rpt w]
set missed 0

proc result {name figure verdict} {
  global report missed
  set line [format "%-34s %-40s %s" $name $figure $verdict]
  puts $line
  puts $report $line
  if {$verdict eq "FAIL"} {
    incr missed
  }
}

# Count logic cells by threshold voltage, leaving out taps, fill and decap
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$total == 0} {
  fail "no logic cells in $::env(TARGETS_DB)"
}
set share [expr {100.0 * $slvt / $total}]
result "SLVT share (at most 35%)" [format "%.1f%% of %d cells" $share $total] \
  [expr {$share <= 35.0 ? "PASS" : "FAIL"}]

# Measure the starting utilization on the floorplan database beside this one
set floorplan_db [file join [file dirname $::env(TARGETS_DB)] 2_floorplan.odb]
if {![file exists $floorplan_db]} {
  fail "missing $floorplan_db for the starting utilization"
}
set final_core [$block getCoreArea]
set core_um2 [expr {[microns [$final_core dx]] * [microns [$final_core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set final_pct [expr {100.0 * $used / $core_um2}]
set start_log [file join [file dirname $::env(TARGETS_DB)] reports 2_floorplan.rpt]
if {![file exists $start_log]} {
  fail "missing $start_log for the starting utilization"
}
set start_text [read [set handle [open $start_log]]]
close $handle
if {![regexp {Cell and macro area: [0-9.]+ um2, ([0-9.]+)% of the core} $start_text -> start_pct]} {
  fail "no utilization line in $start_log"
}
result "Utilization at the start (52%)" [format "%.1f%%" $start_pct] \
  [expr {abs($start_pct - 52.0) <= 1.0 ? "PASS" : "FAIL"}]
result "Utilization now" [format "%.1f%% of %.0f um2" $final_pct $core_um2] "measured"

# Register clock arrivals: late at the slow corner, early at the fast corner
set arrivals [register_clock_arrivals]
foreach clock {core_clk ring_clk} {
  foreach corner {slow fast} {
    if {![dict exists $arrivals [list $clock $corner]]} {
      fail "no registers found on $clock"
    }
    set values [dict get $arrivals [list $clock $corner]]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    result "$clock insertion delay, $corner" [format "mean %.1f ps, %d registers" $mean [llength $values]] "measured"
    result "$clock register skew, $corner (30 ps)" [format "%.1f ps" [expr {$most - $least}]] \
      [expr {$most - $least <= 30.0 ? "PASS" : "FAIL"}]
  }
}

close $report
puts "Wrote $::report_dir/targets.rpt"
if {$missed > 0} {
  puts "targets: $missed missed"
  exit 2
}
puts "targets: all met"
