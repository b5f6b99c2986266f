# Tool commands and the rules that run them, included by the Makefile
#
# TECH_DIR        technology setup folder (build/tech); rule `tech`
# BLOCK           block to build, kedah_esh or kedah_esh_b1, also its top module
# BLOCK_BUILD     the block's build folder (build, build/kedah_esh_b1)
# SYNTH           synthesis command; SYNTH_THREADS its threads
# BANKS           heap banks of the kedah_esh top (2 planned, 1 accepted)
# SYNTH_SLVT      1 lets synthesis use SLVT cells (0: left to timing repair)
# SYNTH_DIR       synthesis output folder ($(BLOCK_BUILD)/synth, .../synth_banks1 for BANKS=1)
# SYNTH_NETLIST   synthesized netlist $(SYNTH_DIR)/$(BLOCK).v; rule `synth`
# RTL_DIR         RTL folder, rtl or the patched copy of a metal ECO
# RTL_FILES       RTL for synthesis and simulation, package first, macro models left out
# SIM             simulator command; rules `sim` (top testbench) and `sim-gates` (SIM_NETLIST)
# BENCH_TOP       top testbench module; BENCH_FILES its files; SIM_SEED, SIM_ARGS for a run
# BENCH_DEFINES   testbench defines, ESH_BANKS=1 for kedah_esh_b1
# EQUIVALENCE     equivalence checker; rule `equivalence` proves EQ_NETLIST against the RTL in EQ_DIR
# PNR             layout tool; PNR_THREADS its threads
# pnr_stage       $(call pnr_stage,SCRIPT,LOG) runs one stage script in the layout tool

TECH_DIR ?= build/tech
TECH_FILES := $(TECH_DIR)/files.tcl $(TECH_DIR)/files.mk $(TECH_DIR)/cells.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/layers.tcl

BLOCK ?= kedah_esh
BLOCK_BUILD ?= $(if $(filter kedah_esh,$(BLOCK)),build,build/$(BLOCK))

SYNTH ?= gatesyn
SYNTH_THREADS ?= 4
BANKS ?= 2
SYNTH_SLVT ?= 0
SYNTH_DIR ?= $(if $(filter 2,$(BANKS)),$(BLOCK_BUILD)/synth,$(BLOCK_BUILD)/synth_banks$(BANKS))
SYNTH_NETLIST := $(SYNTH_DIR)/$(BLOCK).v
RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/esh_pkg.sv $(filter-out $(RTL_DIR)/esh_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

SIM ?= poppy
BENCH_TOP ?= esh_tb
BENCH_FILES ?= tb/esh_model.sv tb/esh_dut.sv tb/esh_tb.sv
SIM_SEED ?= 1
SIM_ARGS ?=
BENCH_DEFINES ?= $(if $(filter kedah_esh_b1,$(BLOCK)),-D ESH_BANKS=1)
SIM_NETLIST ?= $(SYNTH_NETLIST)
SIM_MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
SIM_CLOCK_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TIE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

EQUIVALENCE ?= eqcheck
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(BLOCK_BUILD)/equivalence
EQ_THREADS ?= 4

PNR ?= laypnr
PNR_THREADS ?= 4
pnr_stage = $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

.PHONY: tech synth synth-options sim sim-gates equivalence

# Technology setup
tech: $(TECH_FILES)

$(TECH_FILES) &: flow/tech_setup.py flow/layer_rc.tsv
	python3 flow/tech_setup.py $(TECH_DIR)

# Synthesis
synth: $(SYNTH_NETLIST)

# The options file changes only when BANKS or SYNTH_SLVT do, which then
# rebuilds the netlist.
$(SYNTH_DIR)/options: synth-options
	@mkdir -p $(@D)
	@echo "BLOCK=$(BLOCK) BANKS=$(BANKS) SYNTH_SLVT=$(SYNTH_SLVT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl $(TECH_FILES) $(SYNTH_DIR)/options
	mkdir -p $(SYNTH_DIR)
	TECH_DIR=$(TECH_DIR) RTL_DIR=$(RTL_DIR) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(BLOCK) $(BANKS) $(SYNTH_THREADS) $(SYNTH_SLVT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|^cells|^area" $(SYNTH_DIR)/synth.log
	python3 scripts/check_vt.py $@

# Simulation
sim:
	$(SIM) sim $(BENCH_DEFINES) $(RTL_FILES) $(SIM_MACRO_MODELS) -v $(SIM_CLOCK_GATE_MODEL) -v $(SIM_TIE_MODEL) $(BENCH_FILES) \
	  --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

build/sim/cell_models.v: $(TECH_FILES)
	mkdir -p build/sim
	$(SYNTH) models $(foreach lib,$(filter-out %/fake%,$(shell sed -n 's/^SLOW_LIBS := //p' $(TECH_DIR)/files.mk)),--lib $(lib)) -o $@

sim-gates: build/sim/cell_models.v
	$(SIM) sim -nospecify $(BENCH_DEFINES) $(SIM_NETLIST) -v build/sim/cell_models.v -v $(SIM_CLOCK_GATE_MODEL) \
	  $(SIM_MACRO_MODELS) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# Equivalence of a netlist with the RTL. The checker refuses inputs in its own
# folder and paths through links, so it runs in the resolved folder with its
# inputs one level down. The scan outputs come off both designs, and scan_en
# is held at 0 in the job.
EQ_REAL = $(abspath $(shell mkdir -p $(EQ_DIR) && realpath $(EQ_DIR)))

equivalence: $(EQ_NETLIST) $(TECH_FILES)
	rm -rf $(EQ_REAL)/in $(EQ_REAL)/report.json
	mkdir -p $(EQ_REAL)/in
	$(SYNTH) ref --top $(BLOCK) $(if $(filter kedah_esh,$(BLOCK)),-G BANKS=$(BANKS)) --remove-port scan_out \
	  $(foreach lib,$(shell sed -n 's/^SLOW_LIBS := //p' $(TECH_DIR)/files.mk),--lib $(realpath $(lib))) \
	  -o $(EQ_REAL)/in/ref.v --findings $(EQ_REAL)/in/findings.txt $(RTL_FILES) > $(EQ_REAL)/ref.log 2>&1 \
	  || { tail -20 $(EQ_REAL)/ref.log; exit 1; }
	python3 tools/drop_output.py $(EQ_NETLIST) $(EQ_REAL)/in/net.v scan_out
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_REAL)/in/stages; fi
	python3 tools/eqcheck_job.py $(EQ_REAL) $(BLOCK) $(EQ_THREADS) \
	  $(foreach lib,$(shell sed -n 's/^SLOW_LIBS := //p' $(TECH_DIR)/files.mk),$(realpath $(lib)))
	cd $(EQ_REAL) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; exit $$status
