SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(wildcard rtl/models/*.sv)
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BUILD := build

.PHONY: check lock lint bench mutants fifo-bench clock-mux-sim model

# the CI gate: sign-off of the sources, the ring FIFO bench, the flow through placement and its checks
check: lock lint bench mutants fifo-bench clock-mux-sim check-floorplan early

lock:
	signoff validate signoff/stonecrop_fts.limits.toml
	signoff validate signoff/stonecrop_fts.toml

lint:
	@test -n "$(RTL)" || { echo "lint: no RTL found"; exit 1; }
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SPECIFYIGN -Wno-fatal --timing \
	  --top-module stonecrop_fts $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL) $(MODELS)

# the lock comparison, the testbench and the reference model, judged by signoff
bench:
	signoff run signoff/stonecrop_fts.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/stonecrop_fts.toml --only mutants --out $(BUILD)/signoff/mutants

fifo-bench:
	mkdir -p $(BUILD)/bench/fifo
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module fts_async_fifo_tb \
	  -Mdir $(BUILD)/bench/fifo tb/fts_async_fifo_tb.sv rtl/fts_async_fifo.sv rtl/fts_sync_bit.sv
	$(BUILD)/bench/fifo/Vfts_async_fifo_tb > $(BUILD)/bench/fifo/run.log
	# verilator's own report lines start with a dash and follow the bench's last line
	grep -v '^- ' $(BUILD)/bench/fifo/run.log | tail -1 | grep -qx "BENCH PASS"

# the core clock mux alone, with the kit's clock gate: no pulse under half the Ethernet period, twenty phase seeds
clock-mux-sim:
	mkdir -p $(BUILD)/tests
	iverilog -g2012 -o $(BUILD)/tests/clock_mux.vvp -s fts_clock_mux_tb tests/fts_clock_mux_tb.sv rtl/fts_clock_mux.sv \
	  rtl/fts_clock_gate.sv rtl/fts_sync_bit.sv rtl/fts_sync_reset.sv $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v 2> /dev/null
	for seed in $$(seq 1 20); do \
	  vvp -n $(BUILD)/tests/clock_mux.vvp +seed=$$seed > $(BUILD)/tests/clock_mux_$$seed.log; \
	  grep -qx "PASS seed $$seed" $(BUILD)/tests/clock_mux_$$seed.log || { tail -3 $(BUILD)/tests/clock_mux_$$seed.log; exit 1; }; \
	done

model:
	$(MAKE) -C model model

# physical flow on OpenROAD-flow-scripts, through placement
FLOW_WORK := $(CURDIR)/$(BUILD)/stonecrop_fts/orfs
FLOW_THREADS ?= 8
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/stonecrop_fts/base

.PHONY: synth place check-floorplan early placed-timing

synth:
	TMPDIR=/tmp $(ORFS) synth

place:
	TMPDIR=/tmp $(ORFS) place

check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit flow/check_floorplan.tcl

early: place
	signoff run signoff/stonecrop_fts.toml --early $(FLOW_RESULTS)/3_place.odb --out $(BUILD)/signoff/early

# placed timing of each line mode at SS, for the run records
placed-timing: place
	for mode in eth otn; do \
	  PLACED_ODB=$(FLOW_RESULTS)/3_place.odb MODE=$$mode openroad -no_init -exit flow/placed_timing.tcl \
	    > $(FLOW_WORK)/placed_timing_$$mode.txt; \
	  grep -E '^(wns|tns|worst slack)' $(FLOW_WORK)/placed_timing_$$mode.txt; \
	done

# layout picture of the placed block for the README: registers coloured by unit, other cells grey
doc/layout_placed.png: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb BOXES=$(FLOW_WORK)/3_place_boxes.txt \
	  openroad -no_init -exit flow/dump_instances.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/3_place_boxes.txt $@
