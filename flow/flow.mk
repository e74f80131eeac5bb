# Layout stages after synthesis

FLOW_BUILD ?= $(CURDIR)/build/sora_btag$(if $(filter-out 4,$(LANES)),_lanes$(LANES))
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_SCRIPT_DIR = $(CURDIR)/flow/scripts
# Each OpenROAD run has address-space randomization turned off (setarch -R), so that heap addresses
# change less between rebuilds at one thread count. Some OpenROAD commands take objects in the order of
# a hash map keyed by heap address. This alone is not enough: optimize_mirroring, which sorts nets by
# wirelength from such a map (OpenROAD pull request 10573), still flipped one cell more in R33 than in
# R34 with it, at the end of the clock-tree stage, so the flow mirrors cells with its own mirror_cells
# (load.tcl) instead (runs record R33).
OPENROAD_RUN = setarch $(shell uname -m) -R openroad -threads $(THREADS) -exit -no_init

# Inputs
export SYNTH_ODB
export FLOW_SDC ?= $(CURDIR)/constraints/sora_btag_func.sdc
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_VT ?= $(or $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk),LVT SLVT)
export FLOW_MACROS = fakeram7_128x64 fakeregfile_64x64
export BUILD_DIR = $(FLOW_BUILD)
export FLOW_SCRIPTS = $(FLOW_SCRIPT_DIR)
PYTHON_EXE ?= python3

# Cells and layers
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export FLOW_SIGNAL_LAYERS = M2-M7
export FLOW_CLOCK_LAYERS = M4-M7
export PLACE_SITE = asap7sc7p5t
export TIELO_CELL = TIELOx1_ASAP7_75t_L
export TIEHI_CELL = TIEHIx1_ASAP7_75t_L
export BUFFER_CELL = BUFx2_ASAP7_75t_L

# Floorplan
export CORE_UTILIZATION = 0.52
# Outline fixed at RTL freeze: the 2:1 core that gives 52% for the first re-cut's netlist (8,027.0 um2
# of cells and 1,190.5 um2 of macros), 349 rows of 3,490 sites, 188.460 x 94.230 um; die 192.780 x
# 99.360 um (19,154.6 um2). The frozen RTL's netlist (8,143.8 um2) fills it to 52.6% at the start.
# Empty these to size the core from the synthesized area again.
export FROZEN_CORE_ROWS ?= 349
export FROZEN_CORE_SITES ?= 3490
export CORE_MARGIN_ROWS = 8
export TRACK_BUFFER_MACRO = fakeram7_128x64
export STATE_MEMORY_MACRO = fakeregfile_64x64
export MACRO_HALO = 2.0
export MACRO_ROW_MIN = 15.0
export STATE_CHANNEL = 20.0
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Scan
export SCAN_CORE_CHAINS = 5
export SCAN_RING_CHAINS = 3
export SCAN_CORE_CLOCK = core_clk
export SCAN_RING_CLOCK = ring_clk
export SCAN_ENABLE = scan_en
export SCAN_ASYNC_PORTS = core_rst_n ring_rst_n
export SCAN_STRIPE = 4.0

# Spare cells for a metal-only change (design review R16): clusters on a grid of SPARE_COLUMNS by
# SPARE_ROWS over the core, each a tie cell and eight spares with their inputs tied low, the flop on
# each clock in turn. AO22 stands in for a mux, which the library lacks.
export SPARE_PREFIX = spare_
export SPARE_COLUMNS = 10
export SPARE_ROWS = 8
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_CELLS = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
export SPARE_CLOCKS = core_clk ring_clk
# The tree stage gives each spare flop the clock that most registers within this many um of it take
export SPARE_CLOCK_RADIUS ?= 10
# Spares of this clock take its ungated tree; those of the other clock take the net of their nearest
# register of that clock, a ring group's gated clock in practice
export SPARE_FREE_CLOCK = core_clk

# Placement
export PLACE_DENSITY ?= 0.62
# Two sites of padding on each side of a cell, and no routability mode: that mode inflates cells in
# congested bins and raises the core's target density to make room for them (to 0.99 in R10), which
# packed the datapath to the rows (runs records R10 and R12). GPL_ROUTABILITY_MAX_DENSITY caps that
# raise when the mode is on (the tool's default is 0.99).
export PLACE_PAD ?= 2
export GPL_ROUTABILITY_DRIVEN ?= 0
export GPL_ROUTABILITY_MAX_DENSITY ?= 0.99
export BUS_EDGE_BAND = 10.0
# Repair cells on a bus stage's own nets join its fence before each legalization (runs record R12)
export FENCE_STAGE_BUFFERS ?= 1
export FENCE_REACH ?= 10.0
# Cell mirroring after detailed placement (mirror_cells in load.tcl) leaves out nets with more
# instance pins than this, as optimize_mirroring does
export MIRROR_MAX_PINS ?= 100

