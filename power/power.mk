# Idle power against sustained-workload power, from the bench's workload run on the netlist

NETLIST ?= build/flow/$(FLOW_RUN)/results/sky130hd/rap/base/6_final.v
ODB ?= build/flow/$(FLOW_RUN)/results/sky130hd/rap/base/6_final.odb
SPEF ?= build/flow/$(FLOW_RUN)/results/sky130hd/rap/base/6_final.spef
IDLE_POWER_LIMIT_PCT ?= 15
POWER_THREADS ?= 4
POWER_BUILD := build/power
POWER_SDC ?= constraints/rap_func.sdc
POWER_SCOPE := rap_power_bench/bench/dut

.PHONY: power-activity idle-power idle-power-fail

# Gate-level bench
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
POWER_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
POWER_BENCH_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_RUN = $(shell $(PYTHON_EXE) -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=workload"))')
POWER_SOURCES = $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(foreach m,$(POWER_SRAMS),$(POWER_BUILD)/models/$(m).v) $(NETLIST) $(POWER_BENCH_FILES) power/rap_power_bench.sv
POWER_VERILATOR = verilator --binary --timing --trace-vcd --trace-underscore -j $(POWER_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--top-module rap_power_bench -Mdir $(POWER_BUILD)/sim -o rap_power_bench

# The kit's SRAM models print every access, so the copies here are built quiet.
$(POWER_BUILD)/models/%.v: $(SRAM_MODELS)/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# The model is built again only when a source's content or the command changes, and the run repeated only then.
power-activity: $(foreach m,$(POWER_SRAMS),$(POWER_BUILD)/models/$(m).v)
	@test -f $(NETLIST) || { echo "idle-power: no netlist $(NETLIST)"; exit 1; }
	@test -n "$(POWER_RUN)" || { echo "idle-power: design.json has no +test=workload run"; exit 1; }
	@mkdir -p $(POWER_BUILD)/sim
	@key=$$({ cat $(POWER_SOURCES); echo '$(POWER_VERILATOR)'; } | sha256sum | cut -c1-16); \
	if [ -x $(POWER_BUILD)/sim/rap_power_bench ] && [ "$$(cat $(POWER_BUILD)/sim.key 2>/dev/null)" = "$$key" ]; then \
		echo "power bench: up to date ($$key)"; \
	else \
		echo "power bench: building ($$key)"; rm -f $(POWER_BUILD)/sim.key $(POWER_BUILD)/workload.key; \
		$(POWER_VERILATOR) $(POWER_SOURCES) > $(POWER_BUILD)/sim_build.log 2>&1 || { tail -20 $(POWER_BUILD)/sim_build.log; exit 1; }; \
		echo $$key > $(POWER_BUILD)/sim.key; \
	fi; \
	run_key="$$key $(POWER_RUN)"; \
	if [ "$$(cat $(POWER_BUILD)/workload.key 2>/dev/null)" = "$$run_key" ] && [ -f $(POWER_BUILD)/workload.vcd ]; then \
		echo "workload run: up to date"; \
	else \
		rm -f $(POWER_BUILD)/workload.key; \
		echo "workload run: $(POWER_RUN) on $(NETLIST)"; \
		$(POWER_BUILD)/sim/rap_power_bench $(POWER_RUN) +dump=$(POWER_BUILD)/workload.vcd > $(POWER_BUILD)/workload.log 2>&1 \
			|| { tail -20 $(POWER_BUILD)/workload.log; exit 1; }; \
		grep -q '^BENCH PASS' $(POWER_BUILD)/workload.log || { echo "idle-power: the workload run did not pass"; exit 1; }; \
		echo "$$run_key" > $(POWER_BUILD)/workload.key; \
	fi
	@grep '^FIGURE' $(POWER_BUILD)/workload.log

# SRAM Liberty views without read data arcs, for power only
$(POWER_BUILD)/models/%_power.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib power/sram_power_view.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) power/sram_power_view.py $< $@

# Power of one window: $(1) window, $(2) folder
POWER_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach m,$(POWER_SRAMS),$(POWER_BUILD)/models/$(m)_power.lib)
window_power = POWER_ODB=$(ODB) POWER_SDC=$(POWER_SDC) POWER_LIBS="$(POWER_LIBS)" POWER_SPEF=$(wildcard $(SPEF)) \
	POWER_VCD=$(2)/$(1).vcd POWER_SCOPE=$(POWER_SCOPE) POWER_WINDOW=$(1) POWER_RESULT=$(2)/$(1).power \
	openroad -no_splash -threads 1 -exit power/window_power.tcl > $(2)/$(1).log 2>&1

