# Build of kedah_esh, or of the one-bank kedah_esh_b1 with BLOCK=kedah_esh_b1

PNR_THREADS := 6
include tools/tools.mk

# Set from the block, not from the environment, since a make of the other
# block inherits these exported values.
LAYOUT_DIR = $(BLOCK_BUILD)/layout
NETLIST = $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
BLOCK_SETTINGS := flow/blocks/$(BLOCK).tcl
PICTURE_DIR ?= $(if $(filter kedah_esh,$(BLOCK)),doc/images,doc/images/$(BLOCK))
export BLOCK TECH_DIR LAYOUT_DIR NETLIST SDC LAYOUT_HOOKS

# Sign-off configuration and runs of the block
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
SIGNOFF_POWER := signoff/$(BLOCK).power.toml
SIGNOFF_DIR ?= $(BLOCK_BUILD)/signoff

.PHONY: all unit-tests signoff signoff-run slow-power power-breakdown check-vt-final check-guard-bands check-guard-bands-selftest ci ci-function ci-early ci-layout ci-equivalence xcheck tools-check floorplan pdn spares scan place route-trial layout-picture check-floorplan check-spares check-floorplan-selftest power-sources check-power-sources check-power-sources-selftest clean-layout FORCE

all: place

# $(call run_parts,NAME,TARGETS) makes every target, even after one fails,
# ends with a count of those that passed and failed, and fails if any did.
run_parts = passed=0; failed=0; \
  for part in $(2); do \
    if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "$(1): $$part failed"; fi; \
  done; \
  echo "$$passed passed, $$failed failed"; \
  test $$failed -eq 0

# $(call draw_picture,DEF,PNG,LOG) draws a layout large, since the viewer
# leaves out cells smaller than a pixel, and scales it down.
draw_picture = mkdir -p $(dir $(2)); \
  PICTURE_DEF=$(1) PICTURE_PNG=$(3:.log=_full.png) PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
    openroad -no_init -no_splash -exit flow/picture.tcl > $(3) 2>&1 \
    || { tail -20 $(3); exit 1; }; \
  convert $(3:.log=_full.png) -resize 640x $(2)

# Continuous integration
SIGNOFF ?= signoff
CI_PARTS := ci-function xcheck unit-tests place check-floorplan-selftest check-floorplan check-power-sources \
  check-power-sources-selftest ci-early final gds check-spares check-guard-bands check-guard-bands-selftest \
  check-clock-masters check-clock-masters-selftest endpoint-movement-selftest views-check-selftest \
  clock-latency-selftest supply-drop-selftest scan-shift scan-shift-selftest ci-layout ci-equivalence \
  metal-eco-selftest
# The derivative shares the constraints and flow, and its sign-off command's
# early, layout and routing checks are left to its whole sign-off, so that CI
# ends within its 30 minutes since the shift mode times every path. For the
# same reason the routing check of the two-bank block, which ran 3.7 minutes
# past its slack check, is left to the whole sign-off too.
CI_PARTS_B1 := ci-function xcheck place check-floorplan check-power-sources final gds \
  check-spares check-guard-bands check-clock-masters scan-shift ci-equivalence metal-eco-selftest

# The parts of both blocks run side by side in one job pool, each as soon as
# the layout stage that it reads is done, after the files that both blocks
# read have been made once. A part that fails stops only the parts that need
# its output, and the output of each part is shown when it ends.
CI_JOBS ?= 12

ci: tools-check
	@$(MAKE) --no-print-directory tech build/sim/cell_models.v
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) --output-sync=target ci-kedah_esh ci-kedah_esh_b1

.PHONY: ci-kedah_esh ci-kedah_esh_b1 ci-block-parts
ci-kedah_esh ci-kedah_esh_b1: ci-%:
	@$(MAKE) --no-print-directory -k BLOCK=$* ci-block-parts \
	  && echo "ci $*: all parts passed" || { echo "ci $*: at least one part failed"; exit 1; }

