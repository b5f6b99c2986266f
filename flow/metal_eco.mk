# Metal-only ECO of the block's final layout, included by the Makefile
#
# make metal-eco ECO=NAME [BLOCK=...] reads eco/NAME/: function.patch changes
# a copy of rtl/ and tb/, and BLOCK.netlist puts the change on the base's
# spare cells. Results go to build/BLOCK/eco/NAME/.

.PHONY: eco-name-check metal-eco metal-eco-function metal-eco-synth metal-eco-signoff metal-eco-frozen metal-eco-scan-shift \
  metal-eco-selftest

ECO ?=
ECO_BUILD = $(BLOCK_BUILD)/eco/$(ECO)
ECO_FUNCTION_PATCH = eco/$(ECO)/function.patch
ECO_NETLIST_PATCH = eco/$(ECO)/$(BLOCK).netlist
ECO_SIGNOFF_CONFIG = signoff/$(BLOCK)_$(ECO).toml

eco-name-check:
	@test -n "$(ECO)" || { echo "metal-eco: give the ECO's name, as in make metal-eco ECO=r1"; exit 1; }
	@test -f $(ECO_FUNCTION_PATCH) || { echo "metal-eco: no $(ECO_FUNCTION_PATCH)"; exit 1; }
	@test -f $(ECO_NETLIST_PATCH) || { echo "metal-eco: no $(ECO_NETLIST_PATCH)"; exit 1; }

metal-eco: eco-name-check
	@$(MAKE) --no-print-directory metal-eco-synth
	@$(MAKE) --no-print-directory $(ECO_BUILD)/final.gds
	@cat $(ECO_BUILD)/reports/metal_eco.summary.rpt

# Patched copy of the RTL and testbench
# The copy is made again whenever the patch or a file that it copies changes.
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv))

$(ECO_BUILD)/src/patched: $(ECO_FUNCTION_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb $(ECO_BUILD)/src/
	patch -d $(ECO_BUILD)/src -p1 --no-backup-if-mismatch < $(ECO_FUNCTION_PATCH)
	touch $@

metal-eco-function: eco-name-check $(ECO_BUILD)/src/patched

# Synthesis of the patched copy, which the ECO's sign-off proves the layout
# equal to
metal-eco-synth: metal-eco-function
	@$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_BUILD)/src/rtl SYNTH_DIR=$(ECO_BUILD)/synth

# Layout
# The stage keeps a signature of its inputs by content, as the layout stages do.
metal_eco_inputs = flow/metal_eco.tcl $(ROUTE_COMMON) $(SDC) $(ECO_NETLIST_PATCH) $(LAYOUT_DIR)/final.odb

$(ECO_BUILD)/metal_eco.signature: $(metal_eco_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "$(PNR) $(PNR_THREADS)"; sha256sum $(metal_eco_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final.def: $(ECO_BUILD)/metal_eco.signature
	@echo "metal ECO $(ECO) of $(BLOCK)"
	@ECO_NAME=$(ECO) ECO_PATCH=$(ECO_NETLIST_PATCH) ECO_DIR=$(ECO_BUILD) \
	  $(call pnr_stage,flow/metal_eco.tcl,$(ECO_BUILD)/metal_eco.log) \
	  || { tail -20 $(ECO_BUILD)/metal_eco.log; exit 1; }
	@test $@ -nt $<

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/merge_gds.py $(TECH_FILES)
	$(KLAYOUT_PYTHON) flow/merge_gds.py --tech-dir $(TECH_DIR) --def $< --out $@ \
	  > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

# Sign-off of the ECO, and its frozen check alone
metal-eco-signoff: metal-eco
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out $(ECO_BUILD)/signoff $(SIGNOFF_FLAGS)

metal-eco-frozen: metal-eco
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only frozen --out $(ECO_BUILD)/frozen

# Scan shift through every chain of the ECO's netlist, whose spare flops
# stay in their chains with only D reconnected
metal-eco-scan-shift: metal-eco
	@$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_NETLIST=$(ECO_BUILD)/final.v SCAN_SHIFT_DIR=$(ECO_BUILD)/scan_shift

# The stage must reject a patch that asks for a cell type that no spare has,
# and one that adds a cell, each by its own message.
metal-eco-selftest: $(LAYOUT_DIR)/final.odb
	@for case in eco_missing_type eco_added_cell; do \
	  mkdir -p $(BLOCK_BUILD)/eco/$$case; \
	  ECO_NAME=$$case ECO_PATCH=tests/cases/$$case.netlist ECO_DIR=$(BLOCK_BUILD)/eco/$$case \
	    $(call pnr_stage,flow/metal_eco.tcl,$(BLOCK_BUILD)/eco/$$case/metal_eco.log); status=$$?; \
	  expected=$$(sed -n 's/^# expected: //p' tests/cases/$$case.netlist); \
	  if [ $$status -ne 0 ] && grep -q "$$expected" $(BLOCK_BUILD)/eco/$$case/metal_eco.log; then \
	    echo "$$case rejected: $$expected"; \
	  else echo "$$case not rejected for its fault (exit $$status)"; exit 1; fi; \
	done
