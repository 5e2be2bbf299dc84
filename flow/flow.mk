# Physical flow targets, included by the top Makefile
#
# Each stage keeps a key: the hash of the previous stage's key and of its own inputs (scripts, its part of
# flow/config.mk, the RTL and SDC for synthesis). A stage runs again only when its key changes, so an edit
# restarts the flow from the first stage that reads the edited file, whatever the files' dates.

FLOORPLAN_ARRANGEMENT ?= A1
UNIT_FENCES ?= hub
START_UTILIZATION ?= 0.46
DIE_UM2 ?=
FLOW_RUN ?= $(FLOORPLAN_ARRANGEMENT)
FLOW_THREADS ?= 4
ROUTE_THREADS ?= 12
# The detailed router gives the same route at any thread count, and with a seed of its net order alone too (the first
# three rounds of release 1.5's route at 8 and at 6 threads, and with -or_seed 7). A seed with a nonzero -or_k gives
# another route of the same global route. The release routes with seed 7 and 0.5: on the unseeded route of the ingest
# change the router stopped on signal 11 in its pin access after the repairs, three times at the same place (run
# record Spare cells and release 1.5, rel16), and the seeded route of the same global route went on.
ROUTE_SEED ?= 7
ROUTE_K ?= 0.5
FLOW_BUILD := build/flow
SYNTH_RUN ?= synth
SYNTH_WORK := $(FLOW_BUILD)/$(SYNTH_RUN)
RUN_WORK := $(FLOW_BUILD)/$(FLOW_RUN)
ORFS_RESULTS = results/sky130hd/rap/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Extraction rules: sign-off's, the kit's maximum rules. The platform's config.mk sets RCX_RULES to its own pattern
# rules after the design's config.mk has set them, so they go on ORFS's command line. With the platform's rules the
# first route of release 1.5's third run (rel15f) extracted 568.3 pF over all nets against sign-off's 600.6 pF on the
# same database, its route repairs and final report read +0.157 and +0.258 ns of setup at ss where sign-off read
# -0.035 ns, and one net that they passed read 0.971 ns of slew in sign-off.
FLOW_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	NUM_CORES=$(FLOW_THREADS) FLOORPLAN_ARRANGEMENT=$(FLOORPLAN_ARRANGEMENT) UNIT_FENCES=$(UNIT_FENCES) $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)") \
	RCX_RULES=$(FLOW_RCX_RULES)

RTL_LIST = $(or $(RTL_FILES),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))
FLOW_SDC = constraints/rap_func.sdc flow/rap_flow.sdc

# config.mk section of one stage, from its label to the next label
CONFIG_LABELS = Sources|Constraints|SRAM macros|Corners|Synthesis|Floorplan|Placement|Clock tree|Global route|Detailed route|Finish
config_section = awk -v want='\# $(subst _, ,$(1))' 'BEGIN { n = split("$(CONFIG_LABELS)", l, "|"); \
	for (i = 1; i <= n; i++) label["\# " l[i]] = 1 } $$0 in label { on = ($$0 == want) } on' flow/config.mk

# $(1) previous key file, $(2) input files, $(3) config sections, $(4) extra text
stage_key = { cat $(1) $(2); $(foreach s,$(3),$(call config_section,$(s));) echo '$(4)'; } | sha256sum | cut -c1-16

