# Shared loader for the layout stages

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Report and stop the stage
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

source $platform_dir/liberty_suppressions.tcl

# Read the cells and macros at both corners, or at the one corner that FLOW_CORNERS names
set corner_tags {}
foreach {corner tag} {slow SS fast FF} {
  if {![info exists ::env(FLOW_CORNERS)] || $corner in $::env(FLOW_CORNERS)} {
    lappend corner_tags $corner $tag
  }
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  foreach vt $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  # The macros have a typical view only, so both corners read it
  foreach macro $::env(FLOW_MACROS) {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# Read the previous stage
proc read_stage {database} {
  if {![file exists $database]} {
    fail "missing database $database"
  }
  read_db $database
  puts "Read $database: [llength [[ord::get_db_block] getInsts]] instances"
}

# Read the constraints and stop on anything they leave open
proc read_constraints {{scan_open 0}} {
  set sdc $::env(FLOW_SDC)
  sta::redirect_string_begin
  set ::flow_timing 1
  set status [catch {read_sdc $sdc} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$status} {
    fail "reading $sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $warnings]
  if {$unmatched > 0} {
    fail "$unmatched objects named in $sdc match nothing"
  }
  puts "Constraints $sdc: every object matched"
  check_constraints $scan_open
}

# Stop on an unconstrained endpoint or any other open constraint. Until the chains are
# stitched, open scan inputs (SI) are counted and left out.
proc check_constraints {{scan_open 0}} {
  sta::redirect_string_begin
  check_setup -verbose
  set setup_report [sta::redirect_string_end]
  set open_scan_inputs 0
  set kept {}
  set header ""
  set items {}
  foreach line [concat [split $setup_report "\n"] [list "Warning: end"]] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[string match "Warning*" $line] || [string match "Error*" $line]} {
      if {$header ne "" && [llength $items] > 0} {
        lappend kept $header {*}[lrange $items 0 19]
      } elseif {$header ne "" && ![string match "*unconstrained endpoints*" $header]} {
        lappend kept $header
      }
      set header $line
      set items {}
    } elseif {$scan_open && [regexp {/SI\S*$} [string trim $line]]} {
      incr open_scan_inputs
    } else {
      lappend items $line
    }
  }
  if {$scan_open} {
    puts "check_setup: $open_scan_inputs open scan inputs left out until stitching"
  }
  if {[llength $kept] > 0} {
    puts [join $kept "\n"]
    fail "check_setup reports open constraints"
  }
  puts "check_setup: clean"
}

# Set the parasitics, cell choice and routing layers
proc set_flow_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(FLOW_DONT_USE)
  # The synthesized database has no tracks yet
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
  }
}

# Repair hold with the flow's margin. The kit's delay cells fall under the dont-use pattern for
# small cells, so they are freed for this repair only.
proc repair_hold {} {
  foreach cell $::env(HOLD_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes $::env(HOLD_MAX_PASSES) \
    -max_iterations $::env(HOLD_MAX_ITERATIONS) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT) -verbose
  foreach cell $::env(HOLD_CELLS) {
    set_dont_use [get_lib_cells */$cell]
  }
}

# Parasitics for a database: the extracted SPEF written beside it, read for each corner, or else
# estimates from placement
proc read_parasitics_of {database} {
  set spef [file rootname $database].spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    foreach corner [dict keys $::corner_tags] {
      read_spef -corner $corner $spef
    }
    puts "Parasitics: $spef, read for each corner"
  } else {
    estimate_parasitics -placement
    puts "Parasitics: estimated from placement"
  }
}

proc load_stage {database {scan_open 0}} {
  read_stage $database
  set_flow_settings
  read_constraints $scan_open
}

# Write the stage database and its report. A routed stage passes timed 0, because its wires are
# extracted only after the write and the slack read here would leave them out.
proc write_stage {name {timed 1}} {
  set report $::report_dir/$name.rpt
  set block [ord::get_db_block]
  set file [open $report w]
  puts $file "Stage $name"
  puts $file "Instances: [llength [$block getInsts]], nets: [llength [$block getNets]], ports: [llength [$block getBTerms]]"
  set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
  foreach corner {slow fast} {
    if {$timed} {
      puts $file [format "Setup at %s with %s clocks: worst slack %.1f ps, TNS %.1f ps" $corner $clocks \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
    } else {
      puts $file "Setup at $corner: in the stage's timing report, on the extracted wires"
    }
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  if {[$core dx] > 0} {
    puts $file [format "Cell and macro area: %.1f um2, %.1f%% of the core" $area \
      [expr {100.0 * $area / ([microns [$core dx]] * [microns [$core dy]])}]]
  }
  close $file
  set path $::build_dir/$name.odb
  write_db $path
  puts "Wrote $path and $report"
}

# Fail on a supply pin left off its net
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set unconnected 0
  set checked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  puts "Supply pins: $checked checked, $unconnected unconnected"
  if {$unconnected > 0} {
    fail "$unconnected supply pins unconnected"
  }
}

# Fail on a macro that is unplaced, outside the core, off grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_rect} $boxes {
      lassign $rect ax0 ay0 ax1 ay1
      lassign $other_rect bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $rect
  }
  puts "Macros: [expr {[llength $boxes] / 2}] placed, inside the core, on grid, no overlap"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Buffers that repairs put on a fenced bus stage's own nets (hold buffers between an input port's buffer
