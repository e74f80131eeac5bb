# Scan netlist and chain links

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(SCAN_DB)"
}

# Write the netlist without supply pins
puts "Writing $::env(SCAN_NETLIST)"
write_verilog $::env(SCAN_NETLIST)

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Trace a net back through buffers and inverters to a port or a flop, counting inversions
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none - $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
      return [list none - $inversions]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm QN]} {
        return [list logic [$inst getName] $inversions]
      }
      return [list flop [$inst getName] [expr {$inversions + 1}]]
    }
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list logic [$inst getName] $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none - $inversions]
}

# Write one link a line: what drives each scan input pin and each scan output port
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set out [open $::env(SCAN_CHAINS) w]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    puts $out "MACRO [$inst getName] $master"
    continue
  }
  if {[string match DFF* $master]} {
    puts $out "PLAIN [$inst getName] $master"
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }

  # Spare flops stay off the chains, with SI tied
  if {[string match $spare_prefix* [$inst getName]]} {
    puts $out "SPARE [$inst getName] [join [source_of [[$inst findITerm SI] getNet]]]"
    continue
  }
  set si [$inst findITerm SI]
  puts $out "LINK [$inst getName] [join [source_of [$si getNet]]]"
  incr flops
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $out "END [$bterm getName] [join [source_of [$bterm getNet]]]"
  }
}
puts $out "DONE $flops"
close $out
puts "Scan flops: $flops"
