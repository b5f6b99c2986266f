# Hand-off views and the production baseline, included by the Makefile

.PHONY: views views-check views-check-selftest views-port-paths views-port-paths-selftest baseline

VIEWS_DIR ?= $(BLOCK_BUILD)/views
BASELINE_DIR ?= $(BLOCK_BUILD)/baseline
HAND_OFF_CORNERS := $(shell sed -n 's/^set hand_off_corners *{\(.*\)}.*/\1/p' flow/route_settings.tcl)
HAND_OFF_MODES := func shift
SHIFT_VIEW_CORNERS := slow fast
VIEW_WORK := $(VIEWS_DIR)/work
ASYNC_INPUTS := $(shell sed -n 's/^set async_input_ports *{\(.*\)}.*/\1/p' flow/settings.tcl)

# Input transitions of the view check, in ps, and its tolerance
VIEW_CHECK_SLEWS := 0 30
VIEW_CHECK_TOLERANCE := 3

FUNC_LIBERTY := $(foreach corner,$(HAND_OFF_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)
SHIFT_LIBERTY := $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_shift_$(corner).lib)
HAND_OFF_SDC := $(foreach mode,$(HAND_OFF_MODES),$(VIEWS_DIR)/$(BLOCK)_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/$(BLOCK).gds $(VIEWS_DIR)/$(BLOCK).lef $(FUNC_LIBERTY) $(SHIFT_LIBERTY) \
  $(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK)_physical.v \
  $(VIEWS_DIR)/$(BLOCK)_slow.spef $(VIEWS_DIR)/$(BLOCK)_fast.spef $(HAND_OFF_SDC)

views: $(VIEW_FILES) $(VIEWS_DIR)/check.rst

views-check: $(VIEWS_DIR)/check.rst

$(VIEWS_DIR)/$(BLOCK).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Mode constraints
# The block's constraints take their port budgets from the sign-off helper,
# which the chip's timer does not have. The hand-off copies name the register
# clock pin that the helper picks instead, from the arrivals of the routed
# block at each corner, one session a mode and corner.
HAND_OFF_ARRIVALS := $(foreach mode,$(HAND_OFF_MODES),\
  $(foreach corner,$(HAND_OFF_CORNERS),$(VIEW_WORK)/arrivals_$(mode)_$(corner).tsv))

$(HAND_OFF_ARRIVALS): $(VIEW_WORK)/arrivals_%.tsv: $(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK)_slow.spef flow/handoff_arrivals.tcl flow/sta_session.tcl \
    $(foreach mode,$(HAND_OFF_MODES),constraints/$(mode).sdc) $(TECH_FILES)
	@mkdir -p $(@D)
	HANDOFF_NETLIST=$(VIEWS_DIR)/$(BLOCK).v HANDOFF_SPEF=$(VIEWS_DIR)/$(BLOCK)_slow.spef \
	  HANDOFF_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_ARRIVALS=$@ \
	  openroad -no_init -no_splash -threads 1 -exit flow/handoff_arrivals.tcl > $(VIEW_WORK)/arrivals_$*.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/arrivals_$*.log; exit 1; }

$(HAND_OFF_SDC): $(VIEWS_DIR)/$(BLOCK)_%.sdc: constraints/%.sdc flow/handoff_sdc.py $(LAYOUT_DIR)/final.def \
    $(foreach corner,$(HAND_OFF_CORNERS),$(VIEW_WORK)/arrivals_%_$(corner).tsv)
	python3 flow/handoff_sdc.py $< $@ --layout $(LAYOUT_DIR)/final.def --parasitics $(VIEWS_DIR)/$(BLOCK)_slow.spef \
	  --arrivals $(foreach corner,$(HAND_OFF_CORNERS),$(VIEW_WORK)/arrivals_$*_$(corner).tsv)