FLOW_STAGES = 2_floorplan 2_macros 2_pins 2_pdn 2_taps 3_scan_swap 3_spares 3_gpl 3_scan_stitch 3_place
PLACE_EARLY_DB = $(FLOW_BUILD)/3_scan_stitch.odb

# Run one stage: its log under logs/, its database beside the others
define flow_stage
@mkdir -p $(FLOW_LOGS)
@echo "== $(1)"
$(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/$(2) 2>&1 | tee $(FLOW_LOGS)/$(1).log || { rm -f $(FLOW_BUILD)/$(1).odb; exit 1; }
@test -f $(FLOW_BUILD)/$(1).odb
endef

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_SCRIPT_DIR)/floorplan.tcl $(FLOW_SCRIPT_DIR)/load.tcl $(SYNTH_ODB) $(FLOW_SDC)
	$(call flow_stage,2_floorplan,floorplan.tcl)

$(FLOW_BUILD)/2_macros.odb: $(FLOW_SCRIPT_DIR)/macros.tcl $(FLOW_BUILD)/2_floorplan.odb
	$(call flow_stage,2_macros,macros.tcl)

$(FLOW_BUILD)/2_pins.odb: $(FLOW_SCRIPT_DIR)/pins.tcl $(FLOW_BUILD)/2_macros.odb
	$(call flow_stage,2_pins,pins.tcl)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_SCRIPT_DIR)/pdn.tcl $(FLOW_BUILD)/2_pins.odb
	$(call flow_stage,2_pdn,pdn.tcl)

$(FLOW_BUILD)/2_taps.odb: $(FLOW_SCRIPT_DIR)/taps.tcl $(FLOW_BUILD)/2_pdn.odb
	$(call flow_stage,2_taps,taps.tcl)

$(FLOW_BUILD)/3_scan_swap.odb: $(FLOW_SCRIPT_DIR)/scan_swap.tcl $(FLOW_BUILD)/2_taps.odb
	$(call flow_stage,3_scan_swap,scan_swap.tcl)

$(FLOW_BUILD)/3_spares.odb: $(FLOW_SCRIPT_DIR)/spares.tcl $(FLOW_BUILD)/3_scan_swap.odb
	$(call flow_stage,3_spares,spares.tcl)

$(FLOW_BUILD)/3_gpl.odb: $(FLOW_SCRIPT_DIR)/global_place.tcl $(FLOW_BUILD)/3_spares.odb
	$(call flow_stage,3_gpl,global_place.tcl)

$(FLOW_BUILD)/3_scan_stitch.odb: $(FLOW_SCRIPT_DIR)/scan_stitch.tcl $(FLOW_BUILD)/3_gpl.odb
	$(call flow_stage,3_scan_stitch,scan_stitch.tcl)

$(FLOW_BUILD)/3_place.odb: $(FLOW_SCRIPT_DIR)/detail_place.tcl $(FLOW_BUILD)/3_scan_stitch.odb
	$(call flow_stage,3_place,detail_place.tcl)

