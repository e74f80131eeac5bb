# Clock slew at the typical corner

set platform_dir $::env(PLATFORM_DIR)
set database $::env(TARGETS_DB)
set spef [file rootname $database].spef

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Read the TT cells and the macros' typical views
source $platform_dir/liberty_suppressions.tcl
define_corners typical
foreach vt $::env(FLOW_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty -corner typical $lib
    }
  }
}
foreach macro $::env(FLOW_MACROS) {
  read_liberty -corner typical $platform_dir/lib/NLDM/$macro.lib
}

# Read the block with its routed parasitics. Placement estimates would not give the routed slew, so a
# missing or stale SPEF stops the check.
if {![file exists $database]} {
  fail "missing database $database"
}
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  fail "no routed parasitics for $database ($spef missing or older than the database)"
}
read_db $database
set ::clock_tree_built 1
set ::flow_timing 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "Read $database and $spef at TT"

# Sort the clock pins into registers, clock gates and SRAM macros
set groups [dict create register {} gate {} sram {}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set found 0
    foreach pin $::env(SRAM_CLOCK_PINS) {
      if {[$master findMTerm $pin] ne "NULL"} {
        dict lappend groups sram $name/$pin
        incr found
      }
    }
    if {$found == 0} {
      fail "macro $name has none of the clock pins $::env(SRAM_CLOCK_PINS)"
    }
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    dict lappend groups [expr {[string match ICG* [$master getName]] ? "gate" : "register"}] $name/CLK
  }
}

# Report the worst slew of each group, rise or fall
dict for {group pins} $groups {
  if {[llength $pins] == 0} {
    fail "no $group clock pins in $database"
  }
  set worst -1.0
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      fail "no clock slew at $name"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts [format "Worst clock slew, %s pins: %.1f ps at %s (%d pins)" $group $worst [get_full_name [get_pins $worst_pin]] [llength $pins]]
}
