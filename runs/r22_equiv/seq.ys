# Sequencer, d8f8536 (gold) against the retimed state load enable (gate), LANES 4
read_slang seq_gold.sv seq_gate.sv -G LANES=4 --top seq_gold --top seq_gate
proc; chformal -remove; memory; opt_clean
rename seq_gold gold
rename seq_gate gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