ci-block-parts: $(if $(filter kedah_esh_b1,$(BLOCK)),$(CI_PARTS_B1),$(CI_PARTS))

# Six cores each, so that both blocks' mutant builds fit in memory beside the
# layout runs.
FUNCTION_JOBS ?= 6

# Function checks of the sign-off command on the RTL and testbench, with
# coverage and mutants from RTL freeze on
ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function

# Constraints and taps of the placed design
ci-early: $(LAYOUT_DIR)/place_repair.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place_repair.def --out $(SIGNOFF_DIR)/early

# Layout checks of the sign-off command on the routed design: macros,
# supplies, routing and router rules, and slack in both modes at every corner.
# Unconstrained endpoints and constraints that match nothing are judged by the
# early run on the placed design, which takes a tenth of the time. These
# checks read the DEF only, so they start without waiting for the GDS merge.
ci-layout: $(LAYOUT_DIR)/final.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid,antenna,slack \
	  --out $(SIGNOFF_DIR)/layout

# The routed netlist against the RTL
ci-equivalence: $(LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(LAYOUT_DIR)/final.v

# Whole sign-off
# The sign-off command judges the routed layout, and the project's own checks
# cover what it does not measure. Every part runs, and the target fails if
# any part failed.
SIGNOFF_CHECKS := signoff-run slow-power check-guard-bands check-clock-masters scan-shift check-vt-final rc-correlation \
  endpoint-movement

signoff: final gds
	@$(call run_parts,signoff,$(SIGNOFF_CHECKS))

# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv,
# which later runs are held to.
SIGNOFF_FLAGS ?=

signoff-run: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/$(BLOCK) $(SIGNOFF_FLAGS)

# Power at the slow corner with the workload of the sign-off run, judged by
# its own configuration's goal on the standard-cell leakage. The bench and
# placement checks give the figures of the locked goals. Both runs' cell power
# is then summed by kind, unit and register group.
SIGNOFF_SLOW_POWER := signoff/$(BLOCK)_slow_power.toml

slow-power: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(SIGNOFF) run $(SIGNOFF_SLOW_POWER) --only lock,design,bench,placement,power,goals --out $(SIGNOFF_DIR)/slow_power
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR)/slow_power/power/instances.tsv > $(SIGNOFF_DIR)/slow_power/breakdown.md
	@sed -n 1,2p $(SIGNOFF_DIR)/slow_power/breakdown.md

power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_DIR)/$(BLOCK)/power/instances.tsv

check-vt-final: $(LAYOUT_DIR)/final.def
	python3 scripts/check_vt.py $(LAYOUT_DIR)/final.def

# Setup slack of every stage checkpoint against its guard band. The self-test
# must see a short placement checkpoint and a missing summary rejected.
check-guard-bands: $(LAYOUT_DIR)/final.odb
	python3 scripts/check_guard_bands.py $(LAYOUT_DIR)/reports

check-guard-bands-selftest:
	@python3 scripts/check_guard_bands.py tests/cases/guard_bands_short; \
	  test $$? -eq 1 || { echo "check_guard_bands: the short checkpoints were not rejected"; exit 1; }

# Four-state check that no control output is unknown after reset
xcheck:
	$(MAKE) --no-print-directory sim BENCH_TOP=esh_xcheck_tb BENCH_FILES="tb/esh_dut.sv tb/esh_xcheck_tb.sv"

# Unit testbenches in tb/unit, each run even after another fails. Those that
# follow ESH_BANKS run a second time for the one-bank block.
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_BENCHES_B1 := esh_bank_tb esh_config_tb esh_grant_table_tb esh_ring_tb esh_root_merge_tb esh_tunnel_state_tb

unit-tests:
	@$(call run_parts,unit-tests,$(addprefix unit-,$(UNIT_BENCHES)) $(addprefix unit-b1-,$(UNIT_BENCHES_B1)))

