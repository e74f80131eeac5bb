# Sign-off from a clean build

SIGNOFF_OUT ?= build/signoff/sora_btag_full

# The project's own checks, as make targets on the final database and netlist
SIGNOFF_PROJECT_CHECKS ?= scan-shift four-state stage-slack targets check-views

.PHONY: signoff signoff-rebuild signoff-run signoff-record

# Rebuild synthesis and every layout stage from nothing, through the GDS
signoff-rebuild:
	@echo "== clean rebuild of sora_btag, LANES=$(LANES)"
	rm -rf $(SYNTH_WORK) $(FLOW_BUILD)
	$(MAKE) synth
	$(MAKE) place gds views

# Run the command and the project's scripts, and fail at the end if any of them failed. The command
# compares the run's main figures with runs/signoff.csv (the record check).
signoff-run:
	@status=0; \
	echo "== signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_PROJECT_CHECKS); do \
	  echo "== make $$check"; \
	  $(MAKE) $$check SCAN_SHIFT_DB=$(FLOW_BUILD)/6_final.odb STAGE_DB=$(FLOW_BUILD)/6_final.odb \
	    TARGETS_DB=$(FLOW_BUILD)/6_final.odb FOUR_STATE_NETLIST=$(FLOW_BUILD)/6_final.odb || { echo "FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

signoff:
	$(MAKE) signoff-rebuild
	$(MAKE) signoff-run

# Renew runs/signoff.csv from the built design after an accepted change, for the next rebuild to meet
signoff-record:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)_record --record
