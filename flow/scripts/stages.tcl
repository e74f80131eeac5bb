# Recurrence stages

# Name each recurrence stage by the registers or macro pins that end it. The state read stage ends at
# the state and pair registers and at the selected pair values of every row, which carry the state. The
# update stage ends at the state memory's data pins and, at four lanes, at the word hold register, whose
# half of the word reaches the memory one phase later. Names match both the hierarchical (u_gate/x) and
# the flat (u_gate.x) netlist.
set ::recurrence_stages {
  read    {u_recur[./](state_q|pair_sum_q|pair_diff_q|g_lane\\?\[[0-9]+\\?\][./]g_row\\?\[[0-9]+\\?\][./]values_q)\\?\[}
  sum     {u_recur[./](sum_[zrv]_inv_q|lane_state_inv_q)\\?\[}
  curve   {u_gate[./](z_half_q|r_half_q|v_q|state_curve_q)\\?\[}
  product {u_gate[./](candidate_wide_q|candidate_fits_q|z_gate_product_inv_q|state_product_inv_q)\\?\[}
  tanh    {u_gate[./](tanh_q|difference_q|z_digits_q|state_update_q)\\?\[}
  write   {u_state_(lo|hi)$|u_gate[./]g_word_hold[./]hold_q\\?\[}
}

# Registers of the two units that end no recurrence stage. They load on every edge from the
# configuration and phase_next alone, never from the state, so no state path ends there.
set ::recurrence_free_registers {
  {u_recur[./]phase_q\\?\[}
  {u_recur[./]g_lane\\?\[[0-9]+\\?\][./]g_row\\?\[[0-9]+\\?\][./](negate_q|negated_q)\\?\[}
  {u_gate[./]g_curve\\?\[[0-9]+\\?\][./]shifts_q\\?\[}
}

# Stages whose names match an instance
proc recurrence_stages_of {name} {
  set stages {}
  foreach {stage pattern} $::recurrence_stages {
    if {[regexp $pattern $name]} {
      lappend stages $stage
    }
  }
  return $stages
}

# Stop on a register of the recurrent or gate unit that belongs to no stage, or to two, and is not on the
# list of registers that end no stage
proc check_stage_registers {} {
  set unplaced {}
  set doubled {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^u_(recur|gate)[./]} $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    incr checked
    set stages [recurrence_stages_of $name]
    set free 0
    foreach pattern $::recurrence_free_registers {
      if {[regexp $pattern $name]} {
        set free 1
      }
    }
    if {[llength $stages] > 1 || ([llength $stages] == 1 && $free)} {
      lappend doubled "$name ([join $stages {, }][expr {$free ? ", free list" : ""}])"
    } elseif {[llength $stages] == 0 && !$free} {
      lappend unplaced $name
    }
  }
  if {$checked == 0} {
    fail "stage list: no register of u_recur or u_gate found"
  }
  puts [format "Stage list: %d registers of u_recur and u_gate, %d in no stage, %d in two" \
    $checked [llength $unplaced] [llength $doubled]]
  foreach name [lrange $unplaced 0 19] {
    puts "  in no stage: $name"
  }
  foreach name [lrange $doubled 0 19] {
    puts "  in two: $name"
  }
  if {[llength $unplaced] > 0 || [llength $doubled] > 0} {
    fail "stage list: [llength $unplaced] registers of the recurrent and gate units match no stage and [llength $doubled] match more than one"
  }
}

# End pin names of each stage, as a dict from stage to names
proc recurrence_stage_pins {} {
  check_stage_registers
  set block [ord::get_db_block]
  set end_pins [dict create]
  foreach {stage pattern} $::recurrence_stages {
    dict set end_pins $stage {}
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach stage [recurrence_stages_of $name] {
      if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
            dict lappend end_pins $stage "$name/[[$iterm getMTerm] getName]"
          }
        }
      } elseif {[[$inst getMaster] findMTerm D] ne "NULL"} {
        dict lappend end_pins $stage "$name/D"
      }
    }
  }
  return $end_pins
}
