include = "signoff/sora_btag.limits.toml"
design = "design.json"

[vars]
lanes = "4"
flow_build = "build/sora_btag"

[files]
synth = "build/synth/LANES$lanes/results/asap7/sora_btag/base/1_2_yosys.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sora_btag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sora_btag_shift.sdc"]

# Scan ports in functional mode. scan_en is held at 0 there, so these ports carry nothing that the
# core samples; the SDC keeps the shift mode's driver, load and the core's input budget on them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 10

# SRAM macros, with the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring/ring_active*"]
reason = "ring activity flag, a level on the ring clock that the core samples through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["u_cfg_ring/*group_q*"]
reason = "configuration bytes change only while the ring loads, when no event is in flight, and the core starts no event until 32 cycles after the synchronized activity flag falls"

# Ports that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["trk_data[72]", "trk_data[73]", "trk_data[74]", "trk_data[75]", "trk_data[76]", "trk_data[77]", "trk_data[78]", "trk_data[79]"]
reason = "bits 79 to 72 of the track word are sent as zero and not read (Sora-BTAG interface, Track word)"

# Spare cells need no entry: the structure check finds nothing on them, and an entry that matches
# no finding fails it (runs record R27)

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched during layout; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Planted faults

# Own scripts, each on a damaged copy of a built database
[[fault]]
name = "cut_scan_chain"
build = "openroad -no_init -exit -threads 2 tests/faults/cut_scan_chain.tcl"
command = "make scan-shift SCAN_SHIFT_DB=build/sora_btag/6_final.odb"
says = "is not connected to a chain"
needs = ["build/sora_btag/6_final.odb"]

# A track buffer's chip enable follows scan_en (Sora-BTAG design review, finding R13)
[[fault]]
name = "sram_enable_in_shift"
build = "openroad -no_init -exit -threads 2 tests/faults/sram_enable_in_shift.tcl"
command = "make scan-shift SCAN_SHIFT_DB=build/sora_btag/6_final.odb"
says = "fakeram7_128x64 ce_in high in"
needs = ["build/sora_btag/6_final.odb"]

[[fault]]
name = "core_reset_tied_off"
build = "openroad -no_init -exit -threads 2 tests/faults/core_reset_tied_off.tcl"
command = "make four-state FOUR_STATE_NETLIST=build/sora_btag/6_final.odb"
says = "checks failed"
needs = ["build/sora_btag/6_final.odb"]

[[fault]]
name = "slow_product_stage"
build = "openroad -no_init -exit -threads 2 tests/faults/slow_stage.tcl"
command = "make stage-slack THREADS=2 STAGE_DB=build/sora_btag/6_final.odb"
says = "against 80 ps: FAIL"
needs = ["build/sora_btag/6_final.odb", "build/sora_btag/6_final.spef"]

[[fault]]
name = "slvt_share"
build = "openroad -no_init -exit -threads 2 tests/faults/slvt_share.tcl"
command = "make targets THREADS=2 TARGETS_DB=build/sora_btag/6_final.odb"
says = "targets: 1 missed"
needs = ["build/sora_btag/6_final.odb", "build/sora_btag/6_final.spef", "build/sora_btag/2_floorplan.odb"]

[[fault]]
name = "moved_score_pin"
build = "openroad -no_init -exit -threads 2 tests/faults/moved_pin.tcl"
command = "python3 tests/check_floorplan.py --legalized build/sora_btag/3_place.odb"
says = "wrong: ['score_valid']"
needs = ["build/sora_btag/3_place.odb", "build/sora_btag/2_floorplan.odb"]

# Fixes of the Sora-BTAG design review undone in the RTL
[[fault]]
name = "review_r2_head_read_on_engine_slot"
patch = "tests/faults/head_read_on_engine_slot.patch"
fails = "bench"

[[fault]]
name = "review_r4_null_step_write_gated"
patch = "tests/faults/null_step_write_gated.patch"
fails = "bench"

[[fault]]
name = "review_r5_window_close_exact"
patch = "tests/faults/window_close_exact.patch"
fails = "bench"

[[fault]]
name = "review_r6_flight_ends_at_last_score"
patch = "tests/faults/flight_ends_at_last_score.patch"
fails = "bench"