unit-b1-%:
	$(MAKE) --no-print-directory sim BLOCK=kedah_esh_b1 BENCH_TOP=$* BENCH_FILES=tb/unit/$*.sv

unit-%:
	$(MAKE) --no-print-directory sim BENCH_TOP=$* BENCH_FILES=tb/unit/$*.sv

tools-check:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIVALENCE)) $(SIGNOFF) openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Layout stages
# Every stage keeps a signature of its inputs by content. A stage runs again
# only when its signature changes, so a script edit or a new netlist restarts
# the flow from the first stage that reads it, and an upstream rerun that gives
# the same database stops there.
LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl $(BLOCK_SETTINGS) $(TECH_FILES) $(LAYOUT_HOOKS)

floorplan_inputs := flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON) $(NETLIST)
pdn_inputs := flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/floorplan.odb
spares_inputs := flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/pdn.odb
scan_swap_inputs := flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/spares.odb
global_place_inputs := flow/global_place.tcl $(LAYOUT_COMMON) $(SDC) $(LAYOUT_DIR)/scan_swap.odb
scan_stitch_inputs := flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/global_place.odb
place_repair_inputs := flow/place_repair.tcl $(LAYOUT_COMMON) $(SDC) $(LAYOUT_DIR)/scan_stitch.odb

LAYOUT_STAGES := floorplan pdn spares scan_swap global_place scan_stitch place_repair

define layout_stage
$(LAYOUT_DIR)/$(1).signature: $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(PNR) $$(PNR_THREADS)"; sha256sum $$($(1)_inputs); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).signature
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	  $$(call pnr_stage,flow/$(1).tcl,$(LAYOUT_DIR)/$(1).log) \
	  || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(LAYOUT_DIR)/reports/$(1).runtime
	@test $$@ -nt $$<
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# Each stage writes its DEF beside its database, and the spares stage also
# the list of the spare cells and their places.
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/spares.csv: $(LAYOUT_DIR)/spares.odb ;

# Clock tree to GDS, the metal-only ECO on the final layout, the scan shift
# check of the final netlist, the RC correlation, hand-off views and the
# production baseline, and the measurements of the integration notes
include flow/route.mk
include flow/metal_eco.mk
include flow/scan.mk
include flow/correlation.mk
include flow/handoff.mk
include flow/integration.mk

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
spares: $(LAYOUT_DIR)/spares.odb
	@grep "^spares:" $(LAYOUT_DIR)/spares.log
scan: $(LAYOUT_DIR)/scan_stitch.odb
place: $(LAYOUT_DIR)/place_repair.odb
	@cat $(LAYOUT_DIR)/reports/place_repair.summary.rpt
	python3 scripts/check_vt.py $(LAYOUT_DIR)/place_repair.def

# Routing trial on the placed design: pins of the turned macros and the grid
route-trial: $(LAYOUT_DIR)/place_repair.odb
	$(call pnr_stage,flow/route_trial.tcl,$(LAYOUT_DIR)/route_trial.log) \
	  || { tail -20 $(LAYOUT_DIR)/route_trial.log; exit 1; }
	cat $(LAYOUT_DIR)/reports/route_trial.rpt

# Picture of the placed design
$(PICTURE_DIR)/placement.png: $(LAYOUT_DIR)/place_repair.odb flow/picture.tcl
	$(call draw_picture,$(LAYOUT_DIR)/place_repair.def,$@,$(LAYOUT_DIR)/picture.log)

layout-picture: $(PICTURE_DIR)/placement.png

