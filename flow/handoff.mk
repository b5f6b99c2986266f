# Hand-off views and the production baseline, included by the Makefile

.PHONY: views views-check views-check-selftest baseline

VIEWS_DIR ?= build/views
BASELINE_DIR ?= build/baseline
HAND_OFF_CORNERS := $(shell sed -n 's/^set hand_off_corners *{\(.*\)}.*/\1/p' flow/route_settings.tcl)
HAND_OFF_MODES := func shift
VIEW_WORK := $(VIEWS_DIR)/work
ASYNC_INPUTS := $(shell sed -n 's/^set async_input_ports *{\(.*\)}.*/\1/p' flow/settings.tcl)

# Input transitions of the view check, in ps, and its tolerance
VIEW_CHECK_SLEWS := 0 30
VIEW_CHECK_TOLERANCE := 3

VIEW_FILES := $(VIEWS_DIR)/kedah_esh.gds $(VIEWS_DIR)/kedah_esh.lef \
  $(foreach corner,$(HAND_OFF_CORNERS),$(VIEWS_DIR)/kedah_esh_$(corner).lib) \
  $(VIEWS_DIR)/kedah_esh.v $(VIEWS_DIR)/kedah_esh_physical.v \
  $(VIEWS_DIR)/kedah_esh_slow.spef $(VIEWS_DIR)/kedah_esh_fast.spef \
  $(foreach mode,$(HAND_OFF_MODES),$(VIEWS_DIR)/kedah_esh_$(mode).sdc)

views: $(VIEW_FILES) $(VIEWS_DIR)/check.rst

views-check: $(VIEWS_DIR)/check.rst

$(VIEWS_DIR)/kedah_esh.gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/kedah_esh_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Parasitics
# Extracted as sign-off extracts them: the same rules, command and via
# resistances, in the same tool. The router's own extraction (final.spef) put
# the fast view's setup and hold arcs up to 8.5 ps off. The rules hold one
# model, so the slow and fast files are the same extraction.
$(VIEWS_DIR)/kedah_esh_slow.spef: $(LAYOUT_DIR)/final.def flow/view_parasitics.tcl flow/layer_rc.tsv $(TECH_FILES)
	@mkdir -p $(VIEW_WORK)
	VIEW_DEF=$(LAYOUT_DIR)/final.def VIEW_SPEF=$@ \
	  openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/view_parasitics.tcl > $(VIEW_WORK)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/parasitics.log; exit 1; }

$(VIEWS_DIR)/kedah_esh_fast.spef: $(VIEWS_DIR)/kedah_esh_slow.spef
	cp $< $@

# Liberty
# The views are written from the functional constraints without the port
# drivers, since a driving cell on the clock port would be counted into every
# arc and the chip gives its own drivers anyway.
$(VIEW_WORK)/view.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

view_inputs = $(LAYOUT_DIR)/final.odb $(VIEWS_DIR)/kedah_esh_slow.spef $(VIEW_WORK)/view.sdc $(TECH_FILES)
view_env = VIEW_CORNER=$(1) VIEW_ODB=$(LAYOUT_DIR)/final.odb VIEW_SPEF=$(VIEWS_DIR)/kedah_esh_slow.spef \
  VIEW_SDC=$(VIEW_WORK)/view.sdc

$(VIEWS_DIR)/kedah_esh_%.lib: $(view_inputs) flow/timing_view.tcl flow/view_liberty.py flow/settings.tcl
	$(call view_env,$*) VIEW_LIBERTY=$(VIEW_WORK)/kedah_esh_$*.raw.lib \
	  $(call pnr_stage,flow/timing_view.tcl,$(VIEW_WORK)/timing_view_$*.log) \
	  || { tail -20 $(VIEW_WORK)/timing_view_$*.log; exit 1; }
	python3 flow/view_liberty.py $(VIEW_WORK)/kedah_esh_$*.raw.lib $@ --sdc $(VIEW_WORK)/view.sdc \
	  --async-inputs $(ASYNC_INPUTS)

