# Measurements of the routed block for the integration notes, included by the
# Makefile

.PHONY: clock-latency clock-latency-selftest supply-drop supply-drop-selftest

INTEGRATION_DIR ?= $(BLOCK_BUILD)/integration

# Clock insertion delay and skew
# One session for each corner, on the final DEF and its extracted parasitics.
# A session fails when a clock or its sinks are missing. Shift mode is left
# out, since its clocks run through the same trees.
LATENCY_SPEF ?= $(LAYOUT_DIR)/final.spef
LATENCY_RUNS := func_slow func_fast
LATENCY_TABLES := $(foreach run,$(LATENCY_RUNS),$(INTEGRATION_DIR)/clock_$(run).tsv)

$(INTEGRATION_DIR)/clock_%.tsv: $(LAYOUT_DIR)/final.def $(LATENCY_SPEF) flow/clock_latency.tcl flow/sta_session.tcl $(TECH_FILES)
	@mkdir -p $(@D)
	SDC=constraints/$(word 1,$(subst _, ,$*)).sdc LATENCY_CORNER=$(word 2,$(subst _, ,$*)) \
	  LATENCY_DEF=$(LAYOUT_DIR)/final.def LATENCY_SPEF=$(LATENCY_SPEF) LATENCY_OUT=$@.new \
	  openroad -no_init -no_splash -threads 1 -exit flow/clock_latency.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -5 $(@:.tsv=.log); exit 1; }
	mv $@.new $@

clock-latency: $(LATENCY_TABLES)
	@for table in $^; do echo "$$(basename $$table .tsv)"; column -t $$table; done

# A small layout whose ring clock reaches no register must be rejected for
# that reason, not by a failed run.
clock-latency-selftest: flow/clock_latency.tcl flow/sta_session.tcl $(TECH_FILES)
	@mkdir -p $(INTEGRATION_DIR)
	@SDC=tests/cases/clock_latency/idle_ring_clock.sdc LATENCY_CORNER=slow \
	  LATENCY_DEF=tests/cases/clock_latency/idle_ring_clock.def LATENCY_SPEF=tests/cases/clock_latency/idle_ring_clock.spef \
	  LATENCY_OUT=$(INTEGRATION_DIR)/idle_ring_clock.tsv \
	  openroad -no_init -no_splash -threads 1 -exit flow/clock_latency.tcl > $(INTEGRATION_DIR)/idle_ring_clock.log 2>&1; \
	  status=$$?; grep "^Error" $(INTEGRATION_DIR)/idle_ring_clock.log; \
	  if [ $$status -ne 0 ] && grep -q "no register clock pin on ring_clk" $(INTEGRATION_DIR)/idle_ring_clock.log; then \
	    echo "idle ring clock rejected"; \
	  else echo "idle ring clock not rejected (exit $$status)"; exit 1; fi

# Static drop with the bumps fed at single points
# The instance power must be newer than the layout, so that it belongs to it.
# Sign-off feeds each bump as a 16 um pad on every M9 strap under it. The
# router's analysis runs here twice on the final layout with sign-off's power
# per instance: with the pad feed, to compare with sign-off's own figure, and
# with one point per bump on the strap nearest its centre.
DROP_POWER ?= $(SIGNOFF_DIR)/$(BLOCK)/power/instances.tsv
DROP_LIMITS := signoff/$(BLOCK).limits.toml
DROP_FEEDS := pad single

$(INTEGRATION_DIR)/drop_single.toml: $(LAYOUT_DIR)/final.def scripts/bump_sources.py $(BLOCK_SETTINGS)
	@mkdir -p $(@D)
	python3 scripts/bump_sources.py --single $(BUMP_ROWS) $< $@

$(INTEGRATION_DIR)/drop_pad.toml: $(SIGNOFF_POWER)
	@mkdir -p $(@D)
	cp $< $@

$(INTEGRATION_DIR)/drop_%/drop.tsv: $(INTEGRATION_DIR)/drop_%.toml $(LAYOUT_DIR)/final.def flow/supply_drop.tcl $(DROP_LIMITS) $(TECH_FILES)
	@test -f $(DROP_POWER) || { echo "supply-drop: no instance power $(DROP_POWER)"; exit 1; }
	@test $(DROP_POWER) -nt $(LAYOUT_DIR)/final.def \
	  || { echo "supply-drop: $(DROP_POWER) is older than $(LAYOUT_DIR)/final.def"; exit 1; }
	@mkdir -p $(@D)
	DROP_DEF=$(LAYOUT_DIR)/final.def DROP_POWER=$(DROP_POWER) DROP_LIMITS=$(DROP_LIMITS) DROP_SOURCES=$< \
	  DROP_DIR=$(@D) openroad -no_init -no_splash -threads 2 -exit flow/supply_drop.tcl > $(@D)/drop.log 2>&1 \
	  || { rm -f $@; tail -5 $(@D)/drop.log; exit 1; }

supply-drop: $(foreach feed,$(DROP_FEEDS),$(INTEGRATION_DIR)/drop_$(feed)/drop.tsv)
	@for feed in $(DROP_FEEDS); do echo "$$feed feed"; column -t $(INTEGRATION_DIR)/drop_$$feed/drop.tsv; done

# A run without the instance power must stop on that input, and the single
# feed must refuse a grid without M9 straps.
supply-drop-selftest: flow/supply_drop.tcl scripts/bump_sources.py
	@mkdir -p $(INTEGRATION_DIR)
	@DROP_DEF=tests/cases/grid_without_mesh.def DROP_POWER=tests/cases/no_such_power.tsv DROP_LIMITS=$(DROP_LIMITS) \
	  DROP_SOURCES=$(SIGNOFF_POWER) DROP_DIR=$(INTEGRATION_DIR)/drop_no_power \
	  openroad -no_init -no_splash -threads 1 -exit flow/supply_drop.tcl > $(INTEGRATION_DIR)/drop_no_power.log 2>&1; \
	  status=$$?; grep "^Error" $(INTEGRATION_DIR)/drop_no_power.log; \
	  if [ $$status -ne 0 ] && grep -q "no input file for DROP_POWER" $(INTEGRATION_DIR)/drop_no_power.log; then \
	    echo "missing instance power rejected"; \
	  else echo "missing instance power not rejected (exit $$status)"; exit 1; fi
	@python3 scripts/bump_sources.py --single tests/cases/grid_without_mesh.def /dev/null \
	  > $(INTEGRATION_DIR)/single_without_mesh.txt 2>&1; cat $(INTEGRATION_DIR)/single_without_mesh.txt; \
	  if grep -q "no upright M9 stripe" $(INTEGRATION_DIR)/single_without_mesh.txt; then echo "grid without straps rejected"; \
	  else echo "grid without straps not rejected for its missing straps"; exit 1; fi
