# Sora-BTAG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

LANES ?= 4
THREADS ?= 8
SIGNOFF_CONFIG := signoff/sora_btag.toml

# Put back the dates of sources whose content has not changed
RESTAMP := $(shell python3 flow/restamp.py)

include flow/synth.mk
include flow/flow.mk
include flow/checks.mk

.PHONY: help model-test cases bench bench-flag-bad ci-signoff ci-early check-floorplan ci signoff clean

help:
	@echo "make model-test      unit tests of the NumPy model"
	@echo "make cases           regenerate the bench vectors in tests/cases"
	@echo "make bench           build and run every bench run in Verilator"
	@echo "make bench-flag-bad  ring flag runs with a 10 ns flag delay, passes if each run fails"
	@echo "make synth           ORFS synthesis (LANES=$(LANES))"
	@echo "make gpl             own stages through global placement"
	@echo "make place           own stages through detailed placement"
	@echo "make ci              what CI runs"
	@echo "make signoff         clean rebuild to GDS, the sign-off command and the project's own scripts"

# Model and bench
model-test:
	python3 -m unittest discover -s model -v

cases:
	python3 tests/gen_cases.py

bench:
	tests/run_bench.sh

# Delay the flag by one ring period, which each flag run must catch
bench-flag-bad:
	tests/run_bench.sh --flag-bad 10.0

# Sign-off groups that need only the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_EARLY_DB) --out build/signoff/ci_early

check-floorplan:
	python3 tests/check_floorplan.py $(PLACE_EARLY_DB)

# The function checks and the flow through global placement run side by side
ci:
	$(MAKE) -j2 ci-signoff gpl
	$(MAKE) ci-early check-floorplan check-floorplan-bad bench-flag-bad
	$(MAKE) stage-slack-bad STAGE_DB=$(PLACE_EARLY_DB)

clean:
	rm -rf build/*
