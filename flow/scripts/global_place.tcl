# Global placement

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(BUILD_DIR)/3_spares.odb 1

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Replace the synthesis buffers and buffer every port
remove_buffers
buffer_ports -buffer_cell $::env(BUFFER_CELL)
global_connect

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Cells from an input port forward to the first flop, through at most four gates
proc stage_from_input {net} {
  set path {}
  set flops {}
  set front [list $net]
  for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach front_net $front {
      foreach iterm [$front_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} {
          lappend path $inst
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set front $next
  }
  return [list [lsort -unique $flops] [lsort -unique $path]]
}

# Cells from an output port back to the flop that drives it, through single-input cells
proc stage_from_output {net} {
  set path {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return [list {} $path]
    }
    if {[is_flop $inst]} {
      return [list [list $inst] $path]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [list {} $path]
    }
    lappend path $inst
    set net [lindex $inputs 0]
  }
  return [list {} $path]
}

# Fence one bus stage into a strip along a core edge
proc fence_stage {name x0 x1 ports direction} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $::core_y0 $x1 $::middle_y
  set group [odb::dbGroup_create $region $name]
  set flops 0
  set cells 0
  foreach bterm $ports {
    set net [$bterm getNet]
    if {$direction eq "input"} {
      lassign [stage_from_input $net] stage path
    } else {
      lassign [stage_from_output $net] stage path
    }
    if {[llength $stage] != 1} {
      fail "[$bterm getName] reaches [llength $stage] flops, expected one"
    }
    foreach inst [concat $stage $path] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr cells
      }
    }
    incr flops
  }
  puts [format "Fence %s: %d flops and %d cells in all, x %.2f to %.2f um, south half" $name $flops \
    $cells [microns $x0] [microns $x1]]
}

# Bus stage 1 on the west edge, stage 2 on the east edge
set band [dbu $::env(BUS_EDGE_BAND)]
set bus_in {}
set bus_out {}
foreach bterm [$block getBTerms] {
  if {[string match bus_in* [$bterm getName]]} {
    lappend bus_in $bterm
  } elseif {[string match bus_out* [$bterm getName]]} {
    lappend bus_out $bterm
  }
}
fence_stage bus_stage1 $core_x0 [expr {$core_x0 + $band}] $bus_in input
fence_stage bus_stage2 [expr {$core_x1 - $band}] $core_x1 $bus_out output

# Place for timing and routability
set_dont_use $::env(FLOW_DONT_USE)
set gpl_args [list -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend gpl_args -routability_driven -routability_max_density $::env(GPL_ROUTABILITY_MAX_DENSITY)
}
puts "global_placement $gpl_args"
global_placement {*}$gpl_args
estimate_parasitics -placement

# Report where the fenced stages ended
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
        [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr outside
    }
  }
  puts "Fence [$group getName]: [llength [$group getInsts]] cells, $outside outside the fence before legalization"
}

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
check_constraints 1
check_macros
write_stage 3_gpl
