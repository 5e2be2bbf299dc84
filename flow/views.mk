# Hand-off views for chip integration, built from a final database, included by the top Makefile
#
# A revision names its own database, for example:
#   make views VIEWS_DESIGN=rap_eco1 VIEWS_ODB=build/eco/rap_eco1/6_final.odb

VIEWS_DESIGN ?= rap
VIEWS_CELL ?= rap
VIEWS_ODB ?= $(if $(filter rap,$(VIEWS_DESIGN)),$(RUN_WORK)/$(ORFS_RESULTS)/6_final.odb,build/eco/layout/$(VIEWS_DESIGN)/$(ORFS_RESULTS)/6_final.odb)
VIEWS_GDS ?= $(basename $(VIEWS_ODB)).gds
VIEWS_RUN ?= $(if $(filter rap,$(VIEWS_DESIGN)),$(FLOW_RUN),$(VIEWS_DESIGN))
VIEWS_THREADS ?= 2
VIEWS_OUT = build/views/$(VIEWS_DESIGN)
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEW = $(VIEWS_OUT)/$(VIEWS_DESIGN)

# Corners and their extraction rules
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_RC_ss_100C_1v60 = max
VIEWS_RC_tt_025C_1v80 = nom
VIEWS_RC_ff_n40C_1v95 = min
VIEWS_RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEWS_SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAMs have a typical view only, which stands in at every corner.
VIEWS_SRAM_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW).pg.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef) \
	$(VIEW)_func.sdc $(VIEW)_shift.sdc $(VIEW)_pins.csv $(VIEW)_pins.rst

VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_splash -exit

.PHONY: views views-check views-check-fail integration-pins

views: views-check

$(VIEW).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).lef $(VIEW).v $(VIEW).pg.v &: $(VIEWS_ODB) flow/views_abstract.tcl
	@mkdir -p $(VIEWS_LOGS)
	@$(call logged,env VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEW).lef VIEWS_VERILOG=$(VIEW).v VIEWS_PG_VERILOG=$(VIEW).pg.v \
		$(VIEWS_OPENROAD) flow/views_abstract.tcl,$(VIEWS_LOGS)/abstract.log)

$(VIEW)_pins.csv $(VIEW)_pins.rst &: $(VIEWS_ODB) scripts/pin_table.tcl
	@mkdir -p $(VIEWS_LOGS)
	@$(call logged,env PINS_ODB=$(VIEWS_ODB) PINS_RUN=$(VIEWS_RUN) PINS_CSV=$(VIEW)_pins.csv PINS_RST=$(VIEW)_pins.rst \
		$(VIEWS_OPENROAD) scripts/pin_table.tcl,$(VIEWS_LOGS)/pins.log)

$(VIEW)_%.spef: $(VIEWS_ODB) flow/views_spef.tcl
	@mkdir -p $(VIEWS_LOGS)
	@$(call logged,env VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_SPEF=$@ \
		VIEWS_RCX_RULES=$(VIEWS_RCX_DIR)/rules.openrcx.sky130A.$(VIEWS_RC_$*).calibre \
		$(VIEWS_OPENROAD) flow/views_spef.tcl,$(VIEWS_LOGS)/spef_$*.log)

# write_timing_model counts the inputs' driving cell into every arc, so the views are written from an SDC without it.
$(VIEWS_LOGS)/rap_func_no_driver.sdc: constraints/rap_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW)_%.lib: $(VIEWS_ODB) $(VIEW)_%.spef $(VIEWS_LOGS)/rap_func_no_driver.sdc flow/views_lib.tcl
	@$(call logged,env VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEW)_$*.spef VIEWS_SDC=$(VIEWS_LOGS)/rap_func_no_driver.sdc \
		VIEWS_LIBS="$(VIEWS_SC_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(VIEWS_SRAM_LIBS)" \
		VIEWS_LIBRARY=$(VIEWS_DESIGN)_$* VIEWS_LIB=$@ \
		$(VIEWS_OPENROAD) flow/views_lib.tcl,$(VIEWS_LOGS)/lib_$*.log)

$(VIEW)_%.sdc: constraints/rap_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Read-back of the LEF and of each corner's Liberty, one session each, then the size of every view
VIEWS_CHECK = env CHECK_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef CHECK_CELL=$(VIEWS_CELL) \
	CHECK_PINS=$(VIEW)_pins.csv CHECK_SUPPLY_LAYER=met5 CHECK_OBSTRUCTED="met1 met2 met3 met4" \
	CHECK_FREE_PINS="test_mode scan_en" CHECK_PERIODS="clk 12.5 reg_clk 50.0" CHECK_LOAD_PF=0.010 CHECK_WORK=$(VIEWS_LOGS)

