# Timing ECO on the routed database

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_timing.tcl
source $::env(FLOW_SCRIPTS)/stages.tcl
source $::env(FLOW_SCRIPTS)/eco_swaps.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/5_drt.odb

set block [ord::get_db_block]

# Extract the parasitics and read them for each corner
proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# Pins and places of every net, to find the nets that the repair touches
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
  }
  return [lsort $items]
}

# Router violations in a detailed route's report: a list of {type sources layer x0 y0 x1 y1}, in um
proc read_router_violations {report} {
  set violations {}
  if {![file exists $report]} {
    return $violations
  }
  set handle [open $report]
  set type ""
  set sources {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> found]} {
      set type [string trim $found]
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> found]} {
      set sources [string trim $found]
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend violations [list $type $sources $layer $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(congestion information|comment)} $line]} {
      fail "unparsed line in $report: $line"
    }
  }
  close $handle
  return $violations
}

# Signal nets in a router violation: its sources, and the nets of every cell pin within half a
# micron of its box
proc violation_nets {violation} {
  set block [ord::get_db_block]
  lassign $violation type sources layer x0 y0 x1 y1
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    } elseif {[regexp {^iterm:(.+)/([^/]+)$} $source -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set margin 0.5
  set bx0 [dbu [expr {$x0 - $margin}]]
  set by0 [dbu [expr {$y0 - $margin}]]
  set bx1 [dbu [expr {$x1 + $margin}]]
  set by1 [dbu [expr {$y1 + $margin}]]
  foreach inst [violation_insts $violation] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMin] <= $bx1 && [$box xMax] >= $bx0 && [$box yMin] <= $by1 && [$box yMax] >= $by0} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# Standard cells that a violation's box (and half a micron round it) touches
proc violation_insts {violation} {
  set block [ord::get_db_block]
  lassign $violation type sources layer x0 y0 x1 y1
  set margin 0.5
  set bx0 [dbu [expr {$x0 - $margin}]]
  set by0 [dbu [expr {$y0 - $margin}]]
  set bx1 [dbu [expr {$x1 + $margin}]]
  set by1 [dbu [expr {$y1 + $margin}]]
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= $bx1 && [$box xMax] >= $bx0 && [$box yMin] <= $by1 && [$box yMax] >= $by0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Global route of the nets that the ECO took the wires off. In this session the global router holds
# only those nets' demand (on trial e of runs record R12: 230 nets, 0.15% of the resources), not the
# routed block's, so its overflow is not the block's congestion: there it was 1, on M2, and without
# -allow_congestion the stage stopped on GRT-0116. The detailed route that follows, its violation
# count and the sign-off routing check judge the result.
proc eco_global_route {report} {
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $report
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Route the nets without wires again and count what the router leaves. A pin without an access
# point (DRT-1231) can stop the router on a net that was not touched: its wires are taken off
# too and the route is run again.
proc route_again {name} {
  set block [ord::get_db_block]
  set report $::report_dir/${name}_drc.rpt
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    file delete $report
    if {![catch {detailed_route -output_drc $report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]} {
      set violations [read_router_violations $report]
      puts "$name: detailed route leaves [llength $violations] violations"
      return $violations
    }
    puts "$name: detailed route stopped: $message"
    # The error names only its code; the pin stands in the stage's log, which make writes by tee
    set log_text $message
    set log $::build_dir/logs/$name.log
    if {[file exists $log]} {
      set handle [open $log]
      set log_text [read $handle]
      close $handle
    }
    set nets {}
    foreach {match inst_name pin_name} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $log_text] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {[llength $nets] == 0} {
      fail "$name: detailed route stopped and names no pin to free: $message"
    }
    puts "$name: [destroy_wires [lsort -unique $nets]] more nets taken off, route again"
  }
  fail "$name: detailed route stopped three times"
}

# Slew misses that repair_design leaves: on the R06 routed database these were weak drivers (SDFHx1
# QN, NAND2x1) 30 to 50 um from their loads, which its own wire estimate passed while the extracted
# wires did not. Each such net gets a buffer beside its driver, which then drives the long wire.
# Returns the number of buffers inserted.
proc buffer_slew_nets {cell} {
  set nets {}
  foreach pin [slew_violating_pins] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set count 0
  foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      fail "slew net $name has [llength $driver] drivers"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    # Without names, insert_buffer crashes in odb's name maker (seen on this build)
    insert_buffer -net $net -buffer_cell [lindex [get_lib_cells */$cell] 0] -location [list $x $y] \
      -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count
    puts "Slew buffer $cell on $name, driven by [get_full_name $driver], at ($x, $y) um"
    incr count
  }
  return $count
}

