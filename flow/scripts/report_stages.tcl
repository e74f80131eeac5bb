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

# Name each recurrence stage by the registers or macro pins that end it. The state read stage ends at
# the state and pair registers and at the selected pair values of every row, which carry the state.
# Names match both the hierarchical (u_gate/x) and the flat (u_gate.x) netlist.
set stages {
  read    {u_recur[./](state_q|pair_sum_q|pair_diff_q|g_lane\\?\[[0-9]+\\?\][./]g_row\\?\[[0-9]+\\?\][./]values_q)\\?\[}
  sum     {u_recur[./](sum_[zrv]_inv_q|lane_state_inv_q)\\?\[}
  curve   {u_gate[./](z_half_q|r_half_q|v_q|state_curve_q)\\?\[}
  product {u_gate[./](candidate_wide_q|z_gate_product_inv_q|state_product_inv_q)\\?\[}
  tanh    {u_gate[./](tanh_q|difference_q|z_digits_q|state_update_q)\\?\[}
  write   {u_state_(lo|hi)$}
}

# Collect the end pins of each stage
set block [ord::get_db_block]
array set end_pins {}
foreach {stage pattern} $stages {
  set end_pins($stage) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {stage pattern} $stages {
    if {![regexp $pattern $name]} {
      continue
    }
    if {$stage eq "write"} {
      foreach iterm [$inst getITerms] {
        if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
          lappend end_pins($stage) "$name/[[$iterm getMTerm] getName]"
        }
      }
    } else {
      lappend end_pins($stage) "$name/D"
    }
  }
}

# Take the worst setup slack at the slow corner over each stage's end pins
set report [open $::report_dir/stage_slack.rpt w]
set line [format "%-8s %8s %10s  %s" stage endpoints "slack ps" "worst endpoint"]
puts $line
puts $report $line
set worst_list {}
foreach {stage pattern} $stages {
  set count [llength $end_pins($stage)]
  if {$count == 0} {
    close $report
    fail "stage $stage: no endpoint matches $pattern"
  }
  set worst 1e30
  set worst_pin ""
  foreach name $end_pins($stage) {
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
