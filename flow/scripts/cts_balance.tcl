# Clock tree balancing

# Delay the early parts of each tree until every register of a clock arrives within the window
# below its latest register at the slow corner. The tree builder balances the clock gate inputs
# but not the subtrees behind the gates, so whole subtrees arrive up to 45 ps early.
#
# Sourced by the clock-tree stage (CTS_BALANCE), it times the trees on placement estimates. Sourced
# by the global-route stage (GRT_BALANCE, with ::balance_on_routes set), it times them on the global
# routes: each pass routes its new cells incrementally, and the next pass reads the new routes.
# A net that a trial chain changes is estimated from its Steiner tree until it is routed.
set balance_on_routes [expr {[info exists ::balance_on_routes] && $::balance_on_routes}]
set balance_window $::env(CTS_BALANCE_WINDOW)
set balance_passes $::env(CTS_BALANCE_PASSES)
set balance_tries $::env(CTS_BALANCE_TRIES)

# Delay cells, each with the shift in ps that it gave at the slow corner in front of a leaf
# driver of this tree. The estimates only rank the candidates, which are then timed in place.
set balance_cells $::env(CTS_BALANCE_CELLS)

# List chains of one or two cells by their estimated delay
set balance_chains {}
set index 0
foreach {cell delay} $balance_cells {
  lappend balance_chains [list $delay [list $cell]]
  foreach {other other_delay} [lrange $balance_cells [expr {2 * $index}] end] {
    lappend balance_chains [list [expr {$delay + $other_delay}] [list $cell $other]]
  }
  incr index
}
set balance_chains [lsort -real -index 0 $balance_chains]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" &&
    [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Subtree below a clock net as {least most nodes}, with each node {load_pins least most nodes}.
# Registers that share a net with clock cells form a node of their own.
proc clock_subtree {net} {
  set least Inf
  set most -Inf
  set nodes {}
  set registers {}
  set register_least Inf
  set register_most -Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register_clock $iterm]} {
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      set register_least [expr {min($register_least, $arrival)}]
      set register_most [expr {max($register_most, $arrival)}]
      lappend registers $iterm
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {!([regexp {^(BUF|HB)} $master] && $pin eq "A") && !([regexp {^ICG} $master] && $pin eq "CLK")} {
      continue
    }
    set output [output_net [$iterm getInst]]
    if {$output eq "NULL"} {
      continue
    }
    lassign [clock_subtree $output] sub_least sub_most sub_nodes
    if {$sub_least > $sub_most} {
      continue
    }
    lappend nodes [list [list $iterm] $sub_least $sub_most $sub_nodes]
    set least [expr {min($least, $sub_least)}]
    set most [expr {max($most, $sub_most)}]
  }
  if {[llength $registers] > 0 && [llength $nodes] > 0} {
    lappend nodes [list $registers $register_least $register_most {}]
  }
  set least [expr {min($least, $register_least)}]
  set most [expr {max($most, $register_most)}]
  return [list $least $most $nodes]
}

# Register arrivals below the load pins of one node as {least most}
proc node_span {iterms} {
  set least Inf
  set most -Inf
  foreach iterm $iterms {
    if {[is_register_clock $iterm]} {
      set arrival [get_property [sta_pin $iterm] arrival_max_rise]
      set least [expr {min($least, $arrival)}]
      set most [expr {max($most, $arrival)}]
    } else {
      lassign [clock_subtree [output_net [$iterm getInst]]] sub_least sub_most
      set least [expr {min($least, $sub_least)}]
      set most [expr {max($most, $sub_most)}]
    }
  }
  return [list $least $most]
}

# Nodes to delay: the highest nodes whose registers all fit into the window after a shift of at
# least the shortest chain (less 3 ps, as chain delays are estimates), or else the early leaves.
# A node that no candidate fitted is split into its children on the next pass.
proc early_nodes {nodes low high} {
  set shortest [lindex $::balance_chains 0 0]
  set found {}
  foreach node $nodes {
    lassign $node iterms least most children
    if {$least >= $low} {
      continue
    }
    set name "[[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"
    if {(($low - $least <= $high - $most && $high - $most >= $shortest - 3) && $name ni $::balance_stuck) ||
        [llength $children] == 0} {
      lappend found [list $iterms $least $most [llength $children]]
    } else {
      lappend found {*}[early_nodes $children $low $high]
    }
  }
  return $found
}

# Distance of a node from the window, with its distance from the window centre as tie-break.
# Running past the top costs more, because it moves the latest arrival of the whole clock.
proc window_cost {least most low high} {
  return [expr {10.0 * max(0.0, $low - $least) + 30.0 * max(0.0, $most - $high) +
    abs(($least + $most - $low - $high) / 2.0)}]
}

# Estimate the nets of one cell again, as a new or resized cell moves their pins
proc refresh_nets {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [sta::find_net [[$iterm getNet] getName]]
    }
  }
}

