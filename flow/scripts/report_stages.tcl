# Recurrence stage slack

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage $::env(STAGE_DB)
set_flow_settings
set ::flow_timing 1
# A database with a clock tree is timed with propagated clocks
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics_of $::env(STAGE_DB)

# Collect the end pins of each stage
source $::env(STAGE_LIST)
set end_pins [recurrence_stage_pins]

# Take the worst setup slack at the slow corner over each stage's end pins
set report [open $::report_dir/stage_slack.rpt w]
set line [format "%-8s %8s %10s  %s" stage endpoints "slack ps" "worst endpoint"]
puts $line
puts $report $line
set worst_list {}
foreach {stage pattern} $::recurrence_stages {
  set count [llength [dict get $end_pins $stage]]
  if {$count == 0} {
    close $report
    fail "stage $stage: no endpoint matches $pattern"
  }
  set worst 1e30
  set worst_pin ""
  foreach name [dict get $end_pins $stage] {
    set pin [get_pins $name]
    if {$pin eq ""} {
      close $report
      fail "stage $stage: pin $name not found by the timer"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
      close $report
      fail "stage $stage: $name is not timed"
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }
  lappend worst_list $worst
  set line [format "%-8s %8d %10.1f  %s" $stage $count $worst $worst_pin]
  puts $line
  puts $report $line
}

# Hold the stages to 80 ps of one another
set spread [expr {[tcl::mathfunc::max {*}$worst_list] - [tcl::mathfunc::min {*}$worst_list]}]
set verdict [expr {$spread <= 80.0 ? "PASS" : "FAIL"}]
set line [format "Spread of stage slack: %.1f ps against 80 ps: %s" $spread $verdict]
puts $line
puts $report $line
close $report
if {$verdict ne "PASS"} {
  puts "stage balance: $verdict"
  exit 2
}
