# Slow recurrence stage

source tests/faults/database.tcl
source flow/scripts/stages.tcl

set database build/sora_btag/6_final.odb

# Slow the product stage, which holds the most SLVT cells of the ECO stage's balance swaps
set stage product
set block [read_built $database]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the logic between the stage's launching registers and its end pins
set end_pins [dict get [recurrence_stage_pins] $stage]
if {[llength $end_pins] == 0} {
  puts "FAIL: stage $stage has no end pins"
  exit 1
}
set front {}
foreach name $end_pins {
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    puts "FAIL: no pin $name"
    exit 1
  }
  lappend front [$iterm getNet]
}
set cone [dict create]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]] || [dict exists $cone [$inst getId]]} {
      continue
    }
    dict set cone [$inst getId] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next [$iterm getNet]
      }
    }
  }
  set front $next
}

# Swap every SLVT cell of that logic to its LVT twin, which has the same footprint
set swapped 0
foreach inst [dict values $cone] {
  set name [[$inst getMaster] getName]
  if {![regsub {_SL$} $name {_L} slower]} {
    continue
  }
  set master [[ord::get_db] findMaster $slower]
  if {$master eq "NULL"} {
    puts "FAIL: no master $slower"
    exit 1
  }
  $inst swapMaster $master
  incr swapped
}
puts "Stage $stage: [dict size $cone] cells before its end pins, $swapped swapped from SLVT to LVT"
if {$swapped == 0} {
  puts "FAIL: no SLVT cell to swap in stage $stage"
  exit 1
}
replace_built $database