# Parasitics
# Extracted as sign-off extracts them: the same rules, command and via
# resistances, in the same tool. The router's own extraction (final.spef) put
# the fast view's setup and hold arcs up to 8.5 ps off. The rules hold one
# model, so the slow and fast files are the same extraction.
$(VIEWS_DIR)/$(BLOCK)_slow.spef: $(LAYOUT_DIR)/final.def flow/view_parasitics.tcl flow/layer_rc.tsv $(TECH_FILES)
	@mkdir -p $(VIEW_WORK)
	VIEW_DEF=$(LAYOUT_DIR)/final.def VIEW_SPEF=$@ \
	  openroad -no_init -no_splash -threads $(PNR_THREADS) -exit flow/view_parasitics.tcl > $(VIEW_WORK)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/parasitics.log; exit 1; }

$(VIEWS_DIR)/$(BLOCK)_fast.spef: $(VIEWS_DIR)/$(BLOCK)_slow.spef
	cp $< $@

# Liberty
# The views are written from each mode's constraints without the port
# drivers, since a driving cell on the clock port would be counted into every
# arc and the chip gives its own drivers anyway. The functional views keep
# their names without the mode; the shift views are $(BLOCK)_shift_CORNER.lib.
$(foreach mode,$(HAND_OFF_MODES),$(VIEW_WORK)/view_$(mode).sdc): $(VIEW_WORK)/view_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

# $(call view_inputs,MODE) and $(call view_env,CORNER,MODE)
view_inputs = $(LAYOUT_DIR)/final.odb $(VIEWS_DIR)/$(BLOCK)_slow.spef $(VIEW_WORK)/view_$(1).sdc $(TECH_FILES)
view_env = VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_ODB=$(LAYOUT_DIR)/final.odb VIEW_SPEF=$(VIEWS_DIR)/$(BLOCK)_slow.spef \
  VIEW_SDC=$(VIEW_WORK)/view_$(2).sdc

$(FUNC_LIBERTY): $(VIEWS_DIR)/$(BLOCK)_%.lib: $(call view_inputs,func) flow/timing_view.tcl flow/view_liberty.py flow/settings.tcl
	$(call view_env,$*,func) VIEW_LIBERTY=$(VIEW_WORK)/$(BLOCK)_$*.raw.lib \
	  $(call pnr_stage,flow/timing_view.tcl,$(VIEW_WORK)/timing_view_$*.log) \
	  || { tail -20 $(VIEW_WORK)/timing_view_$*.log; exit 1; }
	python3 flow/view_liberty.py $(VIEW_WORK)/$(BLOCK)_$*.raw.lib $@ --sdc $(VIEW_WORK)/view_func.sdc \
	  --async-inputs $(ASYNC_INPUTS)

$(SHIFT_LIBERTY): $(VIEWS_DIR)/$(BLOCK)_shift_%.lib: $(call view_inputs,shift) flow/timing_view.tcl flow/view_liberty.py flow/settings.tcl
	$(call view_env,$*,shift) VIEW_LIBERTY=$(VIEW_WORK)/$(BLOCK)_shift_$*.raw.lib \
	  $(call pnr_stage,flow/timing_view.tcl,$(VIEW_WORK)/timing_view_shift_$*.log) \
	  || { tail -20 $(VIEW_WORK)/timing_view_shift_$*.log; exit 1; }
	python3 flow/view_liberty.py $(VIEW_WORK)/$(BLOCK)_shift_$*.raw.lib $@ --sdc $(VIEW_WORK)/view_shift.sdc \
	  --async-inputs $(ASYNC_INPUTS)

# Netlists and abstract
# The abstract blocks M1 to M8 and leaves M9 to the supply pins.
$(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK)_physical.v $(VIEWS_DIR)/$(BLOCK).lef &: \
    $(LAYOUT_DIR)/final.odb flow/views.tcl flow/view_abstract.py $(TECH_FILES)
	@mkdir -p $(VIEW_WORK)
	VIEW_ODB=$(LAYOUT_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) VIEW_ABSTRACT=$(VIEW_WORK)/abstract.lef \
	  $(call pnr_stage,flow/views.tcl,$(VIEW_WORK)/views.log) || { tail -20 $(VIEW_WORK)/views.log; exit 1; }
	python3 flow/view_abstract.py $(VIEW_WORK)/abstract.lef $(VIEWS_DIR)/$(BLOCK).lef --cell $(BLOCK) \
	  --layers M1 M2 M3 M4 M5 M6 M7 M8

