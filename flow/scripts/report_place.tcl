# Placement reports

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]

# Count what was placed
set placed 0
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $::env(TAP_CELL)} {
    incr taps
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr placed
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]

# Count the spare cells and their spread: by kind, by clock for the flops, and the largest distance
# from any point of the core to the nearest spare flop
set spares [dict create]
set spare_flops {}
set spare_clocks [dict create]
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]] || [[$inst getMaster] getName] eq $::env(SPARE_TIE_CELL)} {
    continue
  }
  dict incr spares [[$inst getMaster] getName]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend spare_flops [list $x $y]
    dict incr spare_clocks [[[$inst findITerm CLK] getNet] getName]
  }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $spares]]
if {$spare_count == 0} {
  fail "no spare cells with the prefix $::env(SPARE_PREFIX)"
}
set reach 0
for {set gx [$core xMin]} {$gx <= [$core xMax]} {incr gx [dbu 2.0]} {
  for {set gy [$core yMin]} {$gy <= [$core yMax]} {incr gy [dbu 2.0]} {
    set nearest -1
    foreach point $spare_flops {
      set distance [expr {abs([lindex $point 0] - $gx) + abs([lindex $point 1] - $gy)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set reach [expr {max($reach, $nearest)}]
  }
}

set summary [open $report_dir/3_place_summary.rpt w]
foreach line [list \
  [format "Placed instances: %d (without %d taps and 4 macros)" $placed $taps] \
  [format "Spare cells: %d (%.2f%% of placed instances): %s" $spare_count [expr {100.0 * $spare_count / $placed}] \
    [join [lmap {name count} $spares {format "%d %s" $count $name}] ", "]] \
  [format "Spare flops by clock: %s; every core point within %.1f um (Manhattan) of a spare flop" \
    [join [lmap {name count} $spare_clocks {format "%d on %s" $count $name}] ", "] [microns $reach]] \
  [format "Cell area: %.1f um2 with taps, macro area %.1f um2" $cell_area $macro_area] \
  [format "Utilization: %.1f%% of %.1f um2 core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]] {
  puts $line
  puts $summary $line
}

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
foreach corner {slow fast} {
  set wns [sta::worst_slack -corner $corner -max]
  set tns [sta::total_negative_slack -corner $corner -max]
  set line [format "Setup at %s: worst slack %.1f ps, TNS %.1f ps" $corner $wns $tns]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $report_dir/3_place_setup.rpt
report_checks -path_delay min -corner fast -digits 1 > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

# Name the units that the worst paths cross
proc unit_of {pin_name} {
  set inst [file dirname $pin_name]
  if {[regexp {^([^/.]+)[/.]} $inst -> unit]} {
    return $unit
  }
  return top
}
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0 199]
set path_report [open $report_dir/3_place_paths.rpt w]
puts $path_report [format "%9s  %-44s %-44s %s" slack_ps startpoint endpoint units]
set crossings [dict create]
set failing 0
foreach path_end $paths {
  # Pins run from the endpoint back to the clock source: keep the data part, from the launch clock pin
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[regexp {/(CLK|clk|rclk|wclk)$} [get_full_name [lindex $pins $i]]]} {
      set start $i
    }
  }
  set pins [lrange $pins $start end]
  set units {}
  foreach pin $pins {
    set unit [unit_of [get_full_name $pin]]
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$slack < 0} {
    dict incr crossings [join $units " > "]
    incr failing
  }
  puts $path_report [format "%9.1f  %-44s %-44s %s" $slack [get_full_name [lindex $pins 0]] \
    [get_full_name [lindex $pins end]] [join $units " > "]]
}
close $path_report
puts "Failing endpoints among the worst 200, by the units their paths cross: $failing"
foreach {units count} [lsort -stride 2 -index 1 -integer -decreasing $crossings] {
  puts [format "  %4d  %s" $count $units]
}

# Worst slack at the registers of each unit
set units [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([^/]+)/} [$inst getName] -> unit]} {
    dict set units $unit 1
  }
}
puts "Worst setup slack at the slow corner by capturing unit:"
foreach unit [lsort [dict keys $units]] {
  set worst [find_timing_paths -path_delay max -corner slow -to [get_cells -hierarchical $unit/*] -group_path_count 1]
  if {[llength $worst] > 0} {
    set slack [tcl::mathfunc::min {*}[lmap path_end $worst {sta::time_sta_ui [$path_end slack]}]]
    puts [format "  %-20s %9.1f ps" $unit $slack]
  }
}

# Estimate congestion by global routing; the database is not written again
global_route -allow_congestion -congestion_report_file $report_dir/3_place_congestion.rpt -verbose
