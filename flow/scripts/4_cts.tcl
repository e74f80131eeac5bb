# Clock tree synthesis

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_timing.tcl
load_stage $::env(BUILD_DIR)/4_clone.odb

set block [ord::get_db_block]

# Take the SRAM clock pins off their clock nets. The tree builder would put the macros on a
# tree of their own and clock them well ahead of the registers that they talk to.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(SRAM_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      puts "Macro clock pin [$inst getName]/[[$iterm getMTerm] getName] taken off [[$iterm getNet] getName]"
      $iterm disconnect
    }
  }
}

# Move each clock gate to the middle of the registers that it gates, before the tree is built, so
# that the tree reaches the gate where its registers lie. Placed for timing alone, a gate ended
# 101.8 um from its tree driver with up to 100 ps of clock slew at SS (design review R14).
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set box [$inst getBBox]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set new_x [expr {$sum_x / $sinks}]
  set new_y [expr {$sum_y / $sinks}]
  $inst setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
  puts [format "Clock gate %s: %d registers, moved %.1f um to their centre" [$inst getName] $sinks \
    [microns [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]]
  incr gates_moved
}
puts "Clock gates moved to their registers: $gates_moved"
fence_stage_buffers
detailed_placement
check_placement -verbose

# Clock each spare flop from the clock that most functional registers within SPARE_CLOCK_RADIUS um
# of it take, so that the tree reaches it on a leaf among registers. The spares were placed before
# global placement with the clocks in turn. On R28's tree the ring_clk spares far from the ring's
# registers hung on the second-level ring nets (68 to 82 um from their drivers), 66 ps of clock slew
# at TT. Taking the nearest register's clock alone still left 20 spares beside lone ring registers
# on such nets.
proc clock_root {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(ICG|BUF)} [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return "NULL"
}
set registers {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    lappend spare_flops [list $inst $x $y]
  } else {
    set net [[$inst findITerm CLK] getNet]
    set root [clock_root $net]
    if {$root eq "NULL"} {
      fail "no clock port above [$inst getName]"
    }
    lappend registers [list $root $x $y $net]
  }
}
set radius [ord::microns_to_dbu $::env(SPARE_CLOCK_RADIUS)]
set spare_clocks [dict create]
foreach point $spare_flops {
  lassign $point spare x y
  set votes [dict create]
  set nearest [dict create]
  foreach register $registers {
    lassign $register root register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance <= $radius} {
      dict incr votes $root
    }
    if {![dict exists $nearest $root] || $distance < [lindex [dict get $nearest $root] 0]} {
      dict set nearest $root [list $distance $net]
    }
  }
  set clock_pin [$spare findITerm CLK]
  set root [clock_root [$clock_pin getNet]]
  set best 0
  dict for {candidate count} $votes {
    if {$count > $best} {
      set best $count
      set root $candidate
    }
  }
  # A ring spare goes on the clock net of its nearest ring register, since nearly every ring
  # register sits behind a group's clock gate and the ring's ungated tree has only trunk nets
  set target $root
  if {[$root getName] ne $::env(SPARE_FREE_CLOCK)} {
    set target [lindex [dict get $nearest $root] 1]
  }
  if {[$clock_pin getNet] ne $target} {
    $clock_pin disconnect
    $clock_pin connect $target
  }
  dict incr spare_clocks [$root getName]
}
puts "Spare flops by the clock of the registers around them: [join [lmap {name count} $spare_clocks {format "%d on %s" $count $name}] ", "]"

# Build the trees with clock wires estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets

# Clock tree cells and the nets of one tree
proc is_tree_buffer {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(CTS_BUFFERS) ||
    [[$inst getMaster] getName] eq $::env(CTS_ROOT_BUFFER)}]
}

proc tree_nets {net} {
  set nets [list $net]
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach front_net $front {
      foreach iterm [$front_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Largest distance from a net's driver to any of its loads
proc leaf_span {net} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getBBox]
    }
  }
  if {$driver eq "NULL"} {
    return -1
  }
  set span 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$driver xMin] + [$driver xMax]) / 2) +
                          abs(([$box yMin] + [$box yMax]) / 2 - ([$driver yMin] + [$driver yMax]) / 2)}]
      set span [expr {max($span, $distance)}]
    }
  }
  return $span
}