# Layout picture by KLayout from the placed DEF
$(FLOW_BUILD)/reports/3_place_summary.rpt: $(FLOW_SCRIPT_DIR)/report_place.tcl $(FLOW_BUILD)/3_place.odb
	@echo "== 3_place reports"
	$(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/report_place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place_report.log

$(FLOW_BUILD)/3_place.png: $(FLOW_SCRIPT_DIR)/image.py $(FLOW_BUILD)/3_place.odb
	echo 'read_db $(FLOW_BUILD)/3_place.odb; write_def $(FLOW_BUILD)/3_place.def' > $(FLOW_BUILD)/write_def.tcl
	$(OPENROAD_RUN) $(FLOW_BUILD)/write_def.tcl > $(FLOW_LOGS)/3_place_def.log 2>&1
	$(PYTHON_EXE) $(FLOW_SCRIPT_DIR)/image.py $(FLOW_BUILD)/3_place.def $@

.PHONY: floorplan gpl place place-image check-place check-floorplan-bad flow-clean

floorplan: $(FLOW_BUILD)/2_taps.odb

gpl: $(PLACE_EARLY_DB)

place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/reports/3_place_summary.rpt

place-image: $(FLOW_BUILD)/3_place.png

# The floorplan check on the legalized placement
check-place: place
	python3 tests/check_floorplan.py --legalized $(FLOW_BUILD)/3_place.odb

# The floorplan check must fail on a database with one macro turned
check-floorplan-bad: gpl
	@echo "== floorplan check on a database with a rotated macro (must fail)"
	@if python3 tests/check_floorplan.py --rotate-macro $(PLACE_EARLY_DB); then \
	  echo "FAIL: the check passed a rotated macro"; exit 1; \
	else \
	  echo "PASS: the check rejected the rotated macro"; \
	fi

flow-clean:
	rm -rf $(FLOW_BUILD)

# Register cloning on the placed database
export CLONE_PATTERNS = u_recur/state_q* *phase_q* u_seq/stage_valid*
export CLONE_MIN_FANOUT = 8
export CLONE_MAX_LOADS = 8
export CLONE_MAX_COPIES = 16
export CLONE_MIN_GAIN = 2
export CLONE_INVERTER = INVx2_ASAP7_75t_L
export CLONE_MAX_SLACK = 100

# Clock tree
export SRAM_CLOCK_PINS = clk rclk wclk
# An SRAM clock pin goes on a register leaf whose registers all lie within this many um of its driver
export SRAM_LEAF_SPAN ?= 20
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Clock pins farther than this (um) from their tree driver move to the nearest net of the same tree
# (4_cts.tcl; runs record R13)
export CTS_SINK_REACH ?= 45
# Delay on early subtrees after the tree is built (cts_balance.tcl; runs records R11 and R16). The
# cells come with the shift in ps that each gave at SS in front of a leaf driver of the R08 tree, to
# rank the candidates.
export CTS_BALANCE ?= 1
# The same balancing on the global routes, before the global-route stage's timing repair (5_grt.tcl;
# runs record R16: off, as it left ring_clk at 31.3 ps and added 659 hold buffers)
export GRT_BALANCE ?= 0
export CTS_BALANCE_WINDOW ?= 20
export CTS_BALANCE_PASSES ?= 4
export CTS_BALANCE_TRIES ?= 3
export CTS_BALANCE_CELLS ?= BUFx6f_ASAP7_75t_L 16 BUFx3_ASAP7_75t_L 17 BUFx2_ASAP7_75t_L 19 \
  BUFx8_ASAP7_75t_L 24 BUFx4_ASAP7_75t_L 26 HB2xp67_ASAP7_75t_L 40 HB3xp67_ASAP7_75t_L 53 \
  HB4xp67_ASAP7_75t_L 67

# Timing repair after the tree, at global route and in the ECO (ps)
export SETUP_MARGIN = 0
# Hold is repaired 20 ps clear at global route, because detailed routing took 8.6 ps of it in R24
# (+10.0 ps at FF on the global routes, +1.4 ps routed) and sign-off wants +5 ps left for flat
# timing at the chip level (design review R15)
export HOLD_MARGIN = 20
export HOLD_MAX_PASSES ?= 1000
export HOLD_REPAIR ?= 1
export HOLD_MAX_ITERATIONS ?= 3000
export HOLD_MAX_BUFFER_PERCENT ?= 15
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export TNS_END_PERCENT = 100
export SETUP_MAX_PASSES = 200
export SETUP_MAX_ITERATIONS ?= 200
export SETUP_REPAIR ?= 1

# Routing
export GRT_ADJUSTMENT = 0.25
# The bus runs east to west, so the horizontal layers keep more of their tracks for global route
export GRT_LAYER_ADJUSTMENTS = M2 0.15 M4 0.15 M6 0.15
# Slew and capacitance repair on the global routes keeps this much (percent) below the limits, for the
# detailed routes' longer wires (R04: 0.374 ns against 0.32 ns at the scan-enable pins after routing)
export SLEW_MARGIN = 25
export CAP_MARGIN = 15
# Slew repair passes at the end of global route, with a wider margin for the routed wires. Three
# passes did not converge in R09 (each rerouting made about as many misses as it cleared, on 23 to 34
# pins). One pass from R21 on: R20 ended the stage with 38 pins over on one net (a merge by the setup
# repair's buffer removal, now off) and one INVx13 net of 52 loads at 283 ps, which routed to 0.322 ns
# at sign-off. The pass aims at 256 ps; on the R20 global routes four nets lay over that (runs record R21).
export GRT_SLEW_PASSES ?= 1
# R24 routed its worst pin 25% above the global-route estimate (0.3191 ns against 0.256 ns), so the
# pass aims at 0.224 ns (30%) for the 0.29 ns that design review R15 asks of the routed block.
export GRT_FINAL_SLEW_MARGIN ?= 30
# R05 reached 2 router violations at the 16th iteration (0 to 15) after about 3 hours and made no
# progress in the four iterations after it (over an hour); the ECO stage takes the rest
export DRT_END_ITERATION = 16
# Rounds of the ECO stage on the router's last violations: rip up their nets (round 1), then move their
# cells (later rounds). A trial on the R04 routed database (4 threads) showed that the router's first
# pass after a rip-up goes over the whole block (40 min), left 428 violations and 352 after the second
# pass, and then stopped on a pin without access point (DRT-1231). Off by default, as in R06.
export ECO_ROUTER_ROUNDS ?= 0
# Rounds of the ECO stage's Vt swap on setup misses before any repair that needs routing: R06 routed at
# -27.6 ps, and the routing repair of 8 resized cells and 58 hold buffers restarted the whole router
export ECO_VT_SWAP_ROUNDS ?= 5
# Hold slack (ps, any corner) below which a cell with a setup miss is not swapped to SLVT, so that the
# swap leaves no hold miss for a repair that needs routing (runs record R13)
export ECO_VT_SWAP_HOLD_GUARD ?= 10
# Stage balance in the ECO stage: cells on the paths into any recurrence stage end pin more than this
# (ps) below the best stage go to SLVT, for the specification's 80 ps rule with room for the final
# extraction. 0 turns the pass off.
export ECO_STAGE_SPREAD ?= 70
# Register skew in the ECO stage (ps): tree buffers above the latest registers of a clock go to SLVT
# until the spread at SS is within the target, 2 ps inside the 30 ps plan; a swap must leave every
# register it moves at least the step later than the earliest one
export CLOCK_SKEW_TARGET ?= 28
export CLOCK_SKEW_STEP ?= 8
export CLOCK_SKEW_ROUNDS ?= 4
export ECO_STAGE_ROUNDS ?= 6
# Slew and capacitance repair on the routed wires (repair_design on the extracted parasitics, then a
# buffer beside each driver still over the limit): R06 left 173 pins over the slew limit at SS after
# the repair at global route with SLEW_MARGIN. Off by default: its trial (runs record R07, with
# ECO_ROUTER_ROUNDS = 1) restarted the whole router, which stopped once on a pin without access point
# (DRT-1231) in its third iteration and had not finished in the session's time. With 0, the stage is
# the one that made R06 and R20. R20's routed database left 45 pins over the slew limit at SS (two phase
# fan-out nets of the input unit); on it, the repair cleared every slew miss, but the router, restarted
# over the whole block, stopped on a pin without access point (DRT-1231), and after the stage freed that
# pin's net (a 31-pin scan_en branch) and routed again it left 176 violations (runs record R18 to R20).
export ECO_DESIGN_REPAIR ?= 0
export ECO_SLEW_MARGIN ?= 10
# Buffer for the nets that repair_design leaves over the limit, put beside their drivers
export ECO_SLEW_BUFFER ?= BUFx4_ASAP7_75t_L
# Slew that the ECO stage's Vt swaps aim under on the routed wires (ns), 10% inside the library's
# 0.32 ns, and the hold slack (ps) that a slew swap must leave at either corner (design review R15)
export ECO_MAX_SLEW ?= 0.285
export ECO_HOLD_FLOOR ?= 6
export FILL_CELL_NAMES = FILLERxp5 FILLER
# Two-dimensional register arrays whose flattened flop names collide with the RTL's (see 6_final.tcl)
export FLATTENED_FLOPS = u_input/selects_q

# Streaming. Neither SRAM abstract has a GDS cell.
FLOW_VT_TAGS = $(patsubst %VT,%,$(FLOW_VT))
FLOW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach tag,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
            $(foreach macro,$(FLOW_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_GDS = $(foreach tag,$(FLOW_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*

# Run one stage after placement, timed
define flow_timed_stage
@mkdir -p $(FLOW_LOGS)
@echo "== $(1)"
@start=$$(date +%s); \
$(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/$(2) 2>&1 | tee $(FLOW_LOGS)/$(1).log || { rm -f $(FLOW_BUILD)/$(1).odb; exit 1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time
@test -f $(FLOW_BUILD)/$(1).odb
endef

$(FLOW_BUILD)/4_clone.odb: $(FLOW_SCRIPT_DIR)/4_clone.tcl $(FLOW_SCRIPT_DIR)/stage_timing.tcl $(FLOW_BUILD)/3_place.odb
	$(call flow_timed_stage,4_clone,4_clone.tcl)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_SCRIPT_DIR)/4_cts.tcl $(FLOW_SCRIPT_DIR)/cts_balance.tcl $(FLOW_BUILD)/4_clone.odb
	$(call flow_timed_stage,4_cts,4_cts.tcl)

$(FLOW_BUILD)/5_grt.odb: $(FLOW_SCRIPT_DIR)/5_grt.tcl $(FLOW_SCRIPT_DIR)/cts_balance.tcl $(FLOW_BUILD)/4_cts.odb
	$(call flow_timed_stage,5_grt,5_grt.tcl)

$(FLOW_BUILD)/5_drt.odb: $(FLOW_SCRIPT_DIR)/5_drt.tcl $(FLOW_BUILD)/5_grt.odb
	$(call flow_timed_stage,5_drt,5_drt.tcl)

$(FLOW_BUILD)/6_eco.odb: $(FLOW_SCRIPT_DIR)/6_eco.tcl $(FLOW_SCRIPT_DIR)/eco_swaps.tcl $(FLOW_SCRIPT_DIR)/stages.tcl $(FLOW_BUILD)/5_drt.odb
	$(call flow_timed_stage,6_eco,6_eco.tcl)

$(FLOW_BUILD)/6_fill.odb: $(FLOW_SCRIPT_DIR)/6_fill.tcl $(FLOW_BUILD)/6_eco.odb
	$(call flow_timed_stage,6_fill,6_fill.tcl)

$(FLOW_BUILD)/6_final.odb: $(FLOW_SCRIPT_DIR)/6_final.tcl $(FLOW_BUILD)/6_fill.odb
	$(call flow_timed_stage,6_final,6_final.tcl)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb

# KLayout technology with the LEFs counted from the DEF's folder
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(FLOW_BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)

# Stream the final DEF with the kit's cell GDS, as ORFS does
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/klayout.lyt
	@echo "== 6_final.gds"
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=sora_btag \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file="" \
	  -rd out_file=$(FLOW_BUILD)/6_final_stream.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_gds.log
	mv $(FLOW_BUILD)/6_final_stream.gds $@

# Hand-off views: a timing model for each corner in a session of its own, since with both corners
# loaded the fast model would take slow delays; the LEF, netlist, parasitics and constraints
export SHIFT_SDC = $(CURDIR)/constraints/sora_btag_shift.sdc
export VIEW_MODE_SDCS = $(FLOW_SDC) $(SHIFT_SDC)
VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_SDC = $(FLOW_BUILD)/views_sdc/sora_btag_func.sdc
VIEWS_COMMITTED = sora_btag.lef sora_btag_ss.lib sora_btag_ff.lib

# Copy the functional constraints without set_driving_cell for the timing models. The chip level
# puts its own drivers on the block's pins, and a driver left in the model would count twice.
$(VIEWS_SDC): $(FLOW_SDC)
	@mkdir -p $(@D)
	@if grep -q -E '^[[:space:]]*set_driving_cell.*\\$$' $<; then \
	  echo "FAIL: a set_driving_cell in $< runs on to the next line"; exit 1; fi
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "FAIL: set_driving_cell left in $@"; rm -f $@; exit 1; fi

$(VIEWS_DIR)/sora_btag_ff.lib: $(FLOW_SCRIPT_DIR)/views.tcl $(FLOW_BUILD)/6_final.odb $(VIEWS_SDC)
	@mkdir -p $(FLOW_LOGS)
	FLOW_CORNERS=fast FLOW_SDC=$(VIEWS_SDC) $(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/views.tcl 2>&1 | tee $(FLOW_LOGS)/views_fast.log
	@test -f $@

$(VIEWS_DIR)/sora_btag_ss.lib: $(FLOW_SCRIPT_DIR)/views.tcl $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds \
  $(VIEWS_SDC) $(SHIFT_SDC)
	@mkdir -p $(FLOW_LOGS)
	FLOW_CORNERS=slow FLOW_SDC=$(VIEWS_SDC) $(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/views.tcl 2>&1 | tee $(FLOW_LOGS)/views_slow.log
	@test -f $@ && test -f $(VIEWS_DIR)/sora_btag.lef

# Copy the LEF and both timing models to views/ for integration. Each keeps the header that make views
# wrote, so the committed file equals the built one until the layout changes.
views-commit: views
	@mkdir -p views
	@for file in $(VIEWS_COMMITTED); do \
	  grep -q 'Generated by make views' $(VIEWS_DIR)/$$file || { echo "FAIL: $(VIEWS_DIR)/$$file has no generator header"; exit 1; }; \
	  cp $(VIEWS_DIR)/$$file views/$$file; \
	  echo "Copied $(VIEWS_DIR)/$$file to views/$$file"; \
	done

# Port timing of the LEF and both models against the final database, without building either.
# CHECK_VIEWS_DIR=views checks the committed copies.
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_VIEWS_WORK = $(CHECKS_WORK)/views

check-views:
	python3 tests/check_views.py --build $(FLOW_BUILD) --views $(CHECK_VIEWS_DIR) --work $(CHECK_VIEWS_WORK)

# The check must fail on a slow model with the delays of score_valid scaled by 1.2 and trk_valid removed
check-views-bad:
	@mkdir -p $(CHECK_VIEWS_WORK)
	@echo "== views check on a damaged model (must fail)"
	@python3 tests/check_views.py --build $(FLOW_BUILD) --views $(CHECK_VIEWS_DIR) --work $(CHECK_VIEWS_WORK)/bad \
	  --corners slow --scale-arc score_valid:1.2 --drop-port trk_valid > $(CHECK_VIEWS_WORK)/bad.log 2>&1 \
	  && { echo "FAIL: the check passed a damaged model"; exit 1; } || true
	@grep -E "^(Damaged|FAIL: pins)|^(score_valid|trk_valid) " $(CHECK_VIEWS_WORK)/bad.log
	@tail -n 1 $(CHECK_VIEWS_WORK)/bad.log
	@grep -q "^score_valid .*FAIL  setup differs" $(CHECK_VIEWS_WORK)/bad.log
	@grep -q "^trk_valid .*FAIL  missing from the model" $(CHECK_VIEWS_WORK)/bad.log
	@grep -q "^FAIL: pins in only one of the LEF and the model: 1, among them trk_valid" $(CHECK_VIEWS_WORK)/bad.log
	@echo "PASS: the views check rejected the damaged model"

# Layout picture of the routed block
$(FLOW_BUILD)/6_final.png: $(FLOW_SCRIPT_DIR)/image.py $(FLOW_BUILD)/6_final.def
	$(PYTHON_EXE) $(FLOW_SCRIPT_DIR)/image.py $(FLOW_BUILD)/6_final.def $@

# Pictures by unit, clock and signal layer, titled with the run (make pictures RUN=R24). They are drawn
# from whatever 6_final.def is there, so that a finished run's folder can be given as FLOW_BUILD without
# make rebuilding it.
PICTURES_DEF ?= $(FLOW_BUILD)/6_final.def
PICTURES_DIR ?= $(FLOW_BUILD)/pictures

.PHONY: pictures
pictures:
	$(if $(strip $(RUN)),,$(error Give the run name for the titles, for example make pictures RUN=R24))
	@test -f $(PICTURES_DEF) || { echo "No routed DEF at $(PICTURES_DEF)"; exit 1; }
	@mkdir -p $(PICTURES_DIR)
	$(PYTHON_EXE) $(FLOW_SCRIPT_DIR)/pictures.py $(PICTURES_DEF) $(PICTURES_DIR) --run $(RUN)

.PHONY: clone cts route eco gds views views-commit check-views check-views-bad final-image

final-image: $(FLOW_BUILD)/6_final.png

views: $(VIEWS_DIR)/sora_btag_ss.lib $(VIEWS_DIR)/sora_btag_ff.lib

clone: $(FLOW_BUILD)/4_clone.odb

cts: $(FLOW_BUILD)/4_cts.odb

route: $(FLOW_BUILD)/5_drt.odb

eco: $(FLOW_BUILD)/6_eco.odb

gds: $(FLOW_BUILD)/6_final.gds

include flow/signoff.mk