# Setup repair that needs no routing: swap each cell with negative setup slack at its output from
# LVT to its SLVT twin of the same size (same outline and pins), a few rounds with the timing
# updated in between. A cell whose output has less hold slack than ECO_VT_SWAP_HOLD_GUARD (ps, any
# corner) stays LVT, since the faster cell takes hold slack from the paths through it too: on the R13
# routed database an unguarded swap of 23 cells took hold at FF from +2.4 to -5.0 ps, and the hold
# buffers that followed restarted the whole router. Returns the number of cells swapped.
proc vt_swap_setup {rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set guard $::env(ECO_VT_SWAP_HOLD_GUARD)
  for {set round 1} {$round <= $rounds} {incr round} {
    if {[sta::worst_slack -corner slow -max] >= 0} {
      break
    }
    set candidates {}
    set kept 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {![string match *_ASAP7_75t_L $name]} {
        continue
      }
      set twin_name [string range $name 0 end-1]SL
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
          if {$pin ne "" && [get_property $pin slack_max] < 0} {
            if {[get_property $pin slack_min] < $guard} {
              incr kept
            } else {
              lappend candidates $inst $twin_name
            }
            break
          }
        }
      }
    }
    if {[llength $candidates] == 0} {
      puts "VT swap round $round: no candidate; $kept cells with a setup miss kept LVT for their hold slack"
      break
    }
    foreach {inst twin_name} $candidates {
      # Each corner reads its own library, so the name matches one cell per corner
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin_name] 0]
      incr swapped
    }
    puts [format "VT swap round %d: %d cells to SLVT, %d kept LVT for hold, setup WNS %.1f ps, TNS %.1f ps at SS, hold %.1f ps at FF" \
      $round [expr {[llength $candidates] / 2}] $kept [sta::worst_slack -corner slow -max] \
      [sta::total_negative_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
  }
  return $swapped
}

