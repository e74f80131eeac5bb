# Stage list without candidate_fits_q and the word hold register

# Bad input of make stage-slack-bad: the product and update stages as they stood before both were named
source $::env(FLOW_SCRIPTS)/stages.tcl
dict set ::recurrence_stages product {u_gate[./](candidate_wide_q|z_gate_product_inv_q|state_product_inv_q)\\?\[}
dict set ::recurrence_stages write {u_state_(lo|hi)$}