# Hang each SRAM clock pin on the register leaf nearest to it, so that the macro is clocked
# with the registers around it. Each pin takes a leaf of its own, because the macro clock pins
# are heavy and four of them on one leaf clocked the macros 80 ps after the registers. A leaf
# whose registers reach farther than SRAM_LEAF_SPAN um from its driver is passed over: on R27's
# tree a track buffer's clock pin on a leaf with registers 32.7 um away gave them 72.3 ps of
# clock slew at TT, against the 60 ps plan.
set leaf_span_limit [ord::microns_to_dbu $::env(SRAM_LEAF_SPAN)]
set used_leaves {}
foreach item $macro_clock_pins {
  lassign $item iterm old_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance -1
  foreach net [tree_nets $old_net] {
    if {![drives_registers $net] || [$net getName] in $used_leaves || [leaf_span $net] > $leaf_span_limit} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    set best $old_net
  }
  $iterm connect $best
  lappend used_leaves [$best getName]
  puts [format "Macro clock pin %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [microns [expr {max(0, $best_distance)}]]]
}

# The tree builder can hang a sink on a net whose driver is far away: on R13's tree a ring_clk flop
# hung on a branch net 90.6 um from its driver (clock slew 100.7 ps at SS, 92.6 ps at TT against the
# specification's 60 ps), while 98.5% of the clock pins on tree buffers' nets lay within 20 um. Each
# register clock pin farther than CTS_SINK_REACH um from its driver moves to the nearest net of the
# same tree (the nets behind the same gate or port, through tree buffers only) that clocks
# registers, if that net's driver is nearer than CTS_SINK_REACH. Clock gates stay: a gate 101.8 um
# from its driver on R13's tree, moved onto a register leaf in a trial of this stage, clocked its
# registers up to 108 ps later (core_clk spread 158.1 ps) and left hold at -64.4 ps after the
# repair. With registers alone the trial moved two ring_clk flops (90.7 and 48.0 um) and took
# ring_clk's spread from 61.8 to 44.0 ps at SS.
proc tree_root {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_tree_buffer $driver]} {
      return $net
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc driver_distance {net iterm} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set box [[$candidate getInst] getBBox]
      set sink [[$iterm getInst] getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$sink xMin] + [$sink xMax]) / 2) +
                    abs(([$box yMin] + [$box yMax]) / 2 - ([$sink yMin] + [$sink yMax]) / 2)}]
    }
  }
  return -1
}

set reach [ord::microns_to_dbu $::env(CTS_SINK_REACH)]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set distance [driver_distance $net $iterm]
      if {$distance > $reach} {
        lappend far_sinks [list $iterm $net $distance]
      }
    }
  }
}
set moved 0
foreach item $far_sinks {
  lassign $item iterm net distance
  set best "NULL"
  set best_distance -1
  foreach candidate [tree_nets [tree_root $net]] {
    if {$candidate eq $net || ![drives_registers $candidate]} {
      continue
    }
    set candidate_distance [driver_distance $candidate $iterm]
    if {$candidate_distance >= 0 && ($best_distance < 0 || $candidate_distance < $best_distance)} {
      set best $candidate
      set best_distance $candidate_distance
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best ne "NULL" && $best_distance <= $reach} {
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "Far clock sink %s: %.1f um from the driver of %s, now on %s, %.1f um" $name \
      [microns $distance] [$net getName] [$best getName] [microns $best_distance]]
  } else {
    puts [format "Far clock sink %s: %.1f um from the driver of %s, left: no net of its tree within %s um" \
      $name [microns $distance] [$net getName] $::env(CTS_SINK_REACH)]
  }
}
puts "Far clock sinks: [llength $far_sinks] beyond $::env(CTS_SINK_REACH) um, $moved moved to a nearer net of their tree"

# Balance the subtrees behind the clock gates (CTS_BALANCE). On R08's tree it met the skew target
# at this stage but not after global route (runs record R11); with the far clock pins moved first
# and R12's placement, the spread held at global route (runs record R16).
if {$::env(CTS_BALANCE)} {
  source $::env(FLOW_SCRIPTS)/cts_balance.tcl
}

# Read the constraints again with the tree built, so that clocks propagate and the port budgets
# count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals 4_cts_tree
report_stage_timing 4_cts_tree

# Repair setup, then hold with a margin, at both corners
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_passes $::env(SETUP_MAX_PASSES) -max_iterations $::env(SETUP_MAX_ITERATIONS) -verbose
}
if {$::env(HOLD_REPAIR)} {
  repair_hold
}

# Legalize the repair cells
fence_stage_buffers
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals 4_cts
report_stage_timing 4_cts

global_connect
check_supply_pins
check_constraints
check_macros
write_stage 4_cts