# Start from the routed stage's own extraction, because extracting here would drop the router's patches.
# The placement estimate under it serves the nets that a repair changes, which lose their extracted
# parasitics.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::build_dir/5_drt.spef
}
report_stage_timing 6_eco_start
set setup_worst [sta::worst_slack -corner slow -max]
set hold_worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
# Slew and capacitance on the routed wires: the repair at global route kept a margin on estimated wires,
# and long detailed routes can still exceed the limits
# Count slew against the ECO's own limit, inside the library's
set_max_transition [expr {$::env(ECO_MAX_SLEW) * 1000}] [current_design]
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
puts "Routed wires: $slew_count slew (over $::env(ECO_MAX_SLEW) ns) and $cap_count capacitance violations"
set design_repair [expr {$::env(ECO_DESIGN_REPAIR) && ($slew_count > 0 || $cap_count > 0)}]
set router_violations [read_router_violations $report_dir/5_drt_drc.rpt]
puts "Router violations left by the detailed route: [llength $router_violations]"
foreach violation $router_violations {
  puts "  $violation"
}
# Each round of router repair costs about a full detailed-route pass; ECO_ROUTER_ROUNDS = 0 leaves
# the violations to the final report and sign-off
set router_rounds $::env(ECO_ROUTER_ROUNDS)
set left $router_violations
if {$router_rounds == 0} {
  set router_violations {}
}
# Swap Vt first, which changes no wire; routing repairs follow only for what is left. With a design
# repair to come, the swap waits until after it: a repair_design after replace_cell stops with
# EST-0104 (inconsistent parasitics state), seen on the R06 routed database.
if {!$design_repair && $setup_worst < 0 && $::env(ECO_VT_SWAP_ROUNDS) > 0} {
  set swapped [vt_swap_setup $::env(ECO_VT_SWAP_ROUNDS)]
  set setup_worst [sta::worst_slack -corner slow -max]
  set hold_worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
  puts [format "ECO: %d cells swapped to SLVT; setup WNS %.1f ps (SS), hold %.1f ps" $swapped $setup_worst $hold_worst]
  # A repair after replace_cell stops with EST-0104 (inconsistent parasitics state), so the
  # parasitics are set up again as at the start. The swap changes no wire, so the extraction holds.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/5_drt.spef
  }
}
# Slew misses and the stage balance, by Vt swaps that change no wire. With a design repair to come,
# the slew misses are left to it.
set eco_swaps 0
if {!$design_repair && $slew_count > 0} {
  set count [vt_swap_slew]
  incr eco_swaps $count
  read_routed_parasitics
  puts "ECO: $count slew drivers swapped to SLVT; [sta::max_slew_violation_count] slew violations left"
}
foreach clock {core_clk ring_clk} {
  set count [vt_swap_clock_skew $clock $::env(CLOCK_SKEW_TARGET) $::env(CLOCK_SKEW_ROUNDS)]
  incr eco_swaps $count
  puts "ECO: $count clock tree buffers of $clock swapped to SLVT for the register skew"
}
if {$::env(ECO_STAGE_SPREAD) > 0} {
  set count [vt_swap_stage_balance $::env(ECO_STAGE_ROUNDS)]
  incr eco_swaps $count
  puts "ECO: $count cells swapped to SLVT for the stage balance"
}
if {$eco_swaps > 0} {
  read_routed_parasitics
  set setup_worst [sta::worst_slack -corner slow -max]
  set hold_worst [hold_worst_slack]
  puts [format "ECO after the swaps: setup WNS %.1f ps (SS), hold %.1f ps" $setup_worst $hold_worst]
}
# Only real misses are repaired here: hold buffers for the flow's margin alone would each need routing
set timing_repair [expr {$setup_worst < 0 || $hold_worst < 0}]
if {!$timing_repair && !$design_repair && [llength $router_violations] == 0} {
  puts "No setup or hold violation and no router violation to repair on the routed database"
  # No wire changed, so the routed stage's extraction still holds
  report_clock_arrivals 6_eco
  report_stage_timing 6_eco
  write_stage 6_eco
  set file [open $report_dir/6_eco_drc_count.rpt w]
  puts $file "Router violations after the ECO: [llength $left]"
  close $file
  if {[llength $left] > 0} {
    puts "FAIL: [llength $left] router violations remain, see $report_dir/5_drt_drc.rpt"
  }
  exit 0
}