# $(1) command, $(2) log file: the log is shown, and the command's status kept
logged = { $(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -eq 0; }

# $(1) stage name, $(2) key file, $(3) key command, $(4) commands
define keyed_stage
	@key=$$($(3)); \
	if [ -f $(2) ] && [ "$$(cat $(2))" = "$$key" ]; then \
		echo "$(1): up to date ($$key)"; \
	else \
		echo "$(1): running ($$key)"; rm -f $(2); \
		$(4) && echo $$key > $(2); \
	fi
endef

.PHONY: cut-table flow-views synth register-check register-check-fail floorplan place cts grt route route-eco final flow-summary \
	flow-images flow-check floorplan-check-fail ci-checks ci-checks-fail

# Run-time SRAM views
# The Liberty limit of 0.04 ns on address and mask pins stops repair_design at the slow corner, so it is
# removed. The LEFs have no antenna data, so each input pin gets a gate area that the repair can act on.
# Their met3 obstruction frames the macro 0.62 um inside its edge, where the GDS has no met3 closer than
# 1.36 um to the edges that carry the met4 pins. The frame left no room for the met3 of a via onto those pins
# (met3 spacing errors at every turned SRAM), so met3 obstructions are cut back to 1.36 um from those edges.
# Synthesis writes the views into its database, which every later stage reads, so its key holds them.
flow-views: $(foreach m,$(SRAM_MASTERS),$(FLOW_BUILD)/views/$(m).lef $(FLOW_BUILD)/views/$(m)_TT_1p8V_25C.lib)

$(FLOW_BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef flow/flow.mk
	@mkdir -p $(dir $@)
	awk -v clear=1.36 '/^ *SIZE /{height=$$4} \
		/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} \
		/^ *OBS/{obs=1} obs && /LAYER/{layer=$$2} \
		obs && layer == "met3" && /RECT/{low=($$3 < clear ? clear : $$3); high=($$5 > height - clear ? height - clear : $$5); \
			if (low < high) printf "      RECT  %s %s %s %s ;\n", $$2, low, $$4, high; next} \
		{print}' $< > $@

$(FLOW_BUILD)/views/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	awk '/^ *bus *\((addr0|addr1|wmask0)\)/{bus=1} /^ *(bus|pin) *\(/ && !/(addr0|addr1|wmask0)/{bus=0} bus && /max_transition *: *0.04 *;/{next} {print}' $< > $@

# Synthesis, shared by every run
SYNTH_RESULTS = $(SYNTH_WORK)/$(ORFS_RESULTS)
REGISTER_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# $(1) netlist, $(2) report file
register_check = $(PYTHON_EXE) scripts/check_registers.py --rtl $(SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil \
	--netlist $(1) --liberty $(REGISTER_LIBERTY) --report $(2)

SYNTH_COMMANDS = $(ORFS) WORK_HOME=$(abspath $(SYNTH_WORK)) do-yosys-canonicalize do-yosys do-1_synth && \
	$(call logged,$(call register_check,$(SYNTH_RESULTS)/1_2_yosys.v,$(SYNTH_WORK)/registers.txt),$(SYNTH_WORK)/registers.log) && \
	$(ORFS) WORK_HOME=$(abspath $(SYNTH_WORK)) do-synth-report && \
	$(call logged,env OUTLINE_ODB=$(SYNTH_WORK)/$(ORFS_RESULTS)/1_synth.odb OUTLINE_MK=$(SYNTH_WORK)/outline.mk OUTLINE_UTILIZATION=$(START_UTILIZATION) OUTLINE_DIE_UM2=$(DIE_UM2) \
		openroad -no_splash -exit flow/outline.tcl,$(SYNTH_WORK)/outline.log) && \
	$(call logged,env SCAN_ODB=$(SYNTH_WORK)/$(ORFS_RESULTS)/1_synth.odb \
		openroad -no_splash -exit flow/scan_replace.tcl,$(SYNTH_WORK)/scan_replace.log)

synth: flow-views
	$(call keyed_stage,synth,$(SYNTH_WORK)/synth.key,$(call stage_key,,$(RTL_LIST) $(FLOW_SDC) scripts/check_registers.py flow/outline.tcl flow/scan_replace.tcl $(foreach m,$(SRAM_MASTERS),$(FLOW_BUILD)/views/$(m).lef),Sources Constraints SRAM_macros Corners Synthesis,$(CQ_DEPTH) $(START_UTILIZATION) $(DIE_UM2)),$(SYNTH_COMMANDS))

# Every RTL register bit that is read keeps a flop of its name in the synthesized netlist
register-check: synth
	$(call register_check,$(SYNTH_RESULTS)/1_2_yosys.v,$(SYNTH_WORK)/registers.txt)

# The same check on the netlist with the flop of one lane-number bit taken out: it must fail
register-check-fail: synth
	@mkdir -p $(FLOW_BUILD)/tmp
	awk 'index($$0, "\\u_link_port.write_entry[8]$$_") { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' \
		$(SYNTH_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/tmp/1_2_yosys_no_lane_bit.v
	@if $(call register_check,$(FLOW_BUILD)/tmp/1_2_yosys_no_lane_bit.v,$(FLOW_BUILD)/tmp/registers_bad.txt); then \
		echo "check_registers passed a netlist without u_link_port.write_entry[8]"; exit 1; \
	else \
		echo "check_registers failed on a netlist without u_link_port.write_entry[8], as it must"; \
	fi

floorplan: synth
	@mkdir -p $(RUN_WORK)/$(ORFS_RESULTS)
	$(call keyed_stage,floorplan,$(RUN_WORK)/floorplan.key,$(call stage_key,$(SYNTH_WORK)/synth.key,$(SYNTH_WORK)/outline.mk flow/macro_place.tcl flow/fences.tcl flow/tapcell.tcl flow/pdn.tcl flow/layer_rc.tcl,Floorplan,$(FLOORPLAN_ARRANGEMENT) $(UNIT_FENCES)),\
		cp $(SYNTH_WORK)/outline.mk $(RUN_WORK)/outline.mk && \
		cp $(SYNTH_WORK)/$(ORFS_RESULTS)/1_synth.odb $(SYNTH_WORK)/$(ORFS_RESULTS)/1_synth.sdc $(RUN_WORK)/$(ORFS_RESULTS)/ && \
		$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) do-floorplan && \
		$(FLOW_MAKE) flow-summary FLOW_STAGE=2_floorplan)

place: floorplan
	$(call keyed_stage,place,$(RUN_WORK)/place.key,$(call stage_key,$(RUN_WORK)/floorplan.key,flow/pins.tcl flow/scan_stitch.tcl flow/post_global_place.tcl flow/eco_sites.tcl flow/spares.tcl flow/pre_resize.tcl flow/regroup.tcl flow/pre_detail_place.tcl flow/padding.tcl,Placement,$(RAP_PLACE_DENSITY) $(RAP_ROUTABILITY)),\
		$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) do-place && \
		$(FLOW_MAKE) flow-summary FLOW_STAGE=3_place)

cts: place
	$(call keyed_stage,cts,$(RUN_WORK)/cts.key,$(call stage_key,$(RUN_WORK)/place.key,flow/pre_cts.tcl flow/post_cts.tcl flow/repair_modes.tcl flow/sram_inputs.tcl flow/clock_procs.tcl flow/regroup.tcl,Clock_tree,),\
		$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) do-cts && \
		$(FLOW_MAKE) flow-summary FLOW_STAGE=4_cts)

grt: cts
	$(call keyed_stage,grt,$(RUN_WORK)/grt.key,$(call stage_key,$(RUN_WORK)/cts.key,flow/pre_grt.tcl flow/post_grt.tcl flow/repair_modes.tcl,Global_route,$(RAP_GRT_REPAIR)),\
		$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) do-grt && \
		$(FLOW_MAKE) flow-summary FLOW_STAGE=5_1_grt && \
		$(FLOW_MAKE) flow-images)

