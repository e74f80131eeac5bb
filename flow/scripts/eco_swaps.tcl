# Vt swaps on the routed database

# Pins over their slew limit at any corner, from the checker's report
proc slew_violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      fail "unparsed slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}

# SLVT twin of a cell: the same cell name with the SLVT suffix and the same width, so the same
# outline and pins. Empty where the cell is not LVT or has no such twin.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
    return ""
  }
  return [$twin getName]
}

# Put a cell on another master of the same library set; each corner reads its own library, so the
# name matches one cell per corner
proc swap_master {inst master_name} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
}

# Parasitics of the routed stage again, after swaps: once cells are replaced, the timer's worst slack
# can be stale until the parasitics are read again (on R22's routed database two swaps gave a worst
# setup slack of -361.2 ps while every reported path met; read again, it was +21.2 ps). The estimate
# from placement serves nets without extracted parasitics.
proc read_routed_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/5_drt.spef
  }
}

# Worst hold slack over both corners (ps)
proc hold_worst_slack {} {
  return [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
}

# Slew misses on the routed wires, repaired without a wire change: the driver of each net over the
# limit goes to its SLVT twin, which drives harder. A swap that leaves the driver's output under
# zero hold slack at either corner is taken back. On R22's routed database the five pins over the
# limit at SS hung on weak drivers (SDFHx1 QN on a scan hop, NAND2x1 in the bus pipe) with long wires.
# Returns the number of cells swapped.
proc vt_swap_slew {} {
  set drivers {}
  foreach pin [slew_violating_pins] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name $driver]
    }
  }
  set swapped 0
  foreach driver [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    set twin [slvt_twin $inst]
    if {$twin eq ""} {
      puts "Slew swap: $driver ([[$inst getMaster] getName]) has no SLVT twin"
      continue
    }
    set master [[$inst getMaster] getName]
    swap_master $inst $twin
    set hold [get_property [get_pins $driver] slack_min]
    if {$hold < $::env(ECO_HOLD_FLOOR)} {
      swap_master $inst $master
      puts [format "Slew swap: %s kept %s, SLVT left its hold slack at %.1f ps" $driver $master $hold]
      continue
    }
    puts [format "Slew swap: %s %s to %s, slew now %s" $driver $master $twin \
      [expr {[sta::max_slew_violation_count] == 0 ? "met everywhere" : "[sta::max_slew_violation_count] pins over"}]]
    incr swapped
  }
  return $swapped
}

# Worst setup slack of each recurrence stage (ps), as a dict from stage to slack
proc stage_worst_slacks {end_pins} {
  set worst [dict create]
  dict for {stage names} $end_pins {
    set slack 1e30
    foreach name $names {
      set slack [expr {min($slack, [get_property [get_pins $name] slack_max])}]
    }
    dict set worst $stage $slack
  }
  return $worst
}

proc format_stages {worst} {
  set text {}
  dict for {stage slack} $worst {
    lappend text [format "%s %.1f" $stage $slack]
  }
  return [join $text ", "]
}

# Recurrence stage balance: every stage must lie within 80 ps of the best one at the slow corner. The
# stages' slacks moved by 30 to 90 ps between placement and sign-off of one netlist (R20 to R22), by
# the clock trees and the hold buffers before the macros, which no cut in the RTL can foresee. Cells on
# the paths into every end pin more than ECO_STAGE_SPREAD below the best stage go to their SLVT
# twins, which changes no wire, under the setup swap's hold guard. A round that leaves a hold miss is
# taken back whole. Returns the number of cells swapped.
proc vt_swap_stage_balance {rounds} {
  set end_pins [recurrence_stage_pins]
  dict for {stage names} $end_pins {
    if {[llength $names] == 0} {
      fail "stage $stage: no end pin in the routed database"
    }
  }
  set guard $::env(ECO_VT_SWAP_HOLD_GUARD)
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set worst [stage_worst_slacks $end_pins]
    set best [tcl::mathfunc::max {*}[dict values $worst]]
    set target [expr {$best - $::env(ECO_STAGE_SPREAD)}]
    puts [format "Stage balance round %d: %s ps; target %.1f ps" $round [format_stages $worst] $target]
    set low {}
    dict for {stage names} $end_pins {
      if {[dict get $worst $stage] >= $target} {
        continue
      }
      foreach name $names {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < $target} {
          lappend low $pin
        }
      }
    }
    if {[llength $low] == 0} {
      break
    }

    # Cells that drive a path under the target, a few paths to each low end pin. The pins are read off
    # the paths before any other query, since a slack query can update the timing under the paths
    # (OpenROAD 26Q2 crashed in PathExpanded when the two were interleaved).
    set paths [find_timing_paths -to $low -path_delay max -corner slow -slack_max $target \
      -group_path_count [expr {8 * [llength $low]}] -endpoint_path_count 8 -unique_paths_to_endpoint]
    set path_pins {}
    foreach path $paths {
      foreach point [get_property $path points] {
        lappend path_pins [get_property $point pin]
      }
    }
    set candidates [dict create]
    set kept 0
    foreach pin $path_pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $candidates [$inst getName]]} {
        continue
      }
      set twin [slvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      if {[get_property $pin slack_min] < $guard} {
        incr kept
        continue
      }
      dict set candidates [$inst getName] [list $inst [[$inst getMaster] getName] $twin]
    }
    if {[dict size $candidates] == 0} {
      puts "Stage balance round $round: [llength $low] end pins under the target, no cell left to swap ($kept kept LVT for hold)"
      break
    }

    set hold_before [hold_worst_slack]
    dict for {name item} $candidates {
      lassign $item inst master twin
      swap_master $inst $twin
    }
    read_routed_parasitics
    set hold_after [hold_worst_slack]
    if {$hold_after < 0 && $hold_after < $hold_before} {
      dict for {name item} $candidates {
        lassign $item inst master twin
        swap_master $inst $master
      }
      read_routed_parasitics
      puts [format "Stage balance round %d: %d swaps taken back, they left hold at %.1f ps" \
        $round [dict size $candidates] $hold_after]
      break
    }
    incr swapped [dict size $candidates]
    puts [format "Stage balance round %d: %d end pins under the target, %d cells to SLVT, %d kept LVT for hold; hold %.1f ps" \
      $round [llength $low] [dict size $candidates] $kept $hold_after]
  }
  set worst [stage_worst_slacks $end_pins]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $worst]] - [tcl::mathfunc::min {*}[dict values $worst]]}]
  puts [format "Stage balance after the ECO: %s ps; spread %.1f ps" [format_stages $worst] $spread]
  return $swapped
}