set touched 0
if {$timing_repair || $design_repair} {
  # Repair on the extracted parasitics
  array set before {}
  foreach net [$block getNets] {
    set before([$net getName]) [net_signature $net]
  }
  array set master_before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set master_before([$inst getName]) [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  if {$design_repair} {
    # Nets that the repair changes lose their extracted parasitics and are estimated from placement
    # A buffer changes its driver's load and the slew into the next stage, so a pass can leave a few
    # pins that the next one repairs
    for {set pass 1} {$pass <= 3} {incr pass} {
      set count_before [llength [$block getInsts]]
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
      set setup_worst [sta::worst_slack -corner slow -max]
      set hold_worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
      set slew_left [sta::max_slew_violation_count]
      set cap_left [sta::max_capacitance_violation_count]
      puts [format "ECO design repair pass %d: %d cells added, %d slew and %d capacitance violations left; setup WNS %.1f ps (SS), hold %.1f ps" \
        $pass [expr {[llength [$block getInsts]] - $count_before}] $slew_left $cap_left $setup_worst $hold_worst]
      if {($slew_left == 0 && $cap_left == 0) || ($pass > 1 && $slew_left >= $slew_last)} {
        break
      }
      set slew_last $slew_left
    }
    if {$slew_left > 0} {
      set buffers [buffer_slew_nets $::env(ECO_SLEW_BUFFER)]
      set setup_worst [sta::worst_slack -corner slow -max]
      set hold_worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
      puts [format "ECO slew buffers: %d inserted beside their drivers, %d slew violations left; setup WNS %.1f ps (SS), hold %.1f ps" \
        $buffers [sta::max_slew_violation_count] $setup_worst $hold_worst]
    }
    report_check_types -max_slew -max_capacitance -violators
    # Setup is then repaired by the Vt swap first, as without a design repair
    if {$setup_worst < 0 && $::env(ECO_VT_SWAP_ROUNDS) > 0} {
      set swapped [vt_swap_setup $::env(ECO_VT_SWAP_ROUNDS)]
      set setup_worst [sta::worst_slack -corner slow -max]
      set hold_worst [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
      puts [format "ECO: %d cells swapped to SLVT; setup WNS %.1f ps (SS), hold %.1f ps" $swapped $setup_worst $hold_worst]
    }
  }
  # No buffer removal, as at global route: a removed buffer merges its loads into the net before it
  if {$setup_worst < 0 && $::env(SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
      -max_passes $::env(SETUP_MAX_PASSES) -max_iterations $::env(SETUP_MAX_ITERATIONS) \
      -skip_buffer_removal -verbose
  }
  if {$::env(HOLD_REPAIR) && $hold_worst < 0} {
    repair_hold
  }

  # Lock the cells that the repair left alone, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved, and route those nets again
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
      lappend changed $net
    }
  }
  destroy_wires $changed
  set touched [llength $changed]
  puts "ECO: $touched nets changed by the timing repair, to route again"
  if {$touched > 0} {
    eco_global_route $report_dir/6_eco_congestion.rpt
  }
}

# First round on the router's violations: take the wires off the nets in and round each one
set violation_nets {}
foreach violation $router_violations {
  lappend violation_nets {*}[violation_nets $violation]
}
set violation_nets [lsort -unique $violation_nets]
puts "ECO: [destroy_wires $violation_nets] nets in or beside the router violations taken off"
incr touched [llength $violation_nets]

if {$touched > 0} {
  set left [route_again 6_eco]
} else {
  puts "ECO: the repair changed no net, so nothing is routed again"
}

# Later rounds: move the cells at each violation left by a few sites, and route their nets again
for {set round 2} {$round <= $router_rounds && [llength $left] > 0} {incr round} {
  global_route -start_incremental
  set moved {}
  foreach violation $left {
    lappend moved {*}[violation_insts $violation]
  }
  set moved [lsort -unique $moved]
  set nets {}
  set site [[lindex [$block getRows] 0] getSite]
  set step [expr {2 * [$site getWidth]}]
  foreach inst $moved {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + ($round == 2 ? $step : -2 * $step)}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  # Legalize the moved cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach violation $left {
    lappend nets {*}[violation_nets $violation]
  }
  set nets [lsort -unique $nets]
  puts "ECO round $round: [llength $moved] cells moved, [destroy_wires $nets] nets taken off"
  eco_global_route $report_dir/6_eco_congestion_$round.rpt
  set left [route_again 6_eco]
}

set file [open $report_dir/6_eco_drc_count.rpt w]
puts $file "Router violations after the ECO: [llength $left]"
close $file
puts "ECO detailed route: [llength $left] violations left"

global_connect
check_supply_pins
write_stage 6_eco 0

extract_and_read 6_eco
set file [open $report_dir/6_eco_drc_count.rpt a]
puts $file "Slew violations on the extracted wires after the ECO: [sta::max_slew_violation_count] (before: $slew_count)"
puts $file "Capacitance violations on the extracted wires after the ECO: [sta::max_capacitance_violation_count] (before: $cap_count)"
close $file
report_clock_arrivals 6_eco
report_stage_timing 6_eco
if {[llength $left] > 0} {
  puts "FAIL: [llength $left] router violations remain, see $report_dir/6_eco_drc.rpt"
}
