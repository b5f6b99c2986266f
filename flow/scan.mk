# Scan shift simulation of the routed netlist, included by the Makefile after tools.mk

.PHONY: scan-shift scan-shift-selftest

SCAN_SHIFT_DIR ?= $(BLOCK_BUILD)/scan_shift
SCAN_SHIFT_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_SHIFT_MODELS = build/sim/cell_models.v $(SIM_CLOCK_GATE_MODEL) $(SIM_MACRO_MODELS)
SCAN_TRACE = python3 scripts/scan_shift.py

# The trace writes the chain lengths and polarities for the testbench, the
# block with its functional inputs held low as the testbench's DUT, and a copy
# of the netlist without fill and tap cells, which have no pins and no
# simulation model.
define scan_shift_run
	mkdir -p $(1)
	$(SCAN_TRACE) $(SCAN_SHIFT_NETLIST) $(1) --models $(SCAN_SHIFT_MODELS) $(2)
	$(MAKE) --no-print-directory sim-gates SIM_NETLIST=$(1)/netlist.v BENCH_TOP=esh_scan_shift_tb \
	  BENCH_FILES="$(1)/esh_scan_chains_pkg.sv $(1)/esh_scan_dut.sv tb/esh_scan_shift_tb.sv" > $(1)/sim.log 2>&1; \
	  echo $$? > $(1)/sim.status
endef

scan-shift: $(LAYOUT_DIR)/final.odb build/sim/cell_models.v
	$(call scan_shift_run,$(SCAN_SHIFT_DIR))
	@grep "scan shift:" $(SCAN_SHIFT_DIR)/sim.log || tail -20 $(SCAN_SHIFT_DIR)/sim.log
	@test "$$(cat $(SCAN_SHIFT_DIR)/sim.status)" = 0 && grep -q "scan shift: PASS" $(SCAN_SHIFT_DIR)/sim.log

# Two faults must be found, each for what it is rather than by a failed run:
# a scan enable tied low (chain 3) in the simulation, and two swapped stages
# (chain 5), which leave one register out of every chain, in the trace.
scan-shift-selftest: $(LAYOUT_DIR)/final.odb build/sim/cell_models.v
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)_tied,--tie-enable 3 100)
	@grep "scan shift:" $(SCAN_SHIFT_DIR)_tied/sim.log | head -8
	@if [ "$$(cat $(SCAN_SHIFT_DIR)_tied/sim.status)" != 0 ] \
	    && grep -q "scan shift: chain 3 bit" $(SCAN_SHIFT_DIR)_tied/sim.log \
	    && ! grep -Eq "scan shift: chain ([0-24-9]|[0-9]{2}) bit" $(SCAN_SHIFT_DIR)_tied/sim.log; then \
	  echo "tied scan enable found in chain 3"; \
	else \
	  echo "tied scan enable not found"; exit 1; \
	fi
	mkdir -p $(SCAN_SHIFT_DIR)_swapped
	$(SCAN_TRACE) $(LAYOUT_DIR)/final.v $(SCAN_SHIFT_DIR)_swapped --models $(SCAN_SHIFT_MODELS) --swap-stages 5 200
	@$(SCAN_TRACE) $(SCAN_SHIFT_DIR)_swapped/netlist.v $(SCAN_SHIFT_DIR)_swapped/trace --models $(SCAN_SHIFT_MODELS) \
	  > $(SCAN_SHIFT_DIR)_swapped/trace.log 2>&1; status=$$?; tail -2 $(SCAN_SHIFT_DIR)_swapped/trace.log; \
	  if [ $$status -eq 1 ] && grep -q "in no chain" $(SCAN_SHIFT_DIR)_swapped/trace.log; then \
	    echo "swapped stages found"; \
	  else \
	    echo "swapped stages not found (exit $$status)"; exit 1; \
	  fi
