# Scan-gated memory enables against the frozen RTL, functional mode, LANES 4

# Frozen RTL with scan_en tied low
read_slang blackbox.sv gold/*.sv -G LANES=4 --top sora_btag
hierarchy -top sora_btag
proc; chformal -remove; flatten; memory; opt_clean
delete -port sora_btag/scan_en
connect -set scan_en 1'b0
opt -fast
rename sora_btag gold
design -stash gold

# New RTL with scan_en tied low
read_slang blackbox.sv gate/*.sv -G LANES=4 --top sora_btag
hierarchy -top sora_btag
proc; chformal -remove; flatten; memory; opt_clean
delete -port sora_btag/scan_en
connect -set scan_en 1'b0
opt -fast
rename sora_btag gate
design -stash gate

# Join both with the black-box definitions, so that equiv_make knows the pin directions and merges
# each macro and clock gate into one cell whose inputs are compared and whose outputs are shared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib blackbox.sv
async2sync
equiv_make gold gate equiv
hierarchy -top equiv

# Check that every macro and clock gate was merged
select -assert-count 4 equiv/t:fakeram7_128x64 equiv/t:fakeregfile_64x64 %u
select -assert-none equiv/c:*_gold equiv/c:*_gate %u equiv/t:ICGx1_ASAP7_75t_L equiv/t:fakeram7_128x64 equiv/t:fakeregfile_64x64 %u %u %i

# Prove, with the black boxes' outputs free in the induction
equiv_simple -seq 5
equiv_induct -seq 5 -ignore-unknown-cells
equiv_status -assert
