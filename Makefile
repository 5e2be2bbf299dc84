# rap: read assembly and kinetic packer
# build/ may be a link to a cache folder; every target writes below it.

SHELL := /bin/bash
PYTHON_EXE ?= python3
export PYTHON_EXE

# Floorplan arrangement, its fences and the outline that routing needs (runs/ records all three)
FLOORPLAN_ARRANGEMENT ?= A4
UNIT_FENCES ?= none
# The outline is given as a die area, 2:1, so that it stays put while the netlist changes. This release's die is
# 2,751.72 x 1,373.60 um (3,779,763 um2, 27.02% starting utilization; run record Outline walk-down, W27); release
# 1.2's was 2,803.24 x 1,400.80 um (DIE_UM2 = 3926779). With DIE_UM2 empty, START_UTILIZATION sizes the die from
# the synthesized cell area.
DIE_UM2 ?= 3780000
START_UTILIZATION ?= 0.25
# The global placer inflates cells where its congestion estimate is high: on A4 at 30% the global route's
# overflow fell from 6,802 to 3,162 (runs/ Routing trials)
RAP_ROUTABILITY ?= 1
export RAP_ROUTABILITY
# Timing repair again at the global route, with its parasitics (flow/config.mk, Global route)
RAP_GRT_REPAIR ?= 1
export RAP_GRT_REPAIR
# The detailed route runs to its own end, then the antenna repair (ROUTE_CLOSED = 0 stops it after its
# eighth round, for trials)
ROUTE_CLOSED ?= 1
export ROUTE_CLOSED
SIGNOFF_THREADS ?= 8

include flow/flow.mk
include flow/views.mk
include sim/netlist.mk
include power/power.mk
include eco/eco.mk
-include model/model.mk

PLACED_ODB = $(RUN_WORK)/$(ORFS_RESULTS)/3_place.odb

.PHONY: help ci ci-steps ci-function ci-flow ci-early clock-check clock-check-fail floorplan-trial signoff

help:
	@echo "make ci               checks that CI runs on every landing"
	@echo "make synth|floorplan|place|cts|grt|route|final   flow stages (FLOORPLAN_ARRANGEMENT=A1|A2|A3)"
	@echo "make signoff          every stage to GDS, the signoff command and the project's own checks"
	@echo "make scan-sim         scan shift through every chain of the final netlist (Icarus)"
	@echo "make four-state       no unknown control output after reset, final netlist (Icarus)"
	@echo "make idle-power       idle over sustained standard-cell power from the workload's two windows"
	@echo "make clock-check      clock skew, insertion delay and SRAM read capture at every corner and mode"
	@echo "make floorplan-trial  the three arrangements to global route, side by side"
	@echo "make views            hand-off views of the final database (VIEWS_DESIGN, VIEWS_ODB for a revision)"
	@echo "make model            Murphi models of the page protocol and the well pipeline"
	@echo "make cases            directed bench cases from the Python reference model"
	@echo "make eco-copies       each ECO revision's patch applied to a copy of the sources in build/eco/"
	@echo "make eco-bench        signoff's design and bench checks on each ECO revision"
	@echo "make eco-signoff-rap_ecoN   the revision's netlist ECO on the routed database, and its whole sign-off"

# CI
CI_STEPS = ci-function ci-flow ci-early

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# The ECO patches must still apply to the sources as they stand
ci-function:
	signoff run signoff/rap.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
	$(MAKE) --no-print-directory eco-copies

ci-flow: place
	$(MAKE) --no-print-directory ci-checks flow-check floorplan-check-fail register-check-fail

ci-early: place
	signoff run signoff/rap.toml -j $(SIGNOFF_THREADS) --early $(PLACED_ODB) --out build/signoff/ci_early

# Clock tree and SRAM read capture at every corner and mode, on the database after the tree
# On a routed database each corner reads its own extraction, as sign-off and the views do: the final SPEF, extracted
# with the kit's maximum rules, at ss, and an extraction with the nominal rules at tt and the minimum rules at ff.
# The tree's database has no routes, and every corner takes the placement estimate.
SC_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
CLOCK_CHECK_ODB ?= $(RUN_WORK)/$(ORFS_RESULTS)/4_cts.odb
CLOCK_CHECK_SPEF ?=
CLOCK_CHECK_LOGS ?= $(RUN_WORK)
CLOCK_CHECK_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

clock-check: cts
	@failed=0; \
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		spef="$(CLOCK_CHECK_SPEF)"; \
		case $$corner in tt_*) rc=nom ;; ff_*) rc=min ;; *) rc="" ;; esac; \
		if [ -n "$$spef" ] && [ -n "$$rc" ]; then \
			spef=$(CLOCK_CHECK_LOGS)/clock_check_$$corner.spef; \
			if ! env VIEWS_ODB=$(CLOCK_CHECK_ODB) VIEWS_CORNER=$$corner VIEWS_SPEF=$$spef \
				VIEWS_RCX_RULES=$(CLOCK_CHECK_RCX).$$rc.calibre openroad -no_splash -exit flow/views_spef.tcl \
				> $(CLOCK_CHECK_LOGS)/clock_check_spef_$$corner.log 2>&1 || [ ! -s $$spef ]; then \
				echo "FAIL clock-check: no $$rc extraction at $$corner ($(CLOCK_CHECK_LOGS)/clock_check_spef_$$corner.log)"; \
				failed=1; continue; \
			fi; \
		fi; \
		for mode in func shift; do \
			CHECK_ODB=$(CLOCK_CHECK_ODB) CHECK_SPEF=$$spef CHECK_SDC=constraints/rap_$$mode.sdc \
			CHECK_MODE=$$mode CHECK_CORNER=$$corner \
			CHECK_LIBS="$(SC_LIB)$$corner.lib $(wildcard $(FLOW_BUILD)/views/*.lib)" \
			openroad -no_splash -exit scripts/check_clock_tree.tcl > $(CLOCK_CHECK_LOGS)/clock_check_$${mode}_$$corner.log 2>&1 \
				|| failed=1; \
			grep -E '^(ok|OPEN|FAIL)|check_clock_tree' $(CLOCK_CHECK_LOGS)/clock_check_$${mode}_$$corner.log; \
		done; \
	done; \
	exit $$failed