# View check
# Each view's Liberty against the routed block's own timing of its ports in
# the same mode and at the same corner, in a session of its own, and the
# abstract against the final DEF. Both hand-off constraints are read in a
# timer session of their own with the views' netlist and parasitics and the
# slow cell libraries, where any warning or error fails them. The parasitics
# are compared with those of the last sign-off run when that run is newer
# than the layout. The table is kept only when the check passes; a failing one
# stays as check.rst.new.
FUNC_TIMING := $(foreach corner,$(HAND_OFF_CORNERS),$(VIEW_WORK)/port_timing_$(corner).txt)
SHIFT_TIMING := $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEW_WORK)/port_timing_shift_$(corner).txt)

$(FUNC_TIMING): $(VIEW_WORK)/port_timing_%.txt: $(call view_inputs,func) flow/port_timing.tcl
	$(call view_env,$*,func) PORT_TIMING=$@ PORT_SLEWS="$(VIEW_CHECK_SLEWS)" \
	  $(call pnr_stage,flow/port_timing.tcl,$(VIEW_WORK)/port_timing_$*.log) \
	  || { tail -20 $(VIEW_WORK)/port_timing_$*.log; exit 1; }

$(SHIFT_TIMING): $(VIEW_WORK)/port_timing_shift_%.txt: $(call view_inputs,shift) flow/port_timing.tcl
	$(call view_env,$*,shift) PORT_TIMING=$@ PORT_SLEWS="$(VIEW_CHECK_SLEWS)" \
	  $(call pnr_stage,flow/port_timing.tcl,$(VIEW_WORK)/port_timing_shift_$*.log) \
	  || { tail -20 $(VIEW_WORK)/port_timing_shift_$*.log; exit 1; }

$(VIEWS_DIR)/check.rst: $(VIEW_FILES) scripts/check_views.py $(FUNC_TIMING) $(SHIFT_TIMING)
	python3 scripts/check_views.py --cell $(BLOCK) --tolerance $(VIEW_CHECK_TOLERANCE) \
	  --liberty $(FUNC_LIBERTY) $(SHIFT_LIBERTY) --port-timing $(FUNC_TIMING) $(SHIFT_TIMING) \
	  --lef $(VIEWS_DIR)/$(BLOCK).lef --def $(LAYOUT_DIR)/final.def --obstruct M1 M2 M3 M4 M5 M6 M7 M8 \
	  --spef $(VIEWS_DIR)/$(BLOCK)_slow.spef \
	  $$(test $(SIGNOFF_SPEF) -nt $(LAYOUT_DIR)/final.def && echo --signoff-spef $(SIGNOFF_SPEF)) \
	  --sdc $(HAND_OFF_SDC) \
	  --sdc-netlist $(VIEWS_DIR)/$(BLOCK).v --sdc-spef $(VIEWS_DIR)/$(BLOCK)_slow.spef \
	  --sdc-liberty $(shell sed -n 's/^SLOW_LIBS := //p' $(TECH_DIR)/files.mk) --sdc-work $(VIEW_WORK) \
	  --table $@.new --details $(VIEW_WORK)/check_arcs.tsv
	mv $@.new $@

# The check must reject small cases of our own (exit 1) rather than fail to
# read them (exit 2): views with one arc 5 ps off, a missing arc and a pin on
# the wrong layer, constraints that still source the sign-off helper, and
# constraints with a command that matches nothing. The same constraints with
# neither fault must pass, so that the timer session itself is seen to work.
# A timing dump whose early output path carries common-path credit must be
# refused as unreadable (exit 2), since that path was picked by slack.
VIEW_SELFTEST := tests/cases/check_views
VIEW_SELFTEST_SDC = python3 scripts/check_views.py --sdc $(VIEW_SELFTEST)/$(1).sdc --sdc-netlist $(VIEW_SELFTEST)/block.v \
  --sdc-liberty $(VIEW_SELFTEST)/cells.lib --sdc-spef $(VIEW_SELFTEST)/block.spef --sdc-work $(VIEWS_DIR)/selftest_$(1)

