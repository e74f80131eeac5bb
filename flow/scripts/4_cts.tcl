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

# Hang each SRAM clock pin on the register leaf nearest to it, so that the macro is clocked
# with the registers around it. Each pin takes a leaf of its own, because the macro clock pins
# are heavy and four of them on one leaf clocked the macros 80 ps after the registers.
set used_leaves {}
foreach item $macro_clock_pins {
  lassign $item iterm old_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance -1
  foreach net [tree_nets $old_net] {
    if {![drives_registers $net] || [$net getName] in $used_leaves} {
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

# Balance the subtrees behind the clock gates. Off by default: it met the skew target at this
# stage but not after global route, where setup ended 48 ps worse (runs record R11).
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
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals 4_cts
report_stage_timing 4_cts

global_connect
check_supply_pins
check_constraints
check_macros
write_stage 4_cts
