# Global-route estimate against extraction (exit criterion E2), included by the
# Makefile

.PHONY: rc-correlation rc-decompose rc-crowding-fit endpoint-movement endpoint-movement-selftest

# Global-route capacitance against extraction of the routed layout, for nets
# over 20 um
rc-correlation: $(LAYOUT_DIR)/final.def
	mkdir -p $(LAYOUT_DIR)/rc
	RC_DEF=$(LAYOUT_DIR)/final.def RC_SPEF=$(LAYOUT_DIR)/rc/extracted.spef \
	  openroad -no_init -no_splash -exit flow/rc_extract.tcl > $(LAYOUT_DIR)/rc/extract.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/rc/extract.log; exit 1; }
	RC_LAYER_DIR=$(LAYOUT_DIR)/rc $(call pnr_stage,flow/rc_layer_lengths.tcl,$(LAYOUT_DIR)/rc/layer_lengths.log) \
	  || { tail -20 $(LAYOUT_DIR)/rc/layer_lengths.log; exit 1; }
	python3 scripts/rc_correlate.py --estimate $(LAYOUT_DIR)/reports/global_route.spef \
	  --extracted $(LAYOUT_DIR)/rc/extracted.spef --def $(LAYOUT_DIR)/final.def \
	  --layer-lengths $(LAYOUT_DIR)/rc --fit $(LAYOUT_DIR)/rc/fit.tsv

# Parts of the error of each net over 20 um: crowding model, the router's
# scaling of C by gcell use, length, layers, vias and neighbours, on the layer
# lengths that rc-correlation wrote
rc-decompose: $(LAYOUT_DIR)/rc/extracted.spef
	python3 scripts/rc_decompose.py --estimate $(LAYOUT_DIR)/reports/global_route.spef \
	  $(if $(wildcard $(LAYOUT_DIR)/reports/global_route.stock.spef),--stock $(LAYOUT_DIR)/reports/global_route.stock.spef) \
	  $(if $(wildcard $(LAYOUT_DIR)/reports/global_route.guides.tsv),--guides $(LAYOUT_DIR)/reports/global_route.guides.tsv) \
	  --extracted $(LAYOUT_DIR)/rc/extracted.spef --def $(LAYOUT_DIR)/final.def --layer-lengths $(LAYOUT_DIR)/rc

# Ground and crowding C per layer and the clock factor, fitted to the
# extraction of rc-correlation on the router's estimate of the saved
# global-route checkpoint. The fit goes to rc/crowding_fit.tsv and is taken
# into flow/rc_crowding.tsv by hand.
rc-crowding-fit: $(LAYOUT_DIR)/rc/extracted.spef
	RC_CROWDING_DIR=$(LAYOUT_DIR)/rc $(call pnr_stage,flow/rc_crowding.tcl,$(LAYOUT_DIR)/rc/crowding.log) \
	  || { tail -20 $(LAYOUT_DIR)/rc/crowding.log; exit 1; }
	python3 scripts/rc_crowding.py fit --estimate $(LAYOUT_DIR)/rc/global_route.stock.spef \
	  --extracted $(LAYOUT_DIR)/rc/extracted.spef --def $(LAYOUT_DIR)/final.def \
	  --grid $(LAYOUT_DIR)/rc/global_route.grid.tsv --guides $(LAYOUT_DIR)/rc/global_route.guides.tsv \
	  --out $(LAYOUT_DIR)/rc/crowding_fit.tsv

# Setup slack of the worst 1,000 global-route endpoints against the same
# endpoints with the parasitics of the last sign-off run, at the slow corner.
# Both sides are timed in sessions of the same timer: the saved global-route
# checkpoint with its own estimate, and the routed layout with sign-off's
# SPEF. The layout tool's timer counts an output budget from the reference
# register's early clock arrival with a reconvergence credit, and sign-off's
# from its late arrival, which put every output 38 ps apart on a trial layout
# whatever the wires; the stage's own list is compared too and printed, so
# that difference stays in view. The SPEF must be newer than the layout, so
# that it belongs to it.
SIGNOFF_SPEF ?= $(SIGNOFF_DIR)/$(BLOCK)/parasitics/SS.spef

endpoint-movement: $(LAYOUT_DIR)/final.def flow/endpoint_slack.tcl flow/sta_session.tcl
	@test -f $(SIGNOFF_SPEF) || { echo "endpoint-movement: no sign-off SPEF $(SIGNOFF_SPEF)"; exit 1; }
	@test $(SIGNOFF_SPEF) -nt $(LAYOUT_DIR)/final.def \
	  || { echo "endpoint-movement: $(SIGNOFF_SPEF) is older than $(LAYOUT_DIR)/final.def"; exit 1; }
	mkdir -p $(LAYOUT_DIR)/endpoints
	SLACK_DEF=$(LAYOUT_DIR)/global_route.def SLACK_SPEF=$(LAYOUT_DIR)/reports/global_route.spef \
	  SLACK_OUT=$(LAYOUT_DIR)/endpoints/global_route.tsv \
	  openroad -no_init -no_splash -exit flow/endpoint_slack.tcl > $(LAYOUT_DIR)/endpoints/global_route.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/endpoints/global_route.log; exit 1; }
	SLACK_DEF=$(LAYOUT_DIR)/final.def SLACK_SPEF=$(SIGNOFF_SPEF) SLACK_OUT=$(LAYOUT_DIR)/endpoints/signoff.tsv \
	  openroad -no_init -no_splash -exit flow/endpoint_slack.tcl > $(LAYOUT_DIR)/endpoints/slack.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/endpoints/slack.log; exit 1; }
	@echo "stage's own timing of the checkpoint:"
	@python3 scripts/endpoint_movement.py --global-route $(LAYOUT_DIR)/reports/global_route.endpoints.tsv \
	  --signoff $(LAYOUT_DIR)/endpoints/signoff.tsv --worst 5; test $$? -ne 2
	@echo "checkpoint timed as sign-off times:"
	python3 scripts/endpoint_movement.py --global-route $(LAYOUT_DIR)/endpoints/global_route.tsv \
	  --signoff $(LAYOUT_DIR)/endpoints/signoff.tsv

# The check must reject a small case of our own with one endpoint that moved
# 25.5 ps and one that is missing (exit 1), rather than fail to read it (exit 2).
endpoint-movement-selftest:
	@python3 scripts/endpoint_movement.py --count 4 --global-route tests/cases/endpoint_movement/global_route.tsv \
	  --signoff tests/cases/endpoint_movement/signoff.tsv; \
	  test $$? -eq 1 || { echo "endpoint_movement: the moved and missing endpoints were not rejected"; exit 1; }