# Clock skew on the routed wires, repaired without a wire change: tree buffers above the latest
# registers of a clock go to their SLVT twins until the registers' spread at SS is within the target.
# A round takes, above each register later than the earliest by more than the target, the highest
# tree buffer whose registers all stay at least CLOCK_SKEW_STEP ps later than the earliest one, so the
# swap moves no register ahead of it. A round that leaves setup under zero or hold under
# ECO_HOLD_FLOOR at either corner is taken back. On R27's routed tree ring group 11 arrived 34.3 ps
# after group 7, behind a balance buffer that the clock-tree stage had put in on its estimates.
proc vt_swap_clock_skew {clock target rounds} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrival [dict create]
    dict for {name port} [register_clocks] {
      if {$port eq $clock} {
        set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
        dict set arrival $name [get_property $pin arrival_max_rise]
      }
    }
    set least [tcl::mathfunc::min {*}[dict values $arrival]]
    set most [tcl::mathfunc::max {*}[dict values $arrival]]
    puts [format "Clock skew round %d on %s: registers from %.1f to %.1f ps, spread %.1f ps, target %.1f ps" \
      $round $clock $least $most [expr {$most - $least}] $target]
    if {$most - $least <= $target} {
      break
    }

    # Earliest register under each tree cell, and each register's path up the tree
    set earliest [dict create]
    set paths [dict create]
    dict for {name value} $arrival {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      set path {}
      while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
          break
        }
        set cell [$driver getName]
        lappend path $driver
        if {![dict exists $earliest $cell] || $value < [dict get $earliest $cell]} {
          dict set earliest $cell $value
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
      }
      dict set paths $name $path
    }

    # The highest buffer above each late register that keeps its registers clear of the earliest
    set chosen [dict create]
    dict for {name value} $arrival {
      if {$value <= $least + $target} {
        continue
      }
      set pick ""
      foreach driver [dict get $paths $name] {
        if {[dict get $earliest [$driver getName]] < $least + $::env(CLOCK_SKEW_STEP)} {
          break
        }
        if {[string match BUF* [[$driver getMaster] getName]] && [slvt_twin $driver] ne ""} {
          set pick $driver
        }
      }
      if {$pick ne ""} {
        dict set chosen [$pick getName] $pick
      }
    }
    if {[dict size $chosen] == 0} {
      puts "Clock skew round $round on $clock: no buffer left to swap"
      break
    }
    set undo {}
    dict for {name driver} $chosen {
      lappend undo [list $driver [[$driver getMaster] getName]]
      swap_master $driver [slvt_twin $driver]
    }
    read_routed_parasitics
    set setup [sta::worst_slack -corner slow -max]
    set hold [hold_worst_slack]
    if {$setup < 0 || $hold < $::env(ECO_HOLD_FLOOR)} {
      foreach item $undo {
        swap_master {*}$item
      }
      read_routed_parasitics
      puts [format "Clock skew round %d on %s: %d buffers taken back, setup %.1f ps, hold %.1f ps" \
        $round $clock [llength $undo] $setup $hold]
      break
    }
    incr swapped [llength $undo]
    puts [format "Clock skew round %d on %s: %d tree buffers to SLVT (%s), setup %.1f ps, hold %.1f ps" \
      $round $clock [llength $undo] [join [dict keys $chosen] ", "] $setup $hold]
  }
  return $swapped
}
