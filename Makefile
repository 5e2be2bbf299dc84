# rap: read assembly and kinetic packer
# build/ may be a link to a cache folder; every target writes below it.

SHELL := /bin/bash
PYTHON_EXE ?= python3
export PYTHON_EXE

# Floorplan arrangement chosen by the trial, and the outline that routing needs (runs/ records both)
FLOORPLAN_ARRANGEMENT ?= A3
START_UTILIZATION ?= 0.34
SIGNOFF_THREADS ?= 8

include flow/flow.mk
-include model/model.mk

PLACED_ODB = $(RUN_WORK)/$(ORFS_RESULTS)/3_place.odb

.PHONY: help ci ci-steps ci-function ci-flow ci-early floorplan-trial

help:
	@echo "make ci               checks that CI runs on every landing"
	@echo "make synth|floorplan|place|cts|grt   flow stages (FLOORPLAN_ARRANGEMENT=A1|A2|A3)"
	@echo "make floorplan-trial  the three arrangements to global route, side by side"
	@echo "make model            Murphi models of the page protocol and the well pipeline"
	@echo "make cases            directed bench cases from the Python reference model"

# CI
CI_STEPS = ci-function ci-flow ci-early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

ci-function:
	signoff run signoff/rap.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/ci_function

ci-flow: place
	$(MAKE) --no-print-directory ci-checks flow-check floorplan-check-fail

ci-early: place
	signoff run signoff/rap.toml -j $(SIGNOFF_THREADS) --early $(PLACED_ODB) --out build/signoff/ci_early

# Floorplan trial: the three arrangements of the specification's outline, side by side
floorplan-trial:
	@mkdir -p build/trial
	for arrangement in A1 A2 A3; do \
		$(MAKE) --no-print-directory grt FLOW_BUILD=build/trial START_UTILIZATION=0.46 \
			FLOORPLAN_ARRANGEMENT=$$arrangement > build/trial/$$arrangement.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; exit $$failed