# $(1) folder, $(2) figures of the idle window: cut both windows, take their power one after the other, then the ratio
idle_power_check = mkdir -p $(1) && rm -f $(1)/sustained.power $(1)/idle.power $(1)/idle_power.txt && \
	{ test -f $(ODB) || { echo "idle-power: no database $(ODB)"; false; }; } && \
	$(PYTHON_EXE) power/vcd_windows.py --vcd $(POWER_BUILD)/workload.vcd --log $(POWER_BUILD)/workload.log \
		--scope $(POWER_SCOPE) --window sustained=sustained_start_ns:sustained_end_ns --window idle=$(2) --out $(1) && \
	{ $(call window_power,sustained,$(1)); sustained=$$?; $(call window_power,idle,$(1)); idle=$$?; \
		grep -h -E '^(FAIL|unannotated|sustained:|idle:|\[ERROR|\[WARNING STA-145)' $(1)/sustained.log $(1)/idle.log; \
		test $$sustained -eq 0 -a $$idle -eq 0 && ! grep -q 'WARNING STA-145' $(1)/sustained.log $(1)/idle.log; } && \
	$(PYTHON_EXE) power/idle_ratio.py --sustained $(1)/sustained.power --idle $(1)/idle.power \
		--windows $(1)/windows.txt --netlist $(NETLIST) --run "$(POWER_RUN)" --limit-pct $(IDLE_POWER_LIMIT_PCT) \
		--out $(1)/idle_power.txt

POWER_VIEWS = $(foreach m,$(POWER_SRAMS),$(POWER_BUILD)/models/$(m)_power.lib)

idle-power: power-activity $(POWER_VIEWS)
	@$(call idle_power_check,$(POWER_BUILD),idle_start_ns:idle_end_ns)

# The same check on three bad inputs, each of which must fail it: the sustained window taken as the idle one, a
# window result without one of its classes, and a workload log that stops before its idle window
idle-power-fail: power-activity $(POWER_VIEWS)
	@if ( $(call idle_power_check,$(POWER_BUILD)/bad,sustained_start_ns:sustained_end_ns) ) > $(POWER_BUILD)/bad.log 2>&1; then \
		echo "idle-power passed the sustained window as the idle one"; exit 1; \
	elif ! grep -q '^ratio .*: FAIL$$' $(POWER_BUILD)/bad/idle_power.txt 2>/dev/null; then \
		tail -20 $(POWER_BUILD)/bad.log; echo "idle-power stopped before its ratio on the sustained window"; exit 1; \
	else \
		grep '^ratio' $(POWER_BUILD)/bad/idle_power.txt; \
		echo "idle-power failed with the sustained window as the idle one, as it must"; \
	fi
	@grep -v '^class logic ' $(POWER_BUILD)/bad/idle.power > $(POWER_BUILD)/bad/idle_without_logic.power
	@if $(PYTHON_EXE) power/idle_ratio.py --sustained $(POWER_BUILD)/bad/sustained.power \
		--idle $(POWER_BUILD)/bad/idle_without_logic.power --windows $(POWER_BUILD)/bad/windows.txt --netlist $(NETLIST) \
		--run "$(POWER_RUN)" --limit-pct $(IDLE_POWER_LIMIT_PCT) --out $(POWER_BUILD)/bad/idle_without_logic.txt \
		2>&1 | grep -q 'no class logic'; then \
		echo "idle_ratio failed on a window result without its logic class, as it must"; \
	else \
		echo "idle_ratio took a window result without its logic class"; exit 1; \
	fi
	@if $(PYTHON_EXE) power/vcd_windows.py --vcd $(POWER_BUILD)/workload.vcd --log tests/cases/power_no_idle_window.log \
		--scope $(POWER_SCOPE) --window idle=idle_start_ns:idle_end_ns --out $(POWER_BUILD)/bad; then \
		echo "vcd_windows cut a window that the log does not give"; exit 1; \
	else \
		echo "vcd_windows failed on tests/cases/power_no_idle_window.log, as it must"; \
	fi