# The same check on the placed database, whose clock has no tree yet, with no open items: it must fail
clock-check-fail: place
	@if CHECK_ODB=$(PLACED_ODB) CHECK_SDC=constraints/rap_func.sdc CHECK_MODE=func CHECK_CORNER=ss_100C_1v60 \
		CHECK_LIBS="$(SC_LIB)ss_100C_1v60.lib $(wildcard $(FLOW_BUILD)/views/*.lib)" CHECK_PENDING=/dev/null \
		openroad -no_splash -exit scripts/check_clock_tree.tcl > $(RUN_WORK)/clock_check_bad.log 2>&1; then \
		echo "check_clock_tree passed a clock with no tree"; exit 1; \
	else \
		grep -c '^FAIL' $(RUN_WORK)/clock_check_bad.log; echo "check_clock_tree failed on a clock with no tree, as it must"; \
	fi

# Floorplan trial: the three arrangements of the specification's outline, side by side
floorplan-trial:
	@mkdir -p build/trial
	for arrangement in A1 A2 A3; do \
		$(MAKE) --no-print-directory grt FLOW_BUILD=build/trial START_UTILIZATION=0.46 \
			FLOORPLAN_ARRANGEMENT=$$arrangement > build/trial/$$arrangement.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; exit $$failed

# Whole sign-off
# Every stage to GDS with its time, then the command, the project's own checks and both ECO revisions. All of them
# run, and the target fails if any of them does.
SIGNOFF_OUT ?= build/signoff/rap
STAGE_TIMES ?= build/signoff/stage_times.txt
OWN_CHECKS = clock-check scan-sim four-state idle-power

signoff:
	@mkdir -p build/signoff
	@: > $(STAGE_TIMES)
	@for stage in synth floorplan place cts grt route route-eco final; do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$stage || exit 1; \
		echo "$$stage $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_TIMES); \
	done
	@failed=""; \
	signoff run signoff/rap.toml -D run=$(FLOW_RUN) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CLOCK_CHECK_ODB=$(RUN_WORK)/$(ORFS_RESULTS)/6_final.odb \
			CLOCK_CHECK_SPEF=$(RUN_WORK)/$(ORFS_RESULTS)/6_final.spef NETSIM_BUILD=$(RUN_WORK)/netsim \
			POWER_BUILD=$(RUN_WORK)/power || failed="$$failed $$check"; \
	done; \
	for revision in $(ECO_REVISIONS); do \
		$(MAKE) --no-print-directory eco-signoff-$$revision || failed="$$failed $$revision"; \
		$(MAKE) --no-print-directory eco-checks-$$revision || failed="$$failed $$revision:checks"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the command and every own check passed or are open in signoff/pending"

# Second route
# The release's global route routed again in a run of its own with another order of the detailed router's nets, then
# the rest of make signoff on it: route-eco, final, every revision and their checks, with outputs beside the first
# route's. Another thread count alone gives the same route.
SECOND_RUN ?= $(FLOW_RUN)_r2
SECOND_ROUTE_THREADS ?= 6
SECOND_ROUTE_SEED ?= 11
SECOND_ROUTE_K ?= 0.5

second-route: grt
	rm -rf $(FLOW_BUILD)/$(SECOND_RUN)
	mkdir -p $(FLOW_BUILD)/$(SECOND_RUN)
	rsync -a --exclude '5_2_*' --exclude '5_3_*' --exclude '5_4_*' --exclude '5_5_*' --exclude '5_6_*' \
		--exclude '5_route*' --exclude '6_*' --exclude 'report_5_route*' --exclude 'report_6_*' --exclude 'route*.key' \
		--exclude 'final.key' --exclude 'netsim' --exclude 'power' --exclude 'clock_check_*' \
		$(RUN_WORK)/ $(FLOW_BUILD)/$(SECOND_RUN)/
	$(MAKE) --no-print-directory signoff FLOW_RUN=$(SECOND_RUN) ROUTE_THREADS=$(SECOND_ROUTE_THREADS) \
		ROUTE_SEED=$(SECOND_ROUTE_SEED) ROUTE_K=$(SECOND_ROUTE_K) \
		SIGNOFF_OUT=build/signoff/$(SECOND_RUN) STAGE_TIMES=build/signoff/$(SECOND_RUN)_stage_times.txt \
		ECO_LAYOUT=build/eco/layout_$(SECOND_RUN) ECO_SIGNOFF=build/signoff/$(SECOND_RUN)_eco