# The functional SDC as delivered, read with the hand-off netlist and no environment of the project's: test_mode and
# scan_en must be logic 0 on every pin that they reach
VIEWS_SDC_CHECK = env -u SIGNOFF_MODE CHECK_CELL=$(VIEWS_CELL) CHECK_NETLIST=$(VIEW).v \
	CHECK_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)" \
	CHECK_LIBS="$(VIEWS_SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_SRAM_LIBS)"

views-check: $(VIEW_FILES)
	@failed=0; \
	$(VIEWS_CHECK) CHECK_VIEW=lef CHECK_LEF=$(VIEW).lef $(VIEWS_OPENROAD) scripts/check_views.tcl \
		> $(VIEWS_LOGS)/check_lef.log 2>&1 || failed=1; \
	grep -E '^(ok|OPEN|FAIL)|^check_views' $(VIEWS_LOGS)/check_lef.log; \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_CHECK) CHECK_VIEW=liberty CHECK_LEF=$(VIEW).lef CHECK_LIB=$(VIEW)_$$corner.lib \
			$(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_LOGS)/check_lib_$$corner.log 2>&1 || failed=1; \
		grep -E '^(ok|OPEN|FAIL)|^(liberty|check_views)' $(VIEWS_LOGS)/check_lib_$$corner.log; \
	done; \
	$(VIEWS_SDC_CHECK) CHECK_SDC=$(VIEW)_func.sdc $(VIEWS_OPENROAD) scripts/check_sdc_case.tcl \
		> $(VIEWS_LOGS)/check_sdc.log 2>&1 || failed=1; \
	grep -E '^(ok|OPEN|FAIL)|^check_sdc_case' $(VIEWS_LOGS)/check_sdc.log; \
	for file in $(VIEW_FILES); do \
		test -s $$file || { echo "FAIL  $$file is missing or empty"; failed=1; continue; }; \
		printf 'size  %12d bytes  %s\n' $$(stat -c %s $$file) $$file; \
	done; \
	exit $$failed

# The same read-back on a LEF without the clk pin, on a Liberty without host_ready and on a functional SDC without its
# case analysis: all three must fail
views-check-fail: $(VIEW_FILES)
	@mkdir -p $(VIEWS_LOGS)/bad
	@awk '/^  PIN clk$$/{skip=1} !skip{print} /^  END clk$$/{skip=0}' $(VIEW).lef > $(VIEWS_LOGS)/bad/$(VIEWS_DESIGN).lef
	@awk '/^    pin\("host_ready"\) \{/{skip=1} !skip{print} skip && /^    \}$$/{skip=0}' $(VIEW)_tt_025C_1v80.lib \
		> $(VIEWS_LOGS)/bad/$(VIEWS_DESIGN)_tt_025C_1v80.lib
	@if $(VIEWS_CHECK) CHECK_VIEW=lef CHECK_LEF=$(VIEWS_LOGS)/bad/$(VIEWS_DESIGN).lef $(VIEWS_OPENROAD) scripts/check_views.tcl \
		> $(VIEWS_LOGS)/check_bad_lef.log 2>&1; then \
		echo "check_views passed a LEF without clk"; exit 1; \
	fi; \
	grep '^FAIL' $(VIEWS_LOGS)/check_bad_lef.log; \
	if $(VIEWS_CHECK) CHECK_VIEW=liberty CHECK_LEF=$(VIEW).lef CHECK_LIB=$(VIEWS_LOGS)/bad/$(VIEWS_DESIGN)_tt_025C_1v80.lib \
		$(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS_LOGS)/check_bad_lib.log 2>&1; then \
		echo "check_views passed a Liberty without host_ready"; exit 1; \
	fi; \
	grep '^FAIL' $(VIEWS_LOGS)/check_bad_lib.log; \
	grep -v '^set_case_analysis' $(VIEW)_func.sdc > $(VIEWS_LOGS)/bad/$(VIEWS_DESIGN)_func.sdc; \
	if $(VIEWS_SDC_CHECK) CHECK_SDC=$(VIEWS_LOGS)/bad/$(VIEWS_DESIGN)_func.sdc $(VIEWS_OPENROAD) scripts/check_sdc_case.tcl \
		> $(VIEWS_LOGS)/check_bad_sdc.log 2>&1; then \
		echo "check_sdc_case passed a functional SDC without case analysis"; exit 1; \
	fi; \
	grep '^FAIL' $(VIEWS_LOGS)/check_bad_sdc.log; \
	echo "check_views and check_sdc_case failed on all three, as they must"

# Pin table of the integration notes, from the final database of rap
integration-pins: $(VIEW)_pins.rst
	cp $< doc/integration_pins.rst
