# Scan chain stitching

source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(BUILD_DIR)/3_gpl.odb 1

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(BUFFER_CELL)]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Trace a net back through buffers, inverters and clock gates to a port or a flop
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
      return "none"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return "flop [$inst getName]"
    }
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [single_input $inst]
    if {[llength $inputs] != 1} {
      return "logic [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "none"
}

# Sort the scan flops by clock
set flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  set source [source_of [[$inst findITerm CLK] getNet]]
  if {![regexp {^port (\S+)$} $source -> clock]} {
    fail "clock of [$inst getName] traces to $source"
  }
  dict lappend flops $clock $inst
  dict set clock_of [$inst getName] $clock
}
dict for {clock members} $flops {
  puts "Scan flops on $clock: [llength $members]"
}

# First stages of synchronizers: fed by a reset pin or by a flop of the other clock
set first_stages [dict create]
foreach inst [concat {*}[dict values $flops]] {
  set source [source_of [[$inst findITerm D] getNet]]
  set clock [dict get $clock_of [$inst getName]]
  if {[regexp {^port (\S+)$} $source -> port] && $port in $::env(SCAN_ASYNC_PORTS)} {
    dict set first_stages [$inst getName] $source
  } elseif {[regexp {^flop (\S+)$} $source -> driver] && [dict get $clock_of $driver] ne $clock} {
    dict set first_stages [$inst getName] $source
  }
}
puts "Synchronizer first stages: [dict size $first_stages] ([join [dict keys $first_stages] {, }])"

# Order one clock's flops into chains: bands of equal count from south to north, each
# walked as a serpentine over stripes of STRIPE um
proc order_chains {members count} {
  set stripe [dbu $::env(SCAN_STRIPE)]
  set points {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set total [llength $points]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set band [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
    set y0 [lindex $band 0 2]
    set keyed {}
    foreach point $band {
      lassign $point inst x y
      set row [expr {($y - $y0) / $stripe}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $key]
    }
    # lsort is stable, so the second sort keeps the serpentine order within a stripe
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    lappend chains [lmap item $ordered {lindex $item 0}]
  }
  return $chains
}

# Keep a synchronizer's first stage off the chain end, where it would drive a port
proc settle_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![dict exists $::first_stages [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i != $last} {
    set first_stage [[lindex $chain end] getName]
    set moved [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $moved
    puts "Chain end moved off synchronizer first stage $first_stage"
  }
  return $chain
}

set core_chains [order_chains [dict get $flops $::env(SCAN_CORE_CLOCK)] $::env(SCAN_CORE_CHAINS)]
set ring_chains [order_chains [dict get $flops $::env(SCAN_RING_CLOCK)] $::env(SCAN_RING_CHAINS)]
if {[dict size $flops] != 2} {
  fail "scan flops on [dict size $flops] clocks: [dict keys $flops]"
}
set chains [lmap chain [concat $core_chains $ring_chains] {settle_end $chain}]

proc new_buffer {name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

# Net behind an input port's buffer
proc scan_input_net {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_in\[$index\]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    fail "scan_in\[$index\] already drives [llength $loads] pins"
  }
  set buffered [odb::dbNet_create $block scan_in_$index\_buffered]
  new_buffer scan_in_$index\_buffer $net $buffered [pin_location $bterm]
  return $buffered
}

# Drive an output port from a net through its buffer, freeing the tie cell that held it low
proc drive_scan_output {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_out\[$index\]]
  set port_net [$bterm getNet]
  set driver [driver_iterm $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_tie $old
    return
  }
  if {$driver ne "NULL"} {
    set old_driver [$driver getInst]
    if {![string match TIE* [[$old_driver getMaster] getName]]} {
      fail "scan_out\[$index\] is driven by [$old_driver getName]"
    }
    $driver disconnect
    odb::dbInst_destroy $old_driver
  }
  new_buffer scan_out_$index\_buffer $net $port_net [pin_location $bterm]
}

proc remove_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_iterm $net]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$driver ne "NULL" && $loads == 0 && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
set report [open $report_dir/3_scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s %10s  %s" chain clock flops wire_um "first ... last"]
set index 0
foreach chain $chains {
  set previous [scan_input_net $index]
  set wire 0
  set last_location ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      fail "[$inst getName] SI is already connected"
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      $qn connect $previous
    }
    set location [$inst getLocation]
    if {$last_location ne ""} {
      set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) +
        abs([lindex $location 1] - [lindex $last_location 1])}]
    }
    set last_location $location
  }
  drive_scan_output $index $previous
  set clock [dict get $clock_of [[lindex $chain 0] getName]]
  set line [format "%-6d %-10s %6d %10.0f  %s ... %s" $index $clock [llength $chain] [microns $wire] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "Chain $line"
  puts $report $line
  incr index
}
close $report

# Check the chain counts and balance within each clock
foreach {clock count} [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_CORE_CHAINS) $::env(SCAN_RING_CLOCK) $::env(SCAN_RING_CHAINS)] {
  set lengths {}
  foreach chain $chains {
    if {[dict get $clock_of [[lindex $chain 0] getName]] eq $clock} {
      foreach inst $chain {
        if {[dict get $clock_of [$inst getName]] ne $clock} {
          fail "a $clock chain holds [$inst getName] of another clock"
        }
      }
      lappend lengths [llength $chain]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts "Chains on $clock: [llength $lengths] of [join $lengths {, }] flops, spread $spread"
  if {[llength $lengths] != $count || $spread > 1} {
    fail "chains on $clock are not $count balanced to one flop"
  }
}

global_connect
check_supply_pins
check_constraints
check_macros
write_stage 3_scan_stitch