# Repairs on the detailed route (flow/route_repairs.tcl), in the route stage's own session after its antenna
# rounds, with their nets routed in place; ROUTE_ECO = 0 leaves them out
ROUTE_ECO ?= 1
# Release 1.2 ended at +0.035 ns of hold at ff with a margin of 0.05, since sign-off's extraction reads a little
# faster than the stage's, so the margin is 0.08
ROUTE_ECO_HOLD_MARGIN ?= 0.08
ROUTE_ECO_RESIZE ?= 0
ROUTE_ECO_SIZE ?= 1
ROUTE_ECO_SETUP_MARGIN ?= 0.2
ROUTE_ECO_SLEW_MARGIN ?= 18
ROUTE_ECO_SETTINGS = ROUTE_ECO=$(ROUTE_ECO) ROUTE_ECO_HOLD_MARGIN=$(ROUTE_ECO_HOLD_MARGIN) ROUTE_ECO_RESIZE=$(ROUTE_ECO_RESIZE) \
	ROUTE_ECO_SIZE=$(ROUTE_ECO_SIZE) ROUTE_ECO_SETUP_MARGIN=$(ROUTE_ECO_SETUP_MARGIN) ROUTE_ECO_SLEW_MARGIN=$(ROUTE_ECO_SLEW_MARGIN)
ROUTE_SCRIPTS = flow/post_drt.tcl flow/route_repairs.tcl flow/route_sizing.tcl flow/route_repeaters.tcl flow/clock_leaves.tcl flow/sram_clocks.tcl \
	flow/clock_procs.tcl flow/pre_grt.tcl flow/regroup.tcl
