# Netlist simulations in Icarus: scan shift through every chain, and unknown outputs after reset

NETLIST ?= build/flow/$(FLOW_RUN)/results/sky130hd/rap/base/6_final.v
NETSIM_BUILD := build/netsim
NETSIM = $(PYTHON_EXE) sim/netlist_sim.py

.PHONY: scan-sim four-state scan-sim-fail four-state-fail

scan-sim:
	$(NETSIM) scan --netlist $(NETLIST) --build $(NETSIM_BUILD)

four-state:
	$(NETSIM) four-state --netlist $(NETLIST) --build $(NETSIM_BUILD)

# Broken copies
# Each target passes only when its check fails on the broken copy for the planted reason. A check that
# cannot run exits with 2, which does not count.
scan-sim-fail:
	$(PYTHON_EXE) sim/corrupt_netlist.py cut-scan-link $(NETLIST) $(NETSIM_BUILD)/broken/scan_cut.v
	@$(NETSIM) scan --netlist $(NETSIM_BUILD)/broken/scan_cut.v --build $(NETSIM_BUILD) --label scan-sim-fail; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^chain .*FAIL$$' $(NETSIM_BUILD)/scan-sim-fail.result; then \
		echo "scan-sim-fail: the scan shift check failed on a cut chain, as it must"; \
	else \
		echo "scan-sim-fail: the scan shift check exited with $$status on a cut chain"; exit 1; \
	fi

four-state-fail:
	$(PYTHON_EXE) sim/corrupt_netlist.py float-data --port host_valid $(NETLIST) \
		$(NETSIM_BUILD)/broken/host_valid_float.v
	@$(NETSIM) four-state --netlist $(NETSIM_BUILD)/broken/host_valid_float.v --build $(NETSIM_BUILD) \
		--label four-state-fail; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^output host_valid .*FAIL$$' $(NETSIM_BUILD)/four-state-fail.result; then \
		echo "four-state-fail: the four-state check failed on a floating host_valid flop, as it must"; \
	else \
		echo "four-state-fail: the four-state check exited with $$status on a floating host_valid flop"; exit 1; \
	fi