views-check-selftest:
	@python3 scripts/check_views.py --liberty $(VIEW_SELFTEST)/bad_fast.lib \
	  --port-timing $(VIEW_SELFTEST)/port_timing_fast.txt \
	  --lef $(VIEW_SELFTEST)/bad.lef --def $(VIEW_SELFTEST)/block.def; \
	  test $$? -eq 1 || { echo "check_views: the bad views were not rejected"; exit 1; }
	@said=$$(python3 scripts/check_views.py --liberty $(VIEW_SELFTEST)/bad_fast.lib \
	  --port-timing $(VIEW_SELFTEST)/port_timing_credit.txt 2>&1); status=$$?; echo "$$said"; \
	  if [ $$status -eq 2 ] && echo "$$said" | grep -q "common-path credit"; then \
	    echo "timing dump with common-path credit refused"; \
	  else echo "check_views: the timing dump with common-path credit was not refused (exit $$status)"; exit 1; fi
	@for case in sources_helper unmatched_port; do \
	  $(call VIEW_SELFTEST_SDC,$$case); \
	  test $$? -eq 1 || { echo "check_views: the constraints $$case.sdc were not rejected"; exit 1; }; \
	done
	@$(call VIEW_SELFTEST_SDC,good) || { echo "check_views: the good constraints were not read cleanly"; exit 1; }

# Port paths of the hand-off constraints
# The hand-off files name one reference pin for all corners, where the block's
# constraints let the helper pick one in each session. Both are timed on the
# views in VIEWS_DIR as they are, in a session of their own for each mode and
# corner, and the worst setup and hold slack through each port compared. The
# views are not remade here, so make views first. Up to four sessions can run
# side by side (-j4), one thread each. The table is kept only when the
# comparison passes; a failing one stays as port_paths.rst.new.
PORT_PATH_CORNERS := slow fast
PORT_PATH_DIR := $(VIEW_WORK)/port_paths
PORT_PATH_DUMPS := $(foreach mode,$(HAND_OFF_MODES),$(foreach corner,$(PORT_PATH_CORNERS),\
  $(PORT_PATH_DIR)/$(mode)_$(corner)_block.txt $(PORT_PATH_DIR)/$(mode)_$(corner)_handoff.txt))

# $(call port_path_session,MODE,CORNER,KIND,SDC,DUMP) with KIND block or handoff
port_path_session = PORT_PATHS_NETLIST=$(VIEWS_DIR)/$(BLOCK).v PORT_PATHS_SPEF=$(VIEWS_DIR)/$(BLOCK)_$(2).spef \
  PORT_PATHS_MODE=$(1) PORT_PATHS_CORNER=$(2) PORT_PATHS_CONSTRAINTS=$(3) PORT_PATHS_SDC=$(4) PORT_PATHS_OUT=$(5).new \
  openroad -no_init -no_splash -threads 1 -exit flow/port_paths.tcl > $(5:.txt=.log) 2>&1

define port_path_rule
$(PORT_PATH_DIR)/$(1)_$(2)_$(3).txt: flow/port_paths.tcl flow/sta_session.tcl $(TECH_FILES) FORCE
	@mkdir -p $$(@D)
	$$(call port_path_session,$(1),$(2),$(3),$(4),$$@) || { tail -20 $$(@:.txt=.log); exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HAND_OFF_MODES),$(foreach corner,$(PORT_PATH_CORNERS),\
  $(eval $(call port_path_rule,$(mode),$(corner),block,constraints/$(mode).sdc))\
  $(eval $(call port_path_rule,$(mode),$(corner),handoff,$(VIEWS_DIR)/$(BLOCK)_$(mode).sdc))))

