# Recurrence stages

# Name each recurrence stage by the registers or macro pins that end it. The state read stage ends at
# the state and pair registers and at the selected pair values of every row, which carry the state.
# Names match both the hierarchical (u_gate/x) and the flat (u_gate.x) netlist.
set ::recurrence_stages {
  read    {u_recur[./](state_q|pair_sum_q|pair_diff_q|g_lane\\?\[[0-9]+\\?\][./]g_row\\?\[[0-9]+\\?\][./]values_q)\\?\[}
  sum     {u_recur[./](sum_[zrv]_inv_q|lane_state_inv_q)\\?\[}
  curve   {u_gate[./](z_half_q|r_half_q|v_q|state_curve_q)\\?\[}
  product {u_gate[./](candidate_wide_q|z_gate_product_inv_q|state_product_inv_q)\\?\[}
  tanh    {u_gate[./](tanh_q|difference_q|z_digits_q|state_update_q)\\?\[}
  write   {u_state_(lo|hi)$}
}

# End pin names of each stage, as a dict from stage to names
proc recurrence_stage_pins {} {
  set block [ord::get_db_block]
  set end_pins [dict create]
  foreach {stage pattern} $::recurrence_stages {
    dict set end_pins $stage {}
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {stage pattern} $::recurrence_stages {
      if {![regexp $pattern $name]} {
        continue
      }
      if {$stage eq "write"} {
        foreach iterm [$inst getITerms] {
          if {[string match wdata_in* [[$iterm getMTerm] getName]]} {
            dict lappend end_pins $stage "$name/[[$iterm getMTerm] getName]"
          }
        }
      } else {
        dict lappend end_pins $stage "$name/D"
      }
    }
  }
  return $end_pins
}