route: grt
	$(call keyed_stage,route,$(RUN_WORK)/route.key,$(call stage_key,$(RUN_WORK)/grt.key,$(ROUTE_SCRIPTS),Detailed_route,$(ROUTE_CLOSED) $(ROUTE_END_ITERATION) $(ROUTE_ECO_SETTINGS) $(ROUTE_THREADS) $(ROUTE_SEED) $(ROUTE_K) $(FLOW_RCX_RULES)),\
		env $(ROUTE_ECO_SETTINGS) $(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) NUM_CORES=$(ROUTE_THREADS) \
			$(if $(ROUTE_SEED),OR_SEED=$(ROUTE_SEED) OR_K=$(ROUTE_K)) \
			do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		cp $(RUN_WORK)/$(ORFS_RESULTS)/5_route.odb $(RUN_WORK)/$(ORFS_RESULTS)/5_route_drt.odb && \
		cp $(RUN_WORK)/$(ORFS_RESULTS)/5_route.sdc $(RUN_WORK)/$(ORFS_RESULTS)/5_route_drt.sdc && \
		grep -h '^route_eco:\|^antenna:\|^route_repairs:' $(RUN_WORK)/logs/sky130hd/rap/base/5_2_route.log && \
		$(FLOW_MAKE) flow-summary FLOW_STAGE=5_route)

# The routed database made ready for the finish (flow/route_eco.tcl): supply pins of dont_touch cells joined and
# nets named apart from cells; reads 5_route_drt.odb, writes 5_route.odb, which flow/min_area.py then patches
# for met3 islands under the minimum area, and flow/notch_fill.py for notches within one net's wiring
ROUTE_ECO_LOG = $(RUN_WORK)/logs/sky130hd/rap/base/5_4_route_eco.log
NOTCH_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach m,$(SRAM_MASTERS),$(FLOW_BUILD)/views/$(m).lef)
# $(1) database, patched in place, $(2) log and scratch files' stem
notch_fill = $(call logged,env NOTCH_MODE=def NOTCH_ODB=$(1) NOTCH_DEF=$(2).def openroad -python -no_splash -exit flow/notch_fill.py,$(2)_def.log) && \
	$(call logged,$(PYTHON_EXE) flow/notches.py $(2).def $(2).txt $(NOTCH_LEFS),$(2)_find.log) && \
	$(call logged,env NOTCH_MODE=apply NOTCH_ODB=$(1) NOTCH_FILLS=$(2).txt NOTCH_OUT=$(1) openroad -python -no_splash -exit flow/notch_fill.py,$(2)_apply.log) && \
	rm $(2).def
route-eco: route
	$(call keyed_stage,route-eco,$(RUN_WORK)/route_eco.key,$(call stage_key,$(RUN_WORK)/route.key,flow/route_eco.tcl flow/min_area.py flow/route_shapes.py flow/notch_fill.py flow/notches.py,,),\
		rm -f $(ROUTE_ECO_LOG) && \
		$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) \
			NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(abspath flow/route_eco.tcl) RUN_LOG_NAME_STEM=5_4_route_eco > /dev/null && \
		grep '^route_eco:' $(ROUTE_ECO_LOG) && grep -q '^route_eco: written' $(ROUTE_ECO_LOG) && \
		$(call logged,env MIN_AREA_IN=$(RUN_WORK)/$(ORFS_RESULTS)/5_route.odb MIN_AREA_OUT=$(RUN_WORK)/$(ORFS_RESULTS)/5_route.odb \
			openroad -python -no_splash -exit flow/min_area.py,$(RUN_WORK)/logs/sky130hd/rap/base/5_5_min_area.log) && \
		$(call notch_fill,$(RUN_WORK)/$(ORFS_RESULTS)/5_route.odb,$(RUN_WORK)/logs/sky130hd/rap/base/5_6_notches) && \
		$(FLOW_MAKE) flow-summary FLOW_STAGE=5_route)

final: route-eco
	$(call keyed_stage,final,$(RUN_WORK)/final.key,$(call stage_key,$(RUN_WORK)/route_eco.key,flow/final_report.tcl,Finish,$(FLOW_RCX_RULES)),\
		$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) do-finish && \
		$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) do-gds && \
		$(FLOW_MAKE) flow-summary FLOW_STAGE=6_final && \
		$(FLOW_MAKE) flow-images IMAGE_STAGE=6_final)

# Stage figures: slow-corner setup, fast-corner hold, utilization, cell area, overflow
flow-summary:
	@$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) \
		RUN_LOG_NAME_STEM=report_$(FLOW_STAGE) REPORT_STAGE=$(FLOW_STAGE) > /dev/null
	@grep '^stage ' $(RUN_WORK)/logs/sky130hd/rap/base/report_$(FLOW_STAGE).log > $(RUN_WORK)/summary.new
	@cat $(RUN_WORK)/summary.new >> $(RUN_WORK)/summary.txt && cat $(RUN_WORK)/summary.new && rm $(RUN_WORK)/summary.new

