# Layout stages from clock tree to GDS, included by the Makefile after its own
# stage rules, whose layout_stage it reuses

ifndef layout_stage
$(error flow/route.mk must be included after the Makefile's layout_stage)
endif

.PHONY: cts global-route detailed-route eco fill final gds layout-picture-routed check-clock-masters \
  check-clock-masters-selftest

ROUTE_COMMON := $(LAYOUT_COMMON) flow/route_settings.tcl flow/route_setup.tcl

cts_inputs := flow/cts.tcl flow/recovery.tcl $(ROUTE_COMMON) $(SDC) $(LAYOUT_DIR)/place_repair.odb
global_route_inputs := flow/global_route.tcl flow/recovery.tcl flow/macro_access.tcl flow/crowding_estimate.tcl flow/rc_crowding.tsv scripts/rc_crowding.py $(ROUTE_COMMON) $(SDC) $(LAYOUT_DIR)/cts.odb
detailed_route_inputs := flow/detailed_route.tcl $(ROUTE_COMMON) $(SDC) $(LAYOUT_DIR)/global_route.odb
eco_inputs := flow/eco.tcl $(ROUTE_COMMON) $(SDC) $(LAYOUT_DIR)/detailed_route.odb
fill_inputs := flow/fill.tcl $(ROUTE_COMMON) $(SDC) $(LAYOUT_DIR)/eco.odb
final_inputs := flow/final.tcl $(ROUTE_COMMON) $(SDC) $(LAYOUT_DIR)/fill.odb

ROUTE_STAGES := cts global_route detailed_route eco fill final
$(foreach stage,$(ROUTE_STAGES),$(eval $(call layout_stage,$(stage))))

cts: $(LAYOUT_DIR)/cts.odb
	@cat $(LAYOUT_DIR)/reports/cts.summary.rpt
global-route: $(LAYOUT_DIR)/global_route.odb
	@cat $(LAYOUT_DIR)/reports/global_route.summary.rpt
detailed-route: $(LAYOUT_DIR)/detailed_route.odb
	@cat $(LAYOUT_DIR)/reports/detailed_route.summary.rpt
eco: $(LAYOUT_DIR)/eco.odb
	@cat $(LAYOUT_DIR)/reports/eco.summary.rpt
fill: $(LAYOUT_DIR)/fill.odb
	@cat $(LAYOUT_DIR)/reports/fill.summary.rpt
final: $(LAYOUT_DIR)/final.odb
	@cat $(LAYOUT_DIR)/reports/final.summary.rpt

# Clock tree masters
# The clock tree stage lists the master of every clock tree cell and clock
# gate, and the final layout must still have each of them, with no cell added.
CLOCK_MASTERS := $(LAYOUT_DIR)/reports/cts.clock_masters.rpt

check-clock-masters: $(LAYOUT_DIR)/final.odb
	python3 scripts/check_clock_masters.py $(CLOCK_MASTERS) $(LAYOUT_DIR)/final.def

# The check must find a clock buffer of the final layout given another size
# (exit 1), and must fail without its listing.
check-clock-masters-selftest: $(LAYOUT_DIR)/final.odb
	@sed -E '0,/^( *- clkbuf_[^ ]+ )BUFx12_ASAP7_75t_L /s//\1BUFx8_ASAP7_75t_L /' $(LAYOUT_DIR)/final.def \
	  | python3 scripts/check_clock_masters.py $(CLOCK_MASTERS) /dev/stdin > $(LAYOUT_DIR)/bad_clock_masters.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/bad_clock_masters.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^CHANGED clkbuf_.* BUFx12_ASAP7_75t_L, now BUFx8_ASAP7_75t_L" $(LAYOUT_DIR)/bad_clock_masters.txt; then \
	    echo "changed clock buffer not found (exit $$status)"; exit 1; fi
	@if python3 scripts/check_clock_masters.py $(LAYOUT_DIR)/reports/no_such_listing.rpt $(LAYOUT_DIR)/final.def; then \
	  echo "missing listing not rejected"; exit 1; fi
	@echo "changed clock buffer and missing listing rejected"

# GDS
# The merge reads the final DEF with the same LEF files as the layout, in
# KLayout's Python module, and keeps its own content signature.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds_inputs := flow/merge_gds.py $(LAYOUT_DIR)/final.def $(TECH_FILES)

$(LAYOUT_DIR)/gds.signature: $(gds_inputs) FORCE
	@mkdir -p $(@D)
	@{ echo "$(KLAYOUT_PYTHON)"; sha256sum $(gds_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.signature
	@echo "layout stage gds"
	@start=$$(date +%s); \
	  $(KLAYOUT_PYTHON) flow/merge_gds.py --tech-dir $(TECH_DIR) --def $(LAYOUT_DIR)/final.def --out $@ \
	    > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(LAYOUT_DIR)/reports/gds.runtime
	@test $@ -nt $<

gds: $(LAYOUT_DIR)/final.gds

# Picture of the routed design
$(PICTURE_DIR)/layout.png: $(LAYOUT_DIR)/final.def flow/picture.tcl
	$(call draw_picture,$(LAYOUT_DIR)/final.def,$@,$(LAYOUT_DIR)/picture_routed.log)

layout-picture-routed: $(PICTURE_DIR)/layout.png
