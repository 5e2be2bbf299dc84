# ORFS design configuration for rap, read from the project's root

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
VIEWS_DIR ?= $(FLOW_BUILD)/views

export DESIGN_NAME = rap
export DESIGN_NICKNAME = rap
export PLATFORM = sky130hd

# Sources
# design.json names the RTL once it exists; a stand-in top can be given as RTL_FILES.
ifeq ($(RTL_FILES),)
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null)
endif
ifeq ($(RTL_FILES),)
RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
export VERILOG_FILES = $(abspath $(addprefix $(PROJECT_DIR)/,$(filter-out /%,$(RTL_FILES))) $(filter /%,$(RTL_FILES)))

# Constraints
# The flow reads the functional SDC through flow/rap_flow.sdc, which frees test_mode and scan_en. The setup repair
# holds both low, as the functional mode does, and the hold repair leaves them free, so shift paths get hold repair
# too (flow/repair_modes.tcl).
export RAP_SDC = $(PROJECT_DIR)/constraints/rap_func.sdc
export RAP_FLOW_SDC = $(FLOW_DIR)/rap_flow.sdc
export SDC_FILE = $(RAP_FLOW_SDC)

# SRAM macros
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_MASTERS
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)

# Corners
# The SRAMs have a typical view only, so it stands in at both corners.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Synthesis
# completion-queue depth: 25 comes nearest the planned 35,000 cells (34,771 synthesized, against 36,615 at 32)
CQ_DEPTH ?= 25
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = CQ_DEPTH $(CQ_DEPTH)
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# Floorplan
# Layer and via parasitics of every stage from here on (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# The outline comes from the synthesized cell area (flow/outline.tcl, through outline.mk).
FLOORPLAN_ARRANGEMENT ?= A1
export FLOORPLAN_ARRANGEMENT
# Fences of the lanes-west arrangements: hub (the default), all (every unit) or none
UNIT_FENCES ?= hub
export UNIT_FENCES
-include $(WORK_HOME)/outline.mk
export SYNTH_CELL_AREA_UM2
export DIE_AREA
export CORE_AREA
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PWR_NETS_VOLTAGES = vccd1 1.8
export GND_NETS_VOLTAGES = vssd1 0.0

# Signals stop at met4, so met5 carries the grid alone.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Free sites for the ECO revisions, held by fixed fill beside the allocator, each lane's update and each
# pulse-width quantizer, once global placement has put their registers (flow/eco_sites.tcl), and clusters of spare
# cells beside them and the other units for metal-only revisions (flow/spares.tcl), whose flops then join the chains
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
# Target density a tenth of the way from the design's own utilization to full, so that the cells spread
# over the channels as well as the spine. With unit fences the placer's uniform density cannot be computed,
# and each fence holds 50 to 60% of its free area at synthesis, so the target is set directly.
# With fences the placer's timing-driven repair puts every buffer that it adds into the first fence
# (7,500 buffers of the whole design in lane 0's), so timing is repaired after global placement instead.
# A target of 0.50 without fences spread the cells over every channel, and the global route of A4 at 30%
# then overflowed more than at 0.70 (6,575 against 5,405, wirelength 4.38 against 3.98 m), with the band
# between the bank rows full. RAP_PLACE_DENSITY sets another target.
ifneq ($(filter A4 A5 A6 A7 A8 A9,$(FLOORPLAN_ARRANGEMENT)),)
RAP_PLACE_DENSITY ?= 0.70
export PLACE_DENSITY = $(RAP_PLACE_DENSITY)
ifeq ($(UNIT_FENCES),none)
export GPL_TIMING_DRIVEN = 1
else
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
endif
else
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
endif
# RAP_ROUTABILITY = 1 lets the global placer inflate cells where its congestion estimate is high.
RAP_ROUTABILITY ?= 0
export GPL_ROUTABILITY_DRIVEN = $(RAP_ROUTABILITY)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pre_detail_place.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# SRAM inputs whose driver stands further away get a buffer beside the pin (flow/sram_inputs.tcl)
# In A8 and A9 the drainer's read-address registers stand beside bank 2's read address, and on W28 the global route's
# hold repair then stopped on one of them (RSZ-3009: insert_buffer before a load list without the macro pin), so
# every SRAM input there gets its buffer.
ifneq ($(filter A8 A9,$(FLOORPLAN_ARRANGEMENT)),)
export RAP_SRAM_INPUT_REACH ?= 0
else
export RAP_SRAM_INPUT_REACH ?= 150
endif

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
# The route does not close yet, so congestion does not stop the stage: 15 rip-up rounds, and the detailed
# router takes what is left. Timing was repaired after the tree; RAP_GRT_REPAIR = 1 repairs it again with
# the global route's parasitics (the stock incremental repair), where the tree stage's estimate left the reset
# max-delay paths and a hold path under a cloned gate short. The stock antenna repair is replaced by
# post_grt.tcl.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
RAP_GRT_REPAIR ?= 0
export SKIP_INCREMENTAL_REPAIR = $(if $(filter 1,$(RAP_GRT_REPAIR)),0,1)
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# Margins of that repair, in percent of the slew and capacitance limits and in ns of setup (flow/pre_grt.tcl)
export RAP_GRT_SLEW_MARGIN = 30
export RAP_GRT_CAP_MARGIN = 20
export RAP_GRT_SETUP_MARGIN = 0.15

# Detailed route
# A closed route (ROUTE_CLOSED = 1) runs up to 30 rounds: the lanes-west trials left a few thousand
# violations over the macros that later rounds removed at about 6% a round, and 30 rounds end such a route
# in about an hour and a half. A trial (ROUTE_CLOSED = 0) stops after ROUTE_END_ITERATION. The antenna
# repair after the route runs in post_drt.tcl, which legalizes its diodes with a wider reach than the stock
# step, and only on a route that ended clean.
ROUTE_CLOSED ?= 1
ROUTE_END_ITERATION ?= 7
export ROUTE_CLOSED
ifeq ($(ROUTE_CLOSED),0)
export DETAILED_ROUTE_END_ITERATION = $(ROUTE_END_ITERATION)
else
export DETAILED_ROUTE_END_ITERATION = 29
endif
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_drt.tcl

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