# Insert a chain of delay cells in front of the load pins and return its cells, nearest the
# driver first
proc insert_chain {iterms cells} {
  set load_pins {}
  foreach iterm $iterms {
    lappend load_pins [sta_pin $iterm]
  }
  set chain {}
  foreach cell $cells {
    insert_buffer -load_pins $load_pins -buffer_cell $cell -buffer_name balance_buf -net_name balance_net
    set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    lappend chain $buffer
    refresh_nets $buffer
  }
  return $chain
}

# Take a chain out again. The loads go back on the driving net by hand, because remove_buffers
# with an unmatched instance removes every buffer in the design.
proc remove_chain {iterms chain} {
  set parent [[[lindex $chain 0] findITerm A] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $parent
  }
  foreach buffer [lreverse $chain] {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  est::estimate_parasitic_net [sta::find_net [$parent getName]]
}

# Cost of a change that makes the node's siblings, which see its new input load, later than
# both the window and their own latest register before
proc sibling_cost {parent limit} {
  lassign [clock_subtree $parent] least most
  return [expr {30.0 * max(0.0, $most - $limit)}]
}

# Delay one node: time each candidate chain in place and keep the best, or a resized driver
# where no chain is short enough
proc balance_node {item low high} {
  lassign $item iterms least most children
  set parent [[lindex $iterms 0] getNet]
  lassign [clock_subtree $parent] parent_least parent_most
  set limit [expr {max($high, $parent_most)}]
  set best_cost [window_cost $least $most $low $high]
  set best {}
  set shift [expr {($low - $least + $high - $most) / 2.0}]
  set candidates [lsort -real -index 0 [lmap chain $::balance_chains {
    list [expr {abs([lindex $chain 0] - $shift)}] [lindex $chain 1]
  }]]
  foreach candidate [lrange $candidates 0 [expr {$::balance_tries - 1}]] {
    set cells [lindex $candidate 1]
    set chain [insert_chain $iterms $cells]
    lassign [node_span $iterms] new_least new_most
    set cost [expr {[window_cost $new_least $new_most $low $high] + [sibling_cost $parent $limit]}]
    remove_chain $iterms $chain
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list chain $cells $new_least $new_most]
    }
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {[llength $iterms] == 1 && $master in $::env(CTS_BUFFERS)} {
    foreach cell $::env(CTS_BUFFERS) {
      if {$cell eq $master} {
        continue
      }
      replace_cell [$inst getName] $cell
      refresh_nets $inst
      lassign [node_span $iterms] new_least new_most
      set cost [expr {[window_cost $new_least $new_most $low $high] + [sibling_cost $parent $limit]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list size $cell $new_least $new_most]
      }
    }
    replace_cell [$inst getName] $master
    refresh_nets $inst
  }
  set first [lindex $iterms 0]
  set name "[[$first getInst] getName]/[[$first getMTerm] getName]"
  if {[llength $best] > 0 && [lindex $best 3] > $high + 0.5 && $children > 0} {
    set best {}
  }
  if {[llength $best] == 0} {
    puts [format "  %s: %.1f to %.1f ps, left" $name $least $most]
    lappend ::balance_stuck $name
    return 0
  }
  lassign $best kind choice new_least new_most
  if {$kind eq "size"} {
    replace_cell [$inst getName] $choice
    refresh_nets $inst
    puts [format "  %s: %.1f to %.1f ps, now %.1f to %.1f ps as %s" $name $least $most \
      $new_least $new_most $choice]
    return 0
  }
  insert_chain $iterms $choice
  puts [format "  %s: %.1f to %.1f ps, now %.1f to %.1f ps behind %s" $name $least $most \
    $new_least $new_most [join $choice " and "]]
  return [llength $choice]
}

# Balance the clocks in passes, each on fresh parasitics
set_propagated_clock [all_clocks]
set balance_buffers 0
set balance_stuck {}
set windows [dict create]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  if {$balance_on_routes} {
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
  set pass_nodes 0
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set root [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
    lassign [clock_subtree $root] least most nodes
    if {$pass == 1} {
      dict set windows $clock_name [list [expr {$most - $balance_window}] $most]
    }
    lassign [dict get $windows $clock_name] low high
    set items [early_nodes $nodes $low $high]
    puts [format "Clock %s pass %d: registers from %.1f to %.1f ps, window %.1f to %.1f ps, %d early nodes" \
      $clock_name $pass $least $most $low $high [llength $items]]
    foreach item $items {
      incr balance_buffers [balance_node $item $low $high]
    }
    incr pass_nodes [llength $items]
  }
  if {$balance_on_routes} {
    fence_stage_buffers
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_balance_$pass.rpt
  }
  if {$pass_nodes == 0} {
    break
  }
}
puts "Clock balancing: $balance_buffers delay cells"