# The GUI draws off screen, so no display is needed
IMAGE_STAGE ?= 5_1_grt
IMAGE_PIXELS ?= 2000
IMAGE_SUFFIX ?=
flow-images:
	IMAGE_ODB=$(RUN_WORK)/$(ORFS_RESULTS)/$(IMAGE_STAGE).odb IMAGE_PREFIX=$(RUN_WORK)/$(FLOW_RUN)_$(IMAGE_STAGE)$(IMAGE_SUFFIX) \
	IMAGE_PIXELS=$(IMAGE_PIXELS) \
	IMAGE_CONGESTION_RPT=$(RUN_WORK)/reports/sky130hd/rap/base/congestion.rpt \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/images.tcl

# Floorplan and scan targets on a placed database
CHECK_RUN = $(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	CHECK_ODB=$(abspath $(RUN_WORK)/$(ORFS_RESULTS)/3_place.odb)

flow-check:
	$(CHECK_RUN) RUN_LOG_NAME_STEM=check_floorplan CHECK_EDIT=

# The same check on that database with one bank SRAM set upright: it must fail
floorplan-check-fail:
	@if $(CHECK_RUN) RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_EDIT=$(abspath tests/cases/floorplan_upright_bank.tcl); then \
		echo "check_floorplan passed a bank set upright"; exit 1; \
	else \
		echo "check_floorplan failed on tests/cases/floorplan_upright_bank.tcl, as it must"; \
	fi

ci-checks:
	$(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks \
		CHECK_ODB=$(abspath $(RUN_WORK)/$(ORFS_RESULTS)/3_place.odb) CHECK_SDC=$(abspath constraints/rap_func.sdc)

# The same checks with the output delays taken out of the SDC: they must fail
ci-checks-fail:
	@mkdir -p $(FLOW_BUILD)/tmp
	grep -v set_output_delay constraints/rap_func.sdc > $(FLOW_BUILD)/tmp/rap_func_no_outputs.sdc
	@if $(ORFS) WORK_HOME=$(abspath $(RUN_WORK)) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks_bad \
		CHECK_ODB=$(abspath $(RUN_WORK)/$(ORFS_RESULTS)/3_place.odb) \
		CHECK_SDC=$(abspath $(FLOW_BUILD)/tmp/rap_func_no_outputs.sdc) > /dev/null; then \
		echo "ci_checks passed an SDC without output delays"; exit 1; \
	else \
		echo "ci_checks failed on an SDC without output delays, as it must"; \
	fi

# Cut table of an arrangement
# Nets between units come from the RTL elaborated with its instance names, and the table from the
# arrangement's floorplan, or from its global placement with CUT_STAGE=3_3_place_gp.
CUT_STAGE ?= 2_floorplan
CUT_DEPTH = $(or $(CQ_DEPTH),$(shell sed -n 's/^CQ_DEPTH ?= //p' flow/config.mk))
CUT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach m,$(SRAM_MASTERS),$(FLOW_BUILD)/views/$(m)_TT_1p8V_25C.lib)
CUT_DIR = $(FLOW_BUILD)/cuts

$(CUT_DIR)/unit_nets.txt: $(RTL_LIST) scripts/unit_nets.py
	@mkdir -p $(CUT_DIR)
	yosys -q -p "$(foreach lib,$(CUT_LIBS),read_liberty -lib $(lib);) \
		read_slang --top rap -G CQ_DEPTH=$(CUT_DEPTH) $(RTL_LIST); hierarchy -top rap; proc; opt_clean; write_json $(CUT_DIR)/rap.json"
	$(PYTHON_EXE) scripts/unit_nets.py $(CUT_DIR)/rap.json --out $@

cut-table: flow-views $(CUT_DIR)/unit_nets.txt
	CUT_ODB=$(RUN_WORK)/$(ORFS_RESULTS)/$(CUT_STAGE).odb CUT_NETS=$(CUT_DIR)/unit_nets.txt CUT_NAME=$(FLOW_RUN) \
	CUT_GRT_TCL=flow/pre_grt.tcl CUT_FLOW_DIR=flow CUT_OUT=$(RUN_WORK)/cut_table_$(CUT_STAGE).txt \
		openroad -no_splash -exit scripts/cut_table.tcl
