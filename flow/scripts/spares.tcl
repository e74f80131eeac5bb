# Spare cells

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(BUILD_DIR)/3_scan_swap.odb 1

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)

# Obstacles: macros with their halo, taps, placement blockages
set halo [dbu $::env(MACRO_HALO)]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# One cluster's cells, west to east: a tie cell, then the spares
set cluster_cells [concat $::env(SPARE_TIE_CELL) $::env(SPARE_CELLS)]
set cluster_width 0
foreach name $cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    fail "spare cell $name not in the libraries"
  }
  incr cluster_width [$master getWidth]
}

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]

# Find a free span for one cluster in the row nearest the point, searching east then west
proc cluster_site {x y width} {
  set best {}
  foreach entry $::rows {
    lassign $entry row_y row
    set distance [expr {abs($row_y - $y)}]
    if {[llength $best] == 0 || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set index [lsearch -index 1 $::rows $row]
  foreach step {0 1 -1 2 -2 3 -3} {
    set candidate [lindex $::rows [expr {$index + $step}] 1]
    if {$candidate eq ""} {
      continue
    }
    set box [$candidate getBBox]
    set site [[$candidate getSite] getWidth]
    set height [[$candidate getSite] getHeight]
    set origin [$box xMin]
    set start [expr {$origin + (($x - $origin) / $site) * $site}]
    for {set shift 0} {$shift < 200} {incr shift} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $shift * $site}]
        set x1 [expr {$x0 + $width}]
        set y0 [$box yMin]
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && ![overlaps $x0 $y0 $x1 [expr {$y0 + $height}]]} {
          return [list $candidate $x0]
        }
      }
    }
  }
  return {}
}

# Spread the clusters on a regular grid over the core, clear of the bus stages' edge bands
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set band [dbu [expr {$::env(BUS_EDGE_BAND) + 2.0}]]
set x_start [expr {[$core xMin] + $band}]
set x_span [expr {[$core xMax] - $band - $x_start - $cluster_width}]
set y_span [expr {[$core dy]}]
set clock_nets {}
foreach clock $::env(SPARE_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on clock port $clock"
  }
  lappend clock_nets [$bterm getNet]
}

set clusters 0
set spares 0
set skipped 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + round($x_span * ($column + 0.5) / $columns)}]
    set y [expr {[$core yMin] + round($y_span * ($row_index + 0.5) / $grid_rows)}]
    set found [cluster_site $x $y $cluster_width]
    if {[llength $found] == 0} {
      incr skipped
      continue
    }
    lassign $found row x0
    set orient [$row getOrient]
    set y0 [[$row getBBox] yMin]
    set tag ${prefix}${row_index}_${column}
    set tie_net [odb::dbNet_create $block ${tag}_tie]
    set position $x0
    set index 0

    # Place the cells side by side and tie every input low
    foreach name $cluster_cells {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master ${tag}_$index]
      $inst setOrient $orient
      $inst setLocation $position $y0
      $inst setPlacementStatus FIRM
      incr position [$master getWidth]
      foreach mterm [$master getMTerms] {
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$index == 0 && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $tie_net
        } elseif {$index > 0 && [$mterm getIoType] eq "INPUT"} {
          if {[$mterm getName] eq "CLK"} {
            $iterm connect [lindex $clock_nets [expr {$clusters % [llength $clock_nets]}]]
          } else {
            $iterm connect $tie_net
          }
        }
      }
      if {$index > 0} {
        incr spares
      }
      incr index
    }
    lappend ::obstacles [list $x0 $y0 $position [expr {$y0 + [[$row getSite] getHeight]}]]
    incr clusters
  }
}
global_connect

# Keep the repairs off the spares. Flops stay free of dont_touch, which stops the tree builder, and
# supplies are connected first, since global_connect passes over a dont_touch cell.
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]] && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && $master_name ne $::env(TAP_CELL) && ![string match $prefix* [$inst getName]]} {
    incr cells
  }
}
puts [format "Spares: %d cells in %d clusters (%d grid points without room), %.2f%% of %d standard cells" \
  $spares $clusters $skipped [expr {100.0 * $spares / $cells}] $cells]
if {$clusters < 0.9 * $columns * $grid_rows} {
  fail "only $clusters of [expr {$columns * $grid_rows}] spare clusters found room"
}
write_stage 3_spares