# Netlists and abstract
# The abstract blocks M1 to M8 and leaves M9 to the supply pins.
$(VIEWS_DIR)/kedah_esh.v $(VIEWS_DIR)/kedah_esh_physical.v $(VIEWS_DIR)/kedah_esh.lef &: \
    $(LAYOUT_DIR)/final.odb flow/views.tcl flow/view_abstract.py $(TECH_FILES)
	@mkdir -p $(VIEW_WORK)
	VIEW_ODB=$(LAYOUT_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_ABSTRACT=$(VIEW_WORK)/abstract.lef \
	  $(call pnr_stage,flow/views.tcl,$(VIEW_WORK)/views.log) || { tail -20 $(VIEW_WORK)/views.log; exit 1; }
	python3 flow/view_abstract.py $(VIEW_WORK)/abstract.lef $(VIEWS_DIR)/kedah_esh.lef --layers M1 M2 M3 M4 M5 M6 M7 M8

# View check
# Each corner's Liberty against the routed block's own timing of its ports at
# that corner, in a session of its own, and the abstract against the final
# DEF. The parasitics are compared with those of the last sign-off run when
# that run is newer than the layout. The table is kept only when the check
# passes; a failing one stays as check.rst.new.
$(VIEW_WORK)/port_timing_%.txt: $(view_inputs) flow/port_timing.tcl
	$(call view_env,$*) PORT_TIMING=$@ PORT_SLEWS="$(VIEW_CHECK_SLEWS)" \
	  $(call pnr_stage,flow/port_timing.tcl,$(VIEW_WORK)/port_timing_$*.log) \
	  || { tail -20 $(VIEW_WORK)/port_timing_$*.log; exit 1; }

$(VIEWS_DIR)/check.rst: $(VIEW_FILES) scripts/check_views.py \
    $(foreach corner,$(HAND_OFF_CORNERS),$(VIEW_WORK)/port_timing_$(corner).txt)
	python3 scripts/check_views.py --tolerance $(VIEW_CHECK_TOLERANCE) \
	  --liberty $(foreach corner,$(HAND_OFF_CORNERS),$(VIEWS_DIR)/kedah_esh_$(corner).lib) \
	  --port-timing $(foreach corner,$(HAND_OFF_CORNERS),$(VIEW_WORK)/port_timing_$(corner).txt) \
	  --lef $(VIEWS_DIR)/kedah_esh.lef --def $(LAYOUT_DIR)/final.def --obstruct M1 M2 M3 M4 M5 M6 M7 M8 \
	  --spef $(VIEWS_DIR)/kedah_esh_slow.spef \
	  $$(test $(SIGNOFF_SPEF) -nt $(LAYOUT_DIR)/final.def && echo --signoff-spef $(SIGNOFF_SPEF)) \
	  --table $@.new --details $(VIEW_WORK)/check_arcs.tsv
	mv $@.new $@

# The check must reject a small case of our own, with one arc 5 ps off, a
# missing arc and a pin on the wrong layer (exit 1), rather than fail to read
# it (exit 2).
views-check-selftest:
	@python3 scripts/check_views.py --liberty tests/cases/check_views/bad_fast.lib \
	  --port-timing tests/cases/check_views/port_timing_fast.txt \
	  --lef tests/cases/check_views/bad.lef --def tests/cases/check_views/block.def; \
	  test $$? -eq 1 || { echo "check_views: the bad views were not rejected"; exit 1; }

# Production baseline
# The technology setup, the stage margins and the correlation figures of the
# layout in LAYOUT_DIR, whose correlation outputs must exist and be newer than
# the layout.
baseline: $(TECH_FILES)
	python3 flow/baseline.py --tech-dir $(TECH_DIR) --layout-dir $(LAYOUT_DIR) --out $(BASELINE_DIR)
