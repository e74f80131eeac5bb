# Register cloning

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(BUILD_DIR)/3_place.odb

set block [ord::get_db_block]
estimate_parasitics -placement
set start_wns [sta::worst_slack -corner slow -max]
set start_tns [sta::total_negative_slack -corner slow -max]

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks of a net, followed through buffers and inverters, each with its polarity (1 behind an odd
# number of inverters). Scan inputs and ports stay with the register.
proc collect_sinks {net polarity sinks_name} {
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        collect_sinks $output [expr {$kind eq "INV" ? !$polarity : $polarity}] sinks
        continue
      }
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    lappend sinks [list $iterm $polarity]
  }
}

# Split sinks into count groups of near-equal size by recursive bisection across the wider spread
proc split_sinks {sinks count} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set points {}
  foreach sink $sinks {
    lassign [center [[lindex $sink 0] getInst]] x y
    lappend points [list $sink $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $first_count / $count)}]
  set first [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_sinks $first $first_count] [split_sinks $second [expr {$count - $first_count}]]]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [center [[lindex $sink 0] getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc pin_slack {inst pin} {
  set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return 1e30
  }
  return $slack
}

# Find the registers named by the patterns
set candidates {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  foreach pattern $::env(CLONE_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      lappend candidates $inst
      break
    }
  }
}
puts "Clone candidates: [llength $candidates] registers match $::env(CLONE_PATTERNS)"
if {[llength $candidates] == 0} {
  fail "no register matches $::env(CLONE_PATTERNS)"
}

# Clone each register with enough sinks: one copy per CLONE_MAX_LOADS sinks, each copy placed at
# the centre of its group. Every copy shares the original's D, CLK, SE and SI, so it holds the same
# value in both modes and stays off the scan chain. A copy drives its group's sinks of inverted
# polarity through an inverter of its own. The group nearest the original keeps its old wiring.
set max_loads $::env(CLONE_MAX_LOADS)
set max_copies $::env(CLONE_MAX_COPIES)
set inverter [[ord::get_db] findMaster $::env(CLONE_INVERTER)]
set records {}
set skipped 0
foreach inst $candidates {
  set name [$inst getName]
  set output [output_iterm $inst]
  set net [$output getNet]
  set output_pin [[$output getMTerm] getName]
  set sinks {}
  collect_sinks $net 0 sinks
  set fanout [llength $sinks]
  set slack_before [pin_slack $inst $output_pin]
  if {$fanout < $::env(CLONE_MIN_FANOUT)} {
    incr skipped
    dict set skipped_records $name [list $fanout $slack_before "left, below $::env(CLONE_MIN_FANOUT) sinks"]
    continue
  }
  if {$slack_before >= $::env(CLONE_MAX_SLACK)} {
    incr skipped
    dict set skipped_records $name [list $fanout $slack_before "left, slack above $::env(CLONE_MAX_SLACK) ps"]
    continue
  }
  set copies [expr {min($max_copies, ($fanout + $max_loads - 1) / $max_loads)}]
  set groups [split_sinks $sinks $copies]

  lassign [center $inst] x0 y0
  set nearest 0
  set nearest_distance -1
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [centroid [lindex $groups $i]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $i
      set nearest_distance $distance
    }
  }

  # Record where every moved sink was, so that a clone without gain can be undone
  set moved {}
  set clones {}
  set inverters {}
  set sizes {}
  set index 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    set group [lindex $groups $i]
    lappend sizes [llength $group]
    if {$i == $nearest} {
      continue
    }
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] ${name}_clone$index]
    foreach pin {D CLK SE SI} {
      set pin_net [[$inst findITerm $pin] getNet]
      if {$pin_net ne "NULL"} {
        [$clone findITerm $pin] connect $pin_net
      }
    }
    set clone_net [odb::dbNet_create $block ${name}_clone${index}_$output_pin]
    [$clone findITerm $output_pin] connect $clone_net
    lassign [centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set nets [list $clone_net]
    foreach sink $group {
      if {[lindex $sink 1] && [llength $nets] == 1} {
        set clone_inverter [odb::dbInst_create $block $inverter ${name}_clone${index}_inverter]
        [$clone_inverter findITerm A] connect $clone_net
        lappend nets [odb::dbNet_create $block ${name}_clone${index}_inverted]
        [$clone_inverter findITerm Y] connect [lindex $nets 1]
        $clone_inverter setLocation $x $y
        $clone_inverter setPlacementStatus PLACED
        lappend inverters $clone_inverter
      }
    }
    foreach sink $group {
      lassign $sink iterm polarity
      lappend moved [list $iterm [$iterm getNet]]
      $iterm disconnect
      $iterm connect [lindex $nets $polarity]
    }
    lappend clones $clone
  }
  lappend records [dict create inst $inst name $name pin $output_pin fanout $fanout sizes $sizes \
    before $slack_before clones $clones inverters $inverters moved $moved]
}
puts "Cloned [llength $records] registers, left $skipped with fewer than $::env(CLONE_MIN_FANOUT) sinks or enough slack"

