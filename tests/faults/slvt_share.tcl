# SLVT share over the limit

source tests/faults/database.tcl

set database build/sora_btag/6_final.odb
set block [read_built $database]

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap every LVT logic cell off the clock tree to its SLVT twin, which has the same footprint. Flops,
# clock cells and the dont_touch spare cells keep their Vt, so that only the share moves.
set swapped 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr total
  if {[regexp {^(SDF|DFF|ICG|TIE)} $name] || ![regsub {_L$} $name {_SL} faster]} {
    continue
  }
  if {[drives_clock $inst] || [string match clk* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [[ord::get_db] findMaster $faster]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "Swapped $swapped of $total logic cells from LVT to SLVT"
if {$swapped == 0} {
  puts "FAIL: no LVT cell to swap"
  exit 1
}
replace_built $database
