# Stage timing summary

# Write setup and hold at both corners to reports/NAME_timing.rpt and the log
proc report_stage_timing {name} {
  set report [open $::report_dir/${name}_timing.rpt w]
  foreach corner {slow fast} {
    set wns [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" \
      $name $corner $wns $tns $hold]
    puts $line
    puts $report $line
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -digits 1 \
    > $::report_dir/${name}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 \
    > $::report_dir/${name}_hold.rpt
}

# Clock of each register: the clock port whose tree reaches its clock pin, through buffers, inverters
# and clock gates. A dict from register name to clock port.
proc register_clocks {} {
  set block [ord::get_db_block]
  set clocks [dict create]
  foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on clock port $port"
    }
    set front [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $front] > 0} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
              dict set clocks [$inst getName] $port
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $clocks
}

# Clock arrival at each register's clock pin, in ps: a dict of {clock corner} to a list, late
# arrivals at the slow corner and early ones at the fast corner
proc register_clock_arrivals {} {
  set arrivals [dict create]
  set clocks [register_clocks]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $clocks $name]} {
      fail "register $name is reached by no clock port"
    }
    set clock [dict get $clocks $name]
    set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    if {[llength $pin] != 1} {
      fail "register $name has no single clock pin"
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "register $name has no clock arrival at the $corner corner"
      }
      dict lappend arrivals [list $clock $corner] $value
    }
  }
  return $arrivals
}

# Register clock arrivals: insertion delay (mean, least, most) and the spread over each clock's registers
proc report_clock_arrivals {name} {
  set report [open $::report_dir/${name}_clocks.rpt w]
  set line [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner registers "mean ps" "least ps" \
    "most ps" "spread ps"]
  puts $line
  puts $report $line
  dict for {key values} [register_clock_arrivals] {
    lassign $key clock corner
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-10s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
      $mean $least $most [expr {$most - $least}]]
    puts $line
    puts $report $line
  }
  close $report
  report_clock_skew -setup -digits 1 >> $::report_dir/${name}_clocks.rpt
  report_clock_skew -hold -digits 1 >> $::report_dir/${name}_clocks.rpt
}