# Remove buffers and inverters left without loads or without a driver
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[output_iterm $inst] getNet]
      set idle [expr {$input eq "NULL" || $output eq "NULL"}]
      if {!$idle && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        set idle 1
      }
      if {!$idle} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr found
    }
    if {$found == 0} {
      break
    }
    incr removed $found
  }
  return $removed
}

# Buffer the split nets, with the scan enable lifted as in placement
proc repair_nets {} {
  estimate_parasitics -placement
  set scan_enable [get_ports $::env(SCAN_ENABLE)]
  unset_case_analysis $scan_enable
  repair_design -verbose
  set_case_analysis 0 $scan_enable
  estimate_parasitics -placement
}

proc worst_copy_slack {record} {
  set slack [pin_slack [dict get $record inst] [dict get $record pin]]
  foreach clone [dict get $record clones] {
    set slack [expr {min($slack, [pin_slack $clone [dict get $record pin]])}]
  }
  return $slack
}

repair_nets

# Keep a clone only where placed timing gains, and put the sinks of the others back
set kept {}
set undone {}
foreach record $records {
  dict set record tried [worst_copy_slack $record]
  if {[dict get $record tried] - [dict get $record before] >= $::env(CLONE_MIN_GAIN)} {
    lappend kept $record
  } else {
    lappend undone $record
  }
}
foreach record $undone {
  foreach item [dict get $record moved] {
    lassign $item iterm net
    $iterm disconnect
    $iterm connect $net
  }
  foreach clone [concat [dict get $record inverters] [dict get $record clones]] {
    set clone_net [[output_iterm $clone] getNet]
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
  }
}
puts "Clones kept on [llength $kept] registers, undone on [llength $undone] without $::env(CLONE_MIN_GAIN) ps of gain"
puts "Removed [remove_idle_buffers] buffers and inverters left idle by the split and the undone clones"

# Legalize
repair_nets
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each register: sinks before, sinks per copy after, worst slack through it before and after
set report [open $report_dir/clone.rpt w]
set header [format "%-40s %7s %-24s %10s %10s %10s  %s" register fanout "fanout after" "before ps" \
  "tried ps" "after ps" result]
puts $report $header
puts $header
foreach record [concat $kept $undone] {
  set inst [dict get $record inst]
  if {$record in $kept} {
    set after [pin_slack $inst [dict get $record pin]]
    foreach clone [dict get $record clones] {
      set after [expr {min($after, [pin_slack $clone [dict get $record pin]])}]
    }
    set sizes [join [dict get $record sizes] +]
    set result "cloned, [llength [dict get $record sizes]] copies"
  } else {
    set after [pin_slack $inst [dict get $record pin]]
    set sizes [dict get $record fanout]
    set result "undone, no gain"
  }
  set line [format "%-40s %7d %-24s %10.1f %10.1f %10.1f  %s" [dict get $record name] \
    [dict get $record fanout] $sizes [dict get $record before] [dict get $record tried] $after $result]
  puts $report $line
  puts $line
}
if {[info exists skipped_records]} {
  dict for {name values} $skipped_records {
    lassign $values fanout slack reason
    puts $report [format "%-40s %7d %-24s %10.1f %10s %10s  %s" $name $fanout $fanout $slack - - $reason]
  }
}
puts $report [format "Setup at slow: WNS %.1f ps, TNS %.1f ps before cloning, WNS %.1f ps, TNS %.1f ps after" \
  $start_wns $start_tns [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
close $report

source $::env(FLOW_SCRIPTS)/stage_timing.tcl
report_stage_timing 4_clone
global_connect
check_supply_pins
check_constraints
check_macros
write_stage 4_clone
