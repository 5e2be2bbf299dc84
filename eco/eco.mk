# ECO revisions, included by the top Makefile
#
# Each revision's RTL, model, specification and bench changes are a patch against the frozen sources. The patch is
# applied to a copy under build/eco/<revision>/, so the frozen files stay as they are, and the copy's design.json
# names the copy's files for the bench and signoff.

ECO_REVISIONS = rap_eco1 rap_eco2 rap_eco3
# Revisions made in metal alone, from the base's spare cells (eco/metal_only.tcl)
METAL_REVISIONS = rap_eco3
ECO_BUILD = build/eco
ECO_THREADS ?= 3
ECO_SOURCES = design.json $(wildcard rtl/*.sv tb/*.sv model/*.py doc/*.rst tests/cases/*)

.PHONY: eco-copies eco-validate eco-bench

eco-copies: $(foreach revision,$(ECO_REVISIONS),$(ECO_BUILD)/$(revision)/design.json)

# The copy is built in a scratch folder and moved into place whole, so a patch that fails leaves no copy behind.
$(ECO_BUILD)/%/design.json: eco/%.patch eco/design_copy.py $(ECO_SOURCES)
	rm -rf $(ECO_BUILD)/$* $(ECO_BUILD)/$*.new
	mkdir -p $(ECO_BUILD)/$*.new
	cp -r design.json rtl tb model doc tests $(ECO_BUILD)/$*.new/
	patch -d $(ECO_BUILD)/$*.new -p1 --batch --no-backup-if-mismatch --reject-file=- < eco/$*.patch
	$(PYTHON_EXE) eco/design_copy.py $(ECO_BUILD)/$*.new $(ECO_BUILD)/$*
	$(PYTHON_EXE) $(ECO_BUILD)/$*.new/model/rap_model.py --self-test
	mv $(ECO_BUILD)/$*.new $(ECO_BUILD)/$*

eco-validate:
	for revision in $(ECO_REVISIONS); do signoff validate signoff/$$revision.toml || exit 1; done

# Bench of each revision on its patched RTL
eco-bench: eco-copies
	@failed=""; \
	for revision in $(ECO_REVISIONS); do \
		signoff run signoff/$$revision.toml --only lock,design,bench -j $(ECO_THREADS) \
			--out build/signoff/$${revision#rap_}_bench || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bench: failed:$$failed"; exit 1; fi

# Netlist ECO
# Each revision's script edits the frozen routed database and writes it as the revision's 6_1_fill.odb, whose notches
# within one net's wiring are then filled as after the flow's route (flow/notch_fill.py). The flow's
# final stage then writes its 6_final database, netlist, SPEF and GDS in build/eco/layout/<revision>/.
ECO_START_ODB ?= $(RUN_WORK)/$(ORFS_RESULTS)/6_final.odb
ECO_ROUTE_ITERATIONS ?= 7
# Held routes: the ECO's nets first, then the nets that the violations left name (on M9c_25 ECO 2 went 104, 79, 30, 15
# and 3 in five passes). After a pass that ends no better, the next also routes again the held nets within
# ECO_MARKER_HALO um of a marker, twice that after a second such pass, and so on. The ECO step fails if any violation
# is left after ECO_ROUTE_PASSES passes.
ECO_ROUTE_PASSES ?= 12
ECO_RETRY_ITERATIONS ?= 7
ECO_MARKER_HALO ?= 1.5
# New gates and the frozen drivers of new cells' inputs whose outputs read under this slack at ss are sized by slack
# on the start database's own parasitics, which read about 0.15 ns faster than sign-off's (eco/eco_common.tcl,
# size_by_slack)
ECO_SLACK_MARGIN ?= 0.3
# A frozen driver whose net, with the new pins and their wire, would take its output over this slew at ss hands its
# new loads to a buffer beside it (eco/eco_common.tcl, over_drive)
ECO_DRIVE_SLEW ?= 0.6
# A second route of the same run keeps its revisions apart with its own ECO_LAYOUT and ECO_SIGNOFF
ECO_LAYOUT ?= $(ECO_BUILD)/layout
ECO_SIGNOFF ?= build/signoff
ECO_REPORTS = reports/sky130hd/rap/base
ECO_LOGS = logs/sky130hd/rap/base
eco_files = $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/$(1)/design.json"))["files"]))')

# The patched RTL synthesized as the frozen RTL was, for the equivalence check against the edited netlist
eco-synth-%: $(ECO_BUILD)/%/design.json
	$(MAKE) --no-print-directory synth SYNTH_RUN=eco_$* FLOW_THREADS=$(ECO_THREADS) RTL_FILES="$(call eco_files,$*)"

ECO_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach m,$(SRAM_MASTERS),$(abspath $(FLOW_BUILD)/views/$(m).lef))

ECO_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach m,$(SRAM_MASTERS),$(abspath $(FLOW_BUILD)/views/$(m)_TT_1p8V_25C.lib))

$(ECO_LAYOUT)/%/$(ORFS_RESULTS)/6_1_fill.odb: eco/%.tcl eco/eco_common.tcl eco/metal_only.tcl eco/close_term.py eco/held_routes.py eco/drive_limits.py \
		eco/route_held.tcl flow/notch_fill.py flow/notches.py flow/route_shapes.py $(ECO_START_ODB) | flow-views
	@mkdir -p $(ECO_LAYOUT)/$*/$(ORFS_RESULTS) $(ECO_LAYOUT)/$*/$(ECO_REPORTS) $(ECO_LAYOUT)/$*/$(ECO_LOGS)
	env ECO_START_ODB=$(ECO_START_ODB) ECO_RESULT_ODB=$@ ECO_REPORTS=$(ECO_LAYOUT)/$*/$(ECO_REPORTS) \
		ECO_THREADS=$(ECO_THREADS) ECO_FLOW_DIR=flow ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
		ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_RETRY_ITERATIONS=$(ECO_RETRY_ITERATIONS) \
		ECO_MARKER_HALO=$(ECO_MARKER_HALO) ECO_SLACK_MARGIN=$(ECO_SLACK_MARGIN) ECO_DRIVE_SLEW=$(ECO_DRIVE_SLEW) ECO_LEFS="$(ECO_LEFS)" ECO_LIBS="$(ECO_LIBS)" \
		openroad -no_splash -exit eco/$*.tcl > $(ECO_LAYOUT)/$*/$(ECO_LOGS)/eco.log 2>&1 \
		|| { grep -E '^(eco:|Error)' $(ECO_LAYOUT)/$*/$(ECO_LOGS)/eco.log | tail -n 20; rm -f $@; exit 1; }
	grep '^eco:' $(ECO_LAYOUT)/$*/$(ECO_LOGS)/eco.log
	@$(call notch_fill,$@,$(ECO_LAYOUT)/$*/$(ECO_LOGS)/notches) || { rm -f $@; exit 1; }
	cp $(dir $(ECO_START_ODB))6_final.sdc $(ECO_LAYOUT)/$*/$(ORFS_RESULTS)/6_1_fill.sdc

# The edited database is an intermediate of the pattern rules, and make would delete it
.PRECIOUS: $(ECO_LAYOUT)/%/$(ORFS_RESULTS)/6_1_fill.odb

eco-layout-%: flow-views $(ECO_LAYOUT)/%/$(ORFS_RESULTS)/6_1_fill.odb
	$(ORFS) NUM_CORES=$(ECO_THREADS) WORK_HOME=$(abspath $(ECO_LAYOUT)/$*) do-6_report do-gds

# The whole sign-off of a revision, from the same frozen database
eco-signoff-%: $(ECO_BUILD)/%/design.json
	$(MAKE) --no-print-directory eco-synth-$* eco-layout-$*
	signoff run signoff/$*.toml -D frozen=$(ECO_START_ODB) -D layout=$(ECO_LAYOUT)/$*/$(ORFS_RESULTS) -j $(ECO_THREADS) \
		--out $(ECO_SIGNOFF)/$*

# The project's own checks on a revision's database, in folders of the revision's own; idle power runs the
# revision's bench
eco_bench_files = $$($(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_BUILD)/$(1)/design.json"))["bench"]["files"]))')

eco-checks-%: $(ECO_BUILD)/%/design.json
	@mkdir -p $(ECO_LAYOUT)/$*/checks
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CLOCK_CHECK_ODB=$(ECO_LAYOUT)/$*/$(ORFS_RESULTS)/6_final.odb \
			CLOCK_CHECK_SPEF=$(ECO_LAYOUT)/$*/$(ORFS_RESULTS)/6_final.spef CLOCK_CHECK_LOGS=$(ECO_LAYOUT)/$*/checks \
			NETLIST=$(ECO_LAYOUT)/$*/$(ORFS_RESULTS)/6_final.v ODB=$(ECO_LAYOUT)/$*/$(ORFS_RESULTS)/6_final.odb \
			SPEF=$(ECO_LAYOUT)/$*/$(ORFS_RESULTS)/6_final.spef NETSIM_BUILD=$(ECO_LAYOUT)/$*/netsim POWER_BUILD=$(ECO_LAYOUT)/$*/power \
			POWER_BENCH_FILES="$(call eco_bench_files,$*)" || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks-$*: failed:$$failed"; exit 1; fi

# ECO 1's change tried in metal alone on the same base, as a record outside make signoff
eco-metal-trial: $(ECO_BUILD)/rap_eco1/design.json
	$(MAKE) --no-print-directory eco-synth-rap_eco1 eco-layout-rap_eco1_metal
	signoff run signoff/rap_eco1_metal.toml -D frozen=$(ECO_START_ODB) -D layout=$(ECO_LAYOUT)/rap_eco1_metal/$(ORFS_RESULTS) \
		-j $(ECO_THREADS) --out $(ECO_SIGNOFF)/rap_eco1_metal