# and its stage-1 flop, above all) join no group, so legalization puts them outside the fence and each
# such net crosses the fence's edge twice. Runs record R12: 975 hold buffers east of bus stage 1 made
# 2,151 global-route overflows along that edge. Before each legalization, a single-input,
# single-output cell outside any group, within FENCE_REACH um of a fence, joins it when every load of its
# output is in that fence.
proc fence_stage_buffers {} {
  if {!$::env(FENCE_STAGE_BUFFERS)} {
    puts "Fenced bus stages: off (FENCE_STAGE_BUFFERS = 0)"
    return 0
  }
  set block [ord::get_db_block]
  set added 0
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set reach [ord::microns_to_dbu $::env(FENCE_REACH)]
    set members {}
    foreach inst [$group getInsts] {
      dict set members [$inst getId] 1
    }
    set front [$group getInsts]
    while {[llength $front] > 0} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
          }
          set driver "NULL"
          foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
              set driver [$candidate getInst]
            }
          }
          if {$driver eq "NULL" || [dict exists $members [$driver getId]] ||
              [$driver getGroup] ne "NULL" || [[$driver getMaster] isBlock]} {
            continue
          }
          set inputs 0
          set outputs 0
          foreach pin [$driver getITerms] {
            if {[$pin getNet] eq "NULL" || [$pin isSpecial]} {
              continue
            }
            if {[$pin isInputSignal]} {
              incr inputs
            } elseif {[$pin isOutputSignal]} {
              incr outputs
            }
          }
          if {$inputs != 1 || $outputs != 1} {
            continue
          }
          set inside 1
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getId]]} {
              set inside 0
            }
          }
          if {!$inside || [llength [$net getBTerms]] > 0} {
            continue
          }
          # Only a cell near the fence: repeaters along the bus wires between the two stages stay
          set cell [$driver getBBox]
          if {[$cell xMax] < [$box xMin] - $reach || [$cell xMin] > [$box xMax] + $reach ||
              [$cell yMax] < [$box yMin] - $reach || [$cell yMin] > [$box yMax] + $reach} {
            continue
          }
          $group addInst $driver
          dict set members [$driver getId] 1
          lappend next $driver
          incr added
        }
      }
      set front $next
    }
  }
  puts "Fenced bus stages: $added repair cells joined their stage's fence"
  return $added
}

# Mirror cells about their vertical axis where that does not lengthen their nets, in an order that
# depends on the database alone. OpenROAD's optimize_mirroring takes nets of equal wirelength in the
# order of a hash map keyed by heap address, which flipped one cell more in R32 than in R29, and one
# more in R33 than in R34, at the end of the clock-tree stage (runs records R32 and R33). Here nets are
# taken longest first, ties by net id; a cell with a pin on the edge of such a net's box is a candidate
# once, in that order; a candidate is mirrored if the summed half-perimeter of its nets does not grow,
# else put back. Supply, special and nets of more than MIRROR_MAX_PINS instance pins are left out.
proc mirror_cells {} {
  set block [ord::get_db_block]
  set max_pins $::env(MIRROR_MAX_PINS)
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $max_pins} {
      continue
    }
    set box [$net getTermBBox]
    set span([$net getId]) [expr {[$box dx] + [$box dy]}]
    lappend nets [list $span([$net getId]) [$net getId] $net $box]
  }
  set nets [lsort -integer -increasing -index 1 $nets]
  set nets [lsort -integer -decreasing -index 0 $nets]

  set candidates {}
  foreach entry $nets {
    lassign $entry length id net box
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen([$inst getId])] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
        set seen([$inst getId]) 1
        lappend candidates $inst
      }
    }
  }

  set flip {R0 MY MY R0 MX R180 R180 MX}
  set before_total 0
  foreach id [array names span] {
    incr before_total $span($id)
  }
  set mirrored 0
  foreach inst $candidates {
    set ids {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists span([$net getId])]} {
        lappend ids [$net getId] $net
      }
    }
    set before 0
    foreach {id net} $ids {
      incr before $span($id)
    }
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} {
      continue
    }
    $inst setLocationOrient [dict get $flip $orient]
    set after 0
    set new {}
    foreach {id net} $ids {
      set box [$net getTermBBox]
      set length [expr {[$box dx] + [$box dy]}]
      dict set new $id $length
      incr after $length
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      dict for {id length} $new {
        set span($id) $length
      }
      incr mirrored
    }
  }
  set after_total 0
  foreach id [array names span] {
    incr after_total $span($id)
  }
  puts [format "Mirrored %d of %d candidate cells: net half-perimeter %.1f um to %.1f um (nets of at most %d pins)" \
    $mirrored [llength $candidates] [microns $before_total] [microns $after_total] $max_pins]
  return $mirrored
}