# Floorplan and scan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl $(BLOCK_SETTINGS) --layers $(TECH_DIR)/layers.tcl \
  --lef $(TECH_DIR)/lef/*.lef

check-floorplan: $(LAYOUT_DIR)/place_repair.odb
	$(CHECK_FLOORPLAN) --floorplan $(LAYOUT_DIR)/scan_swap.def --placed $(LAYOUT_DIR)/place_repair.def \
	  --spares $(LAYOUT_DIR)/spares.csv

# The same check of the final layout finds every spare cell still as the
# spares stage placed and tied it.
check-spares: $(LAYOUT_DIR)/final.odb
	$(CHECK_FLOORPLAN) --floorplan $(LAYOUT_DIR)/scan_swap.def --placed $(LAYOUT_DIR)/final.def \
	  --spares $(LAYOUT_DIR)/spares.csv

# The checker must reject a floorplan of our own with known faults, by
# finding them (exit 1) rather than by failing to read it (exit 2). Among them
# must be the faults of its spare cells and revision tie cells: too few
# clusters, a loose spare, one over a macro's halo, one moved from its listed
# place, an input left open, and a revision pair apart. A flop whose scan
# enable hangs behind an inverter pair must be found too.
FLOORPLAN_FAULTS := "1 spare clusters" "every spare cell is fixed" "no spare cell stands over" \
  "is there as listed" "every spare input is on" "both tie cells of u_config.u_revision.g_bit" \
  "no inverter between scan_en and the scan enable pins"

check-floorplan-selftest: $(TECH_FILES)
	@mkdir -p $(LAYOUT_DIR)
	@$(CHECK_FLOORPLAN) --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def \
	  --spares tests/cases/bad_floorplan_spares.csv > $(LAYOUT_DIR)/bad_floorplan.txt 2>&1; status=$$?; \
	  cat $(LAYOUT_DIR)/bad_floorplan.txt; \
	  if [ $$status -ne 1 ]; then echo "bad floorplan not rejected (exit $$status)"; exit 1; fi; \
	  for fault in $(FLOORPLAN_FAULTS); do \
	    grep -q "^MISS .*$$fault" $(LAYOUT_DIR)/bad_floorplan.txt || { echo "bad floorplan: no miss for '$$fault'"; exit 1; }; \
	  done; \
	  echo "bad floorplan rejected"

# The lowest bump row of each rail, where the block's settings give one
BUMP_FIRST_ROW := $(shell sed -n 's/^set bump_first_row *{\(.*\)}.*/\1/p' $(BLOCK_SETTINGS))
BUMP_ROWS := $(if $(BUMP_FIRST_ROW),--first-row $(BUMP_FIRST_ROW))

# Supply feed points at the bumps, on the M9 straps of the power grid. The
# sign-off configuration includes the generated file, which is committed, and
# check-power-sources fails once it no longer matches the grid.
power-sources: $(LAYOUT_DIR)/pdn.odb
	python3 scripts/bump_sources.py $(BUMP_ROWS) $(LAYOUT_DIR)/pdn.def $(SIGNOFF_POWER)

check-power-sources: $(LAYOUT_DIR)/pdn.odb
	python3 scripts/bump_sources.py $(BUMP_ROWS) $(LAYOUT_DIR)/pdn.def $(LAYOUT_DIR)/power_sources.toml
	@cmp -s $(SIGNOFF_POWER) $(LAYOUT_DIR)/power_sources.toml \
	  || { echo "$(SIGNOFF_POWER) does not match the power grid: run make power-sources"; exit 1; }

# The self-test must see a grid without the straps rejected for that fault,
# not by a crash.
check-power-sources-selftest:
	@mkdir -p $(LAYOUT_DIR)
	@python3 scripts/bump_sources.py tests/cases/grid_without_mesh.def /dev/null > $(LAYOUT_DIR)/grid_without_mesh.txt 2>&1; \
	  cat $(LAYOUT_DIR)/grid_without_mesh.txt; \
	  if grep -q "no upright M9 stripe" $(LAYOUT_DIR)/grid_without_mesh.txt; then echo "grid without straps rejected"; \
	  else echo "grid without straps not rejected for its missing straps"; exit 1; fi

clean-layout:
	rm -rf $(LAYOUT_DIR)