views-port-paths: $(PORT_PATH_DUMPS) scripts/compare_port_paths.py
	python3 scripts/compare_port_paths.py --cell $(BLOCK) $(PORT_PATH_DUMPS) \
	  --table $(VIEWS_DIR)/port_paths.rst.new --details $(PORT_PATH_DIR)/ports.tsv
	mv $(VIEWS_DIR)/port_paths.rst.new $(VIEWS_DIR)/port_paths.rst

# The comparison must reject a hand-off copy without the setup budget of
# gnt_ready, for that port (exit 1), and a dump cut short as unreadable
# (exit 2), against the block's own session in the functional mode at the
# slow corner.
PORT_PATH_SELFTEST := $(PORT_PATH_DIR)/selftest
PORT_PATH_SELFTEST_LINE := -max 430 \[get_ports {gnt_ready}\]

views-port-paths-selftest: $(PORT_PATH_DIR)/func_slow_block.txt
	@mkdir -p $(PORT_PATH_SELFTEST)
	@test "$$(grep -c -- "$(PORT_PATH_SELFTEST_LINE)" $(VIEWS_DIR)/$(BLOCK)_func.sdc)" = 1 \
	  || { echo "views-port-paths-selftest: no single setup budget of gnt_ready in $(VIEWS_DIR)/$(BLOCK)_func.sdc"; exit 1; }
	@grep -v -- "$(PORT_PATH_SELFTEST_LINE)" $(VIEWS_DIR)/$(BLOCK)_func.sdc > $(PORT_PATH_SELFTEST)/no_gnt_ready_setup.sdc
	$(call port_path_session,func,slow,handoff,$(PORT_PATH_SELFTEST)/no_gnt_ready_setup.sdc,$(PORT_PATH_SELFTEST)/func_slow_handoff.txt) \
	  || { tail -20 $(PORT_PATH_SELFTEST)/func_slow_handoff.log; exit 1; }
	@mv $(PORT_PATH_SELFTEST)/func_slow_handoff.txt.new $(PORT_PATH_SELFTEST)/func_slow_handoff.txt
	@python3 scripts/compare_port_paths.py $(PORT_PATH_DIR)/func_slow_block.txt $(PORT_PATH_SELFTEST)/func_slow_handoff.txt \
	  > $(PORT_PATH_SELFTEST)/no_gnt_ready_setup.txt 2>&1; status=$$?; grep "^\* func" $(PORT_PATH_SELFTEST)/no_gnt_ready_setup.txt; \
	  if [ $$status -eq 1 ] && grep -q "gnt_ready has a setup path with the block's constraints and none with the hand-off file" \
	      $(PORT_PATH_SELFTEST)/no_gnt_ready_setup.txt; then \
	    echo "missing setup budget of gnt_ready rejected"; \
	  else echo "missing setup budget of gnt_ready not rejected (exit $$status)"; exit 1; fi
	@head -c -40 $(PORT_PATH_SELFTEST)/func_slow_handoff.txt > $(PORT_PATH_SELFTEST)/cut_short.txt
	@python3 scripts/compare_port_paths.py $(PORT_PATH_DIR)/func_slow_block.txt $(PORT_PATH_SELFTEST)/cut_short.txt \
	  > $(PORT_PATH_SELFTEST)/cut_short.log 2>&1; status=$$?; cat $(PORT_PATH_SELFTEST)/cut_short.log; \
	  if [ $$status -eq 2 ] && grep -q "cannot read the dumps: $(PORT_PATH_SELFTEST)/cut_short.txt" $(PORT_PATH_SELFTEST)/cut_short.log; then \
	    echo "dump cut short rejected"; \
	  else echo "dump cut short not rejected (exit $$status)"; exit 1; fi

# Production baseline
# The technology setup, the stage margins and the correlation figures of the
# layout in LAYOUT_DIR, whose correlation outputs must exist and be newer than
# the layout.
baseline: $(TECH_FILES)
	python3 flow/baseline.py --block $(BLOCK) --tech-dir $(TECH_DIR) --layout-dir $(LAYOUT_DIR) --out $(BASELINE_DIR)
