# Gate unit, d8f8536 (gold) against the in-range flag of the product stage (gate), LANES 4; the kit's
# clock gate cell is a black box in both
read_slang icg_blackbox.sv gu_gold.sv gu_gate.sv btag_clk_gate.sv -G LANES=4 --top gu_gold --top gu_gate
proc; chformal -remove; memory; opt_clean
rename gu_gold gold
rename gu_gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
