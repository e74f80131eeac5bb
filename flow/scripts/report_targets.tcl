# Targets that the sign-off command does not measure

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_timing.tcl

# Measure clock slew at TT in a session of its own, because load.tcl defines the SS and FF corners
# only. It runs before this session reads the block, so that the two blocks are never in memory together.
set typical_slews [dict create]
set session [open |[list openroad -threads [ord::thread_count] -exit -no_init \
  $::env(FLOW_SCRIPTS)/clock_slew_typical.tcl 2>@1] r]
while {[gets $session line] >= 0} {
  puts $line
  if {[regexp {^Worst clock slew, (\w+) pins: ([0-9.]+) ps at (\S+) \(([0-9]+) pins\)$} $line -> group slew pin count]} {
    dict set typical_slews $group [list $slew $pin $count]
  }
}
if {[catch {close $session} message]} {
  fail "the TT clock slew session stopped: $message"
}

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

# Clock slew at TT on every register, clock gate and SRAM clock pin
foreach {group label} {register "register clock" gate "clock gate" sram "SRAM clock"} {
  if {![dict exists $typical_slews $group]} {
    fail "no TT clock slew for the $group pins"
  }
  lassign [dict get $typical_slews $group] slew pin count
  result "$label slew, typical (60 ps)" [format "%.1f ps at %s, %d pins" $slew $pin $count] \
    [expr {$slew <= 60.0 ? "PASS" : "FAIL"}]
}

# Free scan_en for its arrivals at SS. The constraints hold it at 0 by case analysis, so the case is lifted
# here and the port starts at 0 ps on core_clk. The figures carry the constraints' 5% derate and the
# port's BUFx4 driving cell.
set spef [file rootname $::env(TARGETS_DB)].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(TARGETS_DB)]} {
  fail "no routed parasitics for the scan_en arrivals ($spef missing or older than the database)"
}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no scan_en net in $::env(TARGETS_DB)"
}
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

# Follow scan_en through its buffers and inverters to the pins that it drives
set repeater [dict create]
set repeaters 0
set sinks {}
set kinds [dict create "scan flop SE" 0 "clock gate SE" 0 other 0]
set nets [list [$port getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $repeater $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set repeater $master [expr {$cell ne "" &&
          ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
      }
      if {[dict get $repeater $master]} {
        incr repeaters
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      lappend sinks [$inst getName]/$pin
      if {[string match SDF* $master] && $pin eq "SE"} {
        dict incr kinds "scan flop SE"
      } elseif {[string match ICG* $master] && $pin eq "SE"} {
        dict incr kinds "clock gate SE"
      } else {
        dict incr kinds other
      }
    }
  }
  set nets $next
}
if {[llength $sinks] == 0} {
  fail "scan_en drives no pin in $::env(TARGETS_DB)"
}

# Read the arrival window at each driven pin at SS, rise and fall
set latest -1.0
set earliest 1e9
foreach sink $sinks {
  set pin [get_pins $sink]
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 $pin
  set text [sta::redirect_string_end]
  set windows [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text]
  if {[llength $windows] == 0} {
    fail "no scan_en arrival at $sink: $text"
  }
  foreach {-> early late} $windows {
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
}
result "scan_en pins driven" [format "%d pins: %s, through %d buffers and inverters" [llength $sinks] \
  [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "] $repeaters] "measured"
result "scan_en latest arrival, slow" [format "%.1f ps at %s" $latest $latest_pin] "measured"
result "scan_en earliest arrival, slow" [format "%.1f ps at %s" $earliest $earliest_pin] "measured"

# Ring flag crossing at SS, the data delay into the synchronizer against the bound that the SDC sets
if {![info exists ::ring_flag_bound]} {
  fail "the constraints set no ring_flag_bound"
}
set flag_pins [get_pins -hierarchical *u_ring_flag_sync/meta*/D]
if {[llength $flag_pins] != 1} {
  fail "found [llength $flag_pins] synchronizer D pins for the ring flag"
}
set flag_slack [get_property $flag_pins slack_max]
if {![string is double -strict $flag_slack] || $flag_slack > 1e20} {
  fail "the ring flag crossing is not timed"
}
result "Ring flag crossing, slow" [format "%.1f ps of %.0f ps, delay and setup (slack %.1f ps)" \
  [expr {$::ring_flag_bound - $flag_slack}] $::ring_flag_bound $flag_slack] \
  [expr {$flag_slack >= 0 ? "PASS" : "FAIL"}]

close $report
puts "Wrote $::report_dir/targets.rpt"
if {$missed > 0} {
  puts "targets: $missed missed"
  exit 2
}
puts "targets: all met"
