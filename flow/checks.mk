# Scan shift and four-state simulations

# Inputs: a stitched database, and a netlist or database for the four-state run
SCAN_SHIFT_DB ?= $(FLOW_BUILD)/3_place.odb
SCAN_SHIFT_UNSTITCHED_DB ?= $(FLOW_BUILD)/3_scan_swap.odb
FOUR_STATE_NETLIST ?= $(SYNTH_NETLIST)
CHECKS_WORK ?= $(CURDIR)/build/checks

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

# Shift a pattern through every chain of the stitched database
scan-shift:
	python3 tests/scan_shift.py --work $(CHECKS_WORK)/scan_shift $(SCAN_SHIFT_DB)

# Reset from an unknown start, load the ring, run one event and look for unknown outputs
four-state:
	python3 tests/four_state.py --work $(CHECKS_WORK)/four_state $(FOUR_STATE_NETLIST)

# Both checks must fail on bad inputs: a database before stitching, a chain cut in the netlist,
# a memory enable tied high in the netlist, and a core reset that is never asserted. Each must
# fail for the expected reason.
scan-shift-bad:
	@mkdir -p $(CHECKS_WORK)
	@echo "== scan shift on a database before stitching (must fail)"
	@python3 tests/scan_shift.py --work $(CHECKS_WORK)/scan_shift_bad $(SCAN_SHIFT_UNSTITCHED_DB) \
	  > $(CHECKS_WORK)/scan_shift_unstitched.log 2>&1 && { echo "FAIL: the check passed an unstitched database"; exit 1; } || true
	@tail -n 1 $(CHECKS_WORK)/scan_shift_unstitched.log
	@grep -q "^FAIL: SI of .* is not connected to a chain" $(CHECKS_WORK)/scan_shift_unstitched.log
	@echo "== scan shift with chain 3 cut in the netlist (must fail)"
	@python3 tests/scan_shift.py --work $(CHECKS_WORK)/scan_shift_bad --cut-chain 3 $(SCAN_SHIFT_DB) \
	  > $(CHECKS_WORK)/scan_shift_cut.log 2>&1 && { echo "FAIL: the check passed a cut chain"; exit 1; } || true
	@grep -E "^ +[0-9]+ +[0-9]+ .*(PASS|FAIL)$$" $(CHECKS_WORK)/scan_shift_cut.log
	@tail -n 1 $(CHECKS_WORK)/scan_shift_cut.log
	@grep -q "^FAIL: 1 of 8 chains did not shift their pattern" $(CHECKS_WORK)/scan_shift_cut.log
	@echo "== scan shift with one memory enable tied high in the netlist (must fail)"
	@python3 tests/scan_shift.py --work $(CHECKS_WORK)/scan_shift_bad --tie-memory-enable $(SCAN_SHIFT_DB) \
	  > $(CHECKS_WORK)/scan_shift_enable.log 2>&1 && { echo "FAIL: the check passed a memory enable tied high"; exit 1; } || true
	@grep -E "^fake\w+ +\S+ +\w+ +[0-9]+ +[0-9]+  (PASS|FAIL)$$" $(CHECKS_WORK)/scan_shift_enable.log
	@grep "^FAIL: memory enables" $(CHECKS_WORK)/scan_shift_enable.log
	@grep -q "^FAIL: memory enables not held low in shift: .*fakeregfile_64x64 ren_in high in [1-9]" $(CHECKS_WORK)/scan_shift_enable.log
	@echo "PASS: the scan shift check rejected all three bad inputs"

four-state-bad:
	@mkdir -p $(CHECKS_WORK)
	@echo "== four-state run without a core reset (must fail)"
	@python3 tests/four_state.py --work $(CHECKS_WORK)/four_state_bad --core-reset-cycles 0 $(FOUR_STATE_NETLIST) \
	  > $(CHECKS_WORK)/four_state_no_reset.log 2>&1 && { echo "FAIL: the check passed a run without reset"; exit 1; } || true
	@grep -E "(PASS|FAIL)$$" $(CHECKS_WORK)/four_state_no_reset.log
	@tail -n 1 $(CHECKS_WORK)/four_state_no_reset.log
	@grep -q "^FAIL: [0-9]* checks failed" $(CHECKS_WORK)/four_state_no_reset.log
	@echo "PASS: the four-state check rejected the run without reset"

# Recurrence stage slack and the other targets that the sign-off command does not measure
STAGE_DB ?= $(FLOW_BUILD)/3_place.odb
TARGETS_DB ?= $(FLOW_BUILD)/6_final.odb

STAGE_LIST ?= $(FLOW_SCRIPT_DIR)/stages.tcl

.PHONY: stage-slack stage-slack-bad targets

stage-slack:
	STAGE_DB=$(STAGE_DB) STAGE_LIST=$(STAGE_LIST) $(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/report_stages.tcl

# The report must stop on a stage list that leaves out registers of the two units
stage-slack-bad:
	@mkdir -p $(CHECKS_WORK)
	@echo "== stage slack with the product flag and the word hold register left out (must fail)"
	@STAGE_DB=$(STAGE_DB) STAGE_LIST=$(CURDIR)/tests/stages_missing.tcl BUILD_DIR=$(CHECKS_WORK)/stage_slack_bad \
	  $(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/report_stages.tcl > $(CHECKS_WORK)/stage_slack_bad.log 2>&1 \
	  && { echo "FAIL: the report passed an incomplete stage list"; exit 1; } || true
	@grep -E "^(Stage list|  in no stage|FAIL)" $(CHECKS_WORK)/stage_slack_bad.log | head -8
	@grep -q "^FAIL: stage list: 36 registers of the recurrent and gate units match no stage" $(CHECKS_WORK)/stage_slack_bad.log
	@echo "PASS: the stage-slack report rejected the incomplete list"

targets:
	TARGETS_DB=$(TARGETS_DB) $(OPENROAD_RUN) $(FLOW_SCRIPT_DIR)/report_targets.tcl
