SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(wildcard rtl/models/*.sv)
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# the kit cells that the RTL instantiates: clock gates and the clock mux NOR and inverter
KIT_MODELS := $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BUILD := build
# seeds and run lengths of the own simulation runs
include tests/cases/seeds.mk

# Sources get their recorded dates back while their content is unchanged, so that a checkout redoes no step.
SOURCE_PATHS := rtl tb flow constraints signoff tests model design.json Makefile
ifeq ($(MAKELEVEL),0)
SOURCE_DATES := $(shell python3 flow/source_dates.py $(BUILD)/source_dates.tsv $(SOURCE_PATHS) || echo FAILED)
ifneq ($(firstword $(SOURCE_DATES)),source-dates:)
$(error source dates could not be kept: $(SOURCE_DATES))
endif
endif

.PHONY: check lock lint bench mutants fifo-bench clock-mux-sim model

# the CI gate: sign-off of the sources, the ring FIFO bench, the flow through placement and its checks
# The checks of the sources and those of the flow share no file, so the two halves run side by side; the flow's log
# follows when both have ended, and either half failing fails the gate.
.PHONY: check-sources check-flow
check:
	mkdir -p $(BUILD)
	$(MAKE) check-flow > $(BUILD)/check-flow.log 2>&1 & flow=$$!; \
	sources=0; $(MAKE) check-sources || sources=$$?; \
	flow_status=0; wait $$flow || flow_status=$$?; \
	cat $(BUILD)/check-flow.log; \
	echo "check: sources exit $$sources, flow exit $$flow_status"; \
	test $$sources -eq 0 && test $$flow_status -eq 0

check-sources: lock lint bench mutants fifo-bench clock-mux-sim

check-flow: four-state check-floorplan early

lock:
	signoff validate signoff/stonecrop_fts.limits.toml
	signoff validate signoff/stonecrop_fts.toml

lint:
	@test -n "$(RTL)" || { echo "lint: no RTL found"; exit 1; }
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SPECIFYIGN --timing rtl/lint.vlt \
	  --top-module stonecrop_fts $(KIT_MODELS) $(RTL) $(MODELS)

# the lock comparison, the testbench, its coverage and the reference model, judged by signoff
bench:
	signoff run signoff/stonecrop_fts.toml --only lock,design,bench,coverage -j 8 --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/stonecrop_fts.toml --only mutants -j 8 --out $(BUILD)/signoff/mutants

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
	  rtl/fts_clock_gate.sv rtl/fts_sync_bit.sv rtl/fts_sync_reset.sv $(KIT_MODELS) 2> /dev/null
	for seed in $(CLOCK_MUX_SEEDS); do \
	  vvp -n $(BUILD)/tests/clock_mux.vvp +seed=$$seed > $(BUILD)/tests/clock_mux_$$seed.log; \
	  grep -qx "PASS seed $$seed" $(BUILD)/tests/clock_mux_$$seed.log || { tail -3 $(BUILD)/tests/clock_mux_$$seed.log; exit 1; }; \
	done
	$(MAKE) clock-mux-sim-bad

# The same bench must fail a mux without the handshake between its clock domains (tests/cases), on its first seed.
.PHONY: clock-mux-sim-bad
clock-mux-sim-bad:
	mkdir -p $(BUILD)/tests
	iverilog -g2012 -o $(BUILD)/tests/clock_mux_bad.vvp -s fts_clock_mux_tb tests/fts_clock_mux_tb.sv \
	  tests/cases/fts_clock_mux_no_handshake.sv rtl/fts_clock_gate.sv rtl/fts_sync_bit.sv rtl/fts_sync_reset.sv \
	  $(KIT_MODELS) 2> /dev/null
	seed=$(firstword $(CLOCK_MUX_SEEDS)); vvp -n $(BUILD)/tests/clock_mux_bad.vvp +seed=$$seed > $(BUILD)/tests/clock_mux_bad.log; \
	  grep -q "^FAIL seed $$seed" $(BUILD)/tests/clock_mux_bad.log || { echo "clock-mux-sim-bad: the bench passed a bad mux"; exit 1; }
	echo "clock-mux-sim-bad: the bench fails the mux without handshake, as it must"

model:
	$(MAKE) -C model model

# physical flow on OpenROAD-flow-scripts, through placement
FLOW_WORK := $(CURDIR)/$(BUILD)/stonecrop_fts/orfs
FLOW_THREADS ?= 8
# The detailed router routes each iteration in four batches of workers and keeps a batch's results until the batch
# ends. Under the C library's allocator the freed memory stayed with the process (44 GB after the first iteration
# of trial 9 on 7 threads, killed at 49 GB in the second); under jemalloc it went back to the system between
# batches (the same iteration, 32 GB at its highest batch). The route step preloads jemalloc (Debian package
# libjemalloc2) when it is installed, and runs on 12 threads, pinned so that runs repeat.
ROUTE_THREADS ?= 12
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
ORFS_AT := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
ORFS := $(ORFS_AT) NUM_CORES=$(FLOW_THREADS)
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

# the same picture of the routed block
doc/layout.png: final
	PLACED_ODB=$(FLOW_RESULTS)/6_final.odb BOXES=$(FLOW_WORK)/6_final_boxes.txt \
	  openroad -no_init -exit flow/dump_instances.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/6_final_boxes.txt $@

# physical flow beyond placement: clock tree, routing, fill and GDS
.PHONY: cts grt route final

cts: place
	TMPDIR=/tmp $(ORFS) cts

# global routing alone, to judge congestion and timing before detailed routing
grt: cts
	TMPDIR=/tmp $(ORFS) grt

$(FLOW_RESULTS)/5_1_grt.odb: | grt

# Shift hold and slew with a margin, then setup of the line modes, are repaired on the global routes in sessions of
# their own, since the shift constraints cannot share one with the line modes. The shift session routes the block
# globally again, so the line modes come last. The last database takes the place of the global route's, with the
# same date, so that the route step reads it and no step runs again. The step's own database is kept aside first,
# unless 5_1_grt.odb is already a copy of the last session's.
GRT_FLOW := $(FLOW_RESULTS)/5_1_grt_flow.odb
SHIFT_HOLD := $(FLOW_RESULTS)/5_1_shift_hold.odb
SETUP_GRT := $(FLOW_RESULTS)/5_1_setup.odb

$(SHIFT_HOLD): $(FLOW_RESULTS)/5_1_grt.odb flow/shift_hold.tcl flow/eco_session.tcl flow/gate_liberty.tcl constraints/shift.sdc
	cmp -s $(FLOW_RESULTS)/5_1_grt.odb $(SETUP_GRT) || cp -p $(FLOW_RESULTS)/5_1_grt.odb $(GRT_FLOW)
	TMPDIR=/tmp $(ORFS_AT) NUM_CORES=$(FLOW_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=5_1_shift_hold

$(SETUP_GRT): $(SHIFT_HOLD) flow/setup_grt.tcl flow/setup_grt_reroute.tcl flow/stonecrop_fts.sdc
	TMPDIR=/tmp $(ORFS_AT) NUM_CORES=$(FLOW_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/setup_grt.tcl \
	  RUN_LOG_NAME_STEM=5_1_setup
	cp -p $@ $(FLOW_RESULTS)/5_1_grt.odb
	touch -r $@ $(SHIFT_HOLD)

route: grt $(SETUP_GRT)
	TMPDIR=/tmp $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC)) $(ORFS_AT) NUM_CORES=$(ROUTE_THREADS) route

# routed ECO with new cells: port buffers, shift hold, slew, capacitance, setup and hold on the extracted routed
# block, then an incremental route. Its result replaces 5_route.odb, which the finish stage reads. Its repair
# sessions ran on trial 11's route, but its detailed route has never finished (runs/trial-12.rst), so make final
# runs the threshold-swap ECO below instead.
ECO_THREADS ?= 6
# the routed and filled database of the route step
ECO_INPUT := 5_3_fillcell.odb
ECO_RUN := TMPDIR=/tmp $(ORFS_AT) NUM_CORES=$(ECO_THREADS) ECO_INPUT=$(ECO_INPUT) run
ECO_SCRIPTS := $(wildcard flow/eco*.tcl)
ECO_CONSTRAINTS := flow/stonecrop_fts.sdc constraints/line.sdc constraints/shift.sdc constraints/eth.sdc constraints/otn.sdc
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/stonecrop_fts/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/stonecrop_fts/base

.PHONY: eco

eco: $(FLOW_RESULTS)/5_6_eco_route.odb
	cmp -s $< $(FLOW_RESULTS)/5_route.odb || cp $< $(FLOW_RESULTS)/5_route.odb
	cmp -s $(FLOW_RESULTS)/5_5_eco_repair.sdc $(FLOW_RESULTS)/5_route.sdc || cp $(FLOW_RESULTS)/5_5_eco_repair.sdc $(FLOW_RESULTS)/5_route.sdc

# The shift constraints cannot share a session with the line modes, so shift hold is repaired in a session of its own
# first. The detailed route runs like the route step, on its threads and with jemalloc. It keeps every wire that the
# ECO left alone, but it still works over the whole block in batches of a quarter of it, and its first iteration
# peaked at 38 GB on 8 threads, the thread count changing the rate and not the peak.
$(FLOW_RESULTS)/5_6_eco_route.odb: $(FLOW_RESULTS)/$(ECO_INPUT) $(ECO_SCRIPTS) $(ECO_CONSTRAINTS) | route
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_4_eco_shift
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_repair
	TMPDIR=/tmp $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC)) /usr/bin/time -v -o $(FLOW_LOGS)/5_6_eco_route.time \
	  $(ORFS_AT) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route
	$(MAKE) eco-figures
	grep -E 'Elapsed|Maximum resident' $(FLOW_LOGS)/5_6_eco_route.time >> $(ECO_SUMMARY)
	test -s $@

# figures before and after an ECO, each mode at each corner in a session of its own, six at a time (about 5 GB each)
ECO_FIGURES := $(FLOW_WORK)/eco_figures
ECO_BEFORE_ODB ?= $(FLOW_RESULTS)/$(ECO_INPUT)
ECO_BEFORE_SPEF ?= $(FLOW_RESULTS)/5_4_eco_before.spef
ECO_AFTER_ODB ?= $(FLOW_RESULTS)/5_6_eco_route.odb
ECO_AFTER_SPEF ?= $(FLOW_RESULTS)/5_6_eco_route.spef
ECO_REPORTS ?= $(FLOW_REPORTS)/5_4_eco_shift.rpt $(FLOW_REPORTS)/5_5_eco_repair.rpt $(FLOW_REPORTS)/5_6_eco_route.rpt
ECO_SUMMARY ?= $(FLOW_REPORTS)/5_eco.rpt
.PHONY: eco-figures
eco-figures:
	mkdir -p $(ECO_FIGURES)
	rm -f $(ECO_FIGURES)/*.txt
	for stage in before after; do \
	  if [ $$stage = before ]; then odb=$(ECO_BEFORE_ODB); spef=$(ECO_BEFORE_SPEF); \
	  else odb=$(ECO_AFTER_ODB); spef=$(ECO_AFTER_SPEF); fi; \
	  for corner in slow fast; do \
	    for mode in eth otn shift; do \
	      ECO_STAGE=$$stage ECO_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=$$odb ECO_SPEF=$$spef \
	        ECO_FIGURES=$(ECO_FIGURES)/$${stage}_$${mode}_$$corner.txt \
	        $(ORFS_AT) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl \
	        RUN_LOG_NAME_STEM=5_eco_$${stage}_$${mode}_$$corner > /dev/null & \
	    done; \
	  done; \
	  wait; \
	done
	test $$(ls $(ECO_FIGURES)/*.txt | wc -l) = 12
	cat $(ECO_REPORTS) $(ECO_FIGURES)/before_*.txt $(ECO_FIGURES)/after_*.txt > $(ECO_SUMMARY)
	cat $(ECO_SUMMARY)

# routed ECO of the clock leaves, not part of make final
# The leaves whose registers see a clock edge slower than ECO_CLOCK_SLEW_PS at TT get their buffer moved to the middle
# of their registers, or split in two where they spread wide (flow/eco_clock.tcl). The touched nets are then routed
# in a session that reads the edited block from its DEF and holds every other wire (flow/eco_clock_route.tcl). On
# trial 16b's route that route had not converged after two iterations (runs/trial-18.rst), so the threshold-swap ECO
# below still reads the route step's database.
ECO_CLOCK := $(FLOW_RESULTS)/5_3_eco_clock.odb
ECO_CLOCK_SCRIPTS := flow/eco_session.tcl flow/gate_liberty.tcl flow/eco_held.tcl flow/eco_clock.tcl \
  flow/eco_clock_route.tcl flow/pre_global_route.tcl
ECO_CLOCK_THREADS ?= 4

.PHONY: eco-clock
eco-clock: $(ECO_CLOCK)

$(ECO_CLOCK): $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_CLOCK_SCRIPTS) constraints/eth.sdc constraints/line.sdc | route
	rm -f $(FLOW_RESULTS)/5_3_eco_clock_edit.def $@
	TMPDIR=/tmp $(ORFS_AT) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl \
	  RUN_LOG_NAME_STEM=5_3_eco_clock
	TMPDIR=/tmp $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC)) /usr/bin/time -v -o $(FLOW_LOGS)/5_3_eco_clock_route.time \
	  $(ORFS_AT) NUM_CORES=$(ECO_CLOCK_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_route.tcl \
	  RUN_LOG_NAME_STEM=5_3_eco_clock_route
	test -s $@

# routed ECO by threshold swaps, part of make final
# Sign-off's parasitics are the OpenRCX extraction with the kit's rules that the stage makes itself (trial 15b's
# final extraction and sign-off's were equal line for line). A threshold swap keeps every footprint and wire, so the
# detailed route is kept whole. The stage's database takes the place of 5_route.odb, which the finish stage reads.
ECO_VT := $(FLOW_RESULTS)/5_4_eco_vt.odb
ECO_VT_RUN := TMPDIR=/tmp $(ORFS_AT) NUM_CORES=$(ECO_THREADS) ECO_INPUT=5_3_fillcell.odb run
ECO_VT_SCRIPTS := flow/eco_session.tcl flow/gate_liberty.tcl flow/eco_extract.tcl flow/eco_hold_list.tcl flow/eco_vt.tcl flow/eco_report.tcl

$(FLOW_RESULTS)/5_3_fillcell.odb: | route

$(ECO_VT): $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_VT_SCRIPTS) $(ECO_CONSTRAINTS)
	rm -f $(FLOW_RESULTS)/5_4_eco_hold_*.cells $(FLOW_RESULTS)/5_4_eco_hold_*.flops $(FLOW_RESULTS)/5_4_eco_vt_*.slack
	$(ECO_VT_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	pids=""; for mode in eth otn shift; do \
	  $(ECO_VT_RUN) ECO_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/eco_hold_list.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_$$mode \
	    > $(FLOW_WORK)/eco_hold_$$mode.out 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(ECO_VT_RUN) ECO_MODE=eth ECO_VT_IN=5_3_fillcell.odb ECO_VT_OUT=5_4_eco_vt_eth.odb ECO_HOLD_APPLY=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_eth
	$(ECO_VT_RUN) ECO_MODE=otn ECO_VT_IN=5_4_eco_vt_eth.odb ECO_VT_OUT=5_4_eco_vt_otn.odb ECO_HOLD_APPLY=0 \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_otn
	$(ECO_VT_RUN) ECO_MODE=shift ECO_VT_IN=5_4_eco_vt_otn.odb ECO_VT_OUT=5_4_eco_vt.odb ECO_HOLD_APPLY=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt_shift
	$(MAKE) eco-figures ECO_BEFORE_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_AFTER_ODB=$@ \
	  ECO_BEFORE_SPEF=$(FLOW_RESULTS)/5_4_eco_before.spef ECO_AFTER_SPEF=$(FLOW_RESULTS)/5_4_eco_before.spef \
	  ECO_REPORTS="$(addprefix $(FLOW_REPORTS)/5_4_eco_,hold_eth.rpt hold_otn.rpt hold_shift.rpt vt_eth.rpt vt_otn.rpt vt_shift.rpt)" \
	  ECO_SUMMARY=$(FLOW_REPORTS)/5_4_eco.rpt
	test -s $@

# routed ECO of the faults that the sign-off run found in the routed block, part of make final
# flow/eco_fix.tcl edits the threshold-swapped database by name, from lists of the cells that the sign-off run
# named: a net routed again for a short to a supply, a second buffer on a select net over the slew limit, a buffer in
# front of a scan input's first SI pin for shift hold, and the clock pins of chain ends moved up their gated branch
# for port skew. Trial 21 needs only the second buffer. flow/eco_fix_route.tcl then routes the touched nets from
# the edited DEF with every other wire held, and splices their routes into that DEF, which flow/eco_fix_load.tcl
# reads. The names exist only in one layout, and the session stops on a missing one. The stage's database takes the
# place of 5_route.odb.
ECO_FIX := $(FLOW_RESULTS)/5_6_eco_fix_route.odb
ECO_FIX_SCRIPTS := flow/eco_session.tcl flow/gate_liberty.tcl flow/eco_fix.tcl flow/eco_fix_route.tcl \
  flow/eco_fix_load.tcl flow/eco_held.tcl \
  flow/eco_report.tcl flow/pre_global_route.tcl

$(ECO_FIX): $(ECO_VT) $(ECO_FIX_SCRIPTS) $(ECO_CONSTRAINTS)
	rm -f $(addprefix $(FLOW_RESULTS)/5_5_eco_fix.,nets cells dont_touch def odb) $(FLOW_RESULTS)/5_6_eco_fix_route.def $@
	$(ECO_RUN) ECO_FIX_INPUT=$(notdir $(ECO_VT)) RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_eco_fix
	TMPDIR=/tmp $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC)) /usr/bin/time -v -o $(FLOW_LOGS)/5_6_eco_fix_route.time \
	  $(ORFS_AT) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix_route.tcl \
	  RUN_LOG_NAME_STEM=5_6_eco_fix_route
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_fix_load.tcl RUN_LOG_NAME_STEM=5_6_eco_fix_load
	$(MAKE) eco-figures ECO_BEFORE_ODB=$(ECO_VT) ECO_AFTER_ODB=$@ \
	  ECO_BEFORE_SPEF=$(FLOW_RESULTS)/5_4_eco_before.spef ECO_AFTER_SPEF=$(FLOW_RESULTS)/5_6_eco_fix_route.spef \
	  ECO_REPORTS="$(FLOW_REPORTS)/5_5_eco_fix.rpt $(FLOW_REPORTS)/5_6_eco_fix_route.rpt" \
	  ECO_SUMMARY=$(FLOW_REPORTS)/5_6_eco_fix.rpt
	grep -E 'Elapsed|Maximum resident' $(FLOW_LOGS)/5_6_eco_fix_route.time >> $(FLOW_REPORTS)/5_6_eco_fix.rpt
	test -s $@

final: route $(ECO_FIX)
	cmp -s $(ECO_FIX) $(FLOW_RESULTS)/5_route.odb || cp -p $(ECO_FIX) $(FLOW_RESULTS)/5_route.odb
	TMPDIR=/tmp $(ORFS) finish

# sign-off of the routed block, then the project's own checks of what the command does not measure
.PHONY: signoff final-checks own-checks

# the sign-off run's checks, six at a time
SIGNOFF_JOBS ?= 6

# The own checks of the layout need nothing from the sign-off run and run beside it (about 1 h); the latency check
# reads its bench logs and comes after it.
signoff: final
	mkdir -p $(BUILD)
	$(MAKE) -k layout-checks > $(BUILD)/layout-checks.log 2>&1 & layout=$$!; \
	status=0; \
	signoff run signoff/stonecrop_fts.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/full || status=$$?; \
	layout_status=0; wait $$layout || layout_status=$$?; \
	cat $(BUILD)/layout-checks.log; \
	$(MAKE) latency || status=1; \
	echo "signoff: sign-off and latency exit $$status, own layout checks exit $$layout_status"; \
	test $$status -eq 0 && test $$layout_status -eq 0

# the checks of what the sign-off command does not measure, then the hand-off views, their read-back and the picture
.PHONY: layout-checks
layout-checks: final-checks scan-sim mode-switch views readback doc/layout.png
own-checks: layout-checks latency

# clock tree and Vt share at SS after the tree step, on placement estimates
.PHONY: tree-checks
tree-checks: cts
	for mode in eth otn; do \
	  PLACED_ODB=$(FLOW_RESULTS)/4_cts.odb CLOCK_TREE_BUILT=1 MODE=$$mode openroad -no_init -exit flow/placed_timing.tcl \
	    > $(FLOW_WORK)/tree_timing_$$mode.txt; \
	  grep -E '^(wns|tns|worst slack)' $(FLOW_WORK)/tree_timing_$$mode.txt; \
	done
	for mode in eth otn; do \
	  FINAL_ODB=$(FLOW_RESULTS)/4_cts.odb FINAL_SPEF= MODE=$$mode \
	    openroad -no_init -exit flow/check_final.tcl | tee $(FLOW_WORK)/tree_check_$$mode.txt | grep -E '^(FAIL|slvt|eth|otn|final)'; \
	done

# clock tree and Vt share at SS on the routed block, then the floorplan and scan targets again
# every check runs before the target fails
final-checks: final
	status=0; \
	for mode in eth otn; do \
	  FINAL_ODB=$(FLOW_RESULTS)/6_final.odb FINAL_SPEF=$(FLOW_RESULTS)/6_final.spef MODE=$$mode \
	    openroad -no_init -exit flow/check_final.tcl | tee $(FLOW_WORK)/final_check_$$mode.txt \
	    | grep -E '^(FAIL|slvt|eth|otn|final)' || status=1; \
	done; \
	CHECK_ODB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit flow/check_floorplan.tcl || status=1; \
	exit $$status

# gate-level simulations with the kit's cell models
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FOUR_STATE_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
GATE_SIM := $(BUILD)/tests/gates

.PHONY: scan-sim four-state

$(GATE_SIM)/cells.v: tests/gate_models.py
	mkdir -p $(GATE_SIM)
	python3 tests/gate_models.py $(CELLS) $@

# shift through all 16 chains with only clk_scan running; each chain's length and inversion come from the trace
scan-sim: $(GATE_SIM)/cells.v
	python3 tests/scan_trace.py $(SCAN_NETLIST) $(GATE_SIM)/chains.txt | tee $(GATE_SIM)/scan_trace.log
	iverilog -g2012 -o $(GATE_SIM)/scan.vvp -s scan_shift_tb tests/scan_shift_tb.sv $(SCAN_NETLIST) \
	  rtl/models/fakeregfile_128x64.sv $(GATE_SIM)/cells.v 2> $(GATE_SIM)/scan_iverilog.log \
	  || { grep -v 'ifnone with an edge' $(GATE_SIM)/scan_iverilog.log; exit 1; }
	vvp -n $(GATE_SIM)/scan.vvp +chains=$(GATE_SIM)/chains.txt +seed=$(SCAN_SEED) | tee $(GATE_SIM)/scan.log
	tail -1 $(GATE_SIM)/scan.log | grep -qx "SCAN PASS"

# four-state run from power-up through the least reset width: no control output unknown afterwards
four-state: $(GATE_SIM)/cells.v synth
	iverilog -g2012 -o $(GATE_SIM)/four_state.vvp -s four_state_tb tests/four_state_tb.sv $(FOUR_STATE_NETLIST) \
	  rtl/models/fakeregfile_128x64.sv $(GATE_SIM)/cells.v 2> $(GATE_SIM)/four_state_iverilog.log \
	  || { grep -v 'ifnone with an edge' $(GATE_SIM)/four_state_iverilog.log; exit 1; }
	vvp -n $(GATE_SIM)/four_state.vvp | tee $(GATE_SIM)/four_state.log
	tail -1 $(GATE_SIM)/four_state.log | grep -qx "FOUR-STATE PASS"

# the [power] sources of signoff/stonecrop_fts.toml, from the grid of the floorplan
.PHONY: power-sources
power-sources: place
	SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -exit flow/power_sources.tcl | sed -n '/^# power sources/,$$p'

# mode switch with traffic stopped: the RTL in Verilator over ten phase seeds, then the routed netlist in Icarus with
# SDF delays at SS and at FF
SWITCH := $(BUILD)/mode_switch
SWITCH_ODB ?= $(FLOW_RESULTS)/6_final.odb
SWITCH_SPEF ?= $(FLOW_RESULTS)/6_final.spef
SWITCH_CLOCK_NETWORK ?= propagated
SWITCH_NETLIST ?= $(SWITCH)/6_final_SS.v
SWITCH_SDF_SS ?= $(SWITCH)/6_final_SS.sdf
SWITCH_SDF_FF ?= $(SWITCH)/6_final_FF.sdf
SWITCH_TIMEOUT ?= 1500
SWITCH_CORNERS ?= SS FF
SWITCH_PLUSARGS ?=
SWITCH_RUN := $(SWITCH)/netlist

.PHONY: mode-switch mode-switch-rtl mode-switch-netlist

mode-switch: mode-switch-rtl mode-switch-netlist

mode-switch-rtl:
	mkdir -p $(SWITCH)/rtl
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ps/1fs --top-module mode_switch_tb \
	  -Mdir $(SWITCH)/rtl tests/mode_switch_tb.sv $(RTL) $(MODELS) $(KIT_MODELS) \
	  > $(SWITCH)/rtl/build.log 2>&1
	for seed in $(SWITCH_RTL_SEEDS); do \
	  $(SWITCH)/rtl/Vmode_switch_tb +seed=$$seed > $(SWITCH)/rtl/run_$$seed.log 2>&1 \
	    || { tail -5 $(SWITCH)/rtl/run_$$seed.log; exit 1; }; \
	  grep -v '^- ' $(SWITCH)/rtl/run_$$seed.log | tail -1 | grep -qx "MODE-SWITCH PASS"; \
	done

# netlist, SDF, clock arrival and clock mux path of one corner (the last word of the name) from the routed database,
# with plain instance names
$(SWITCH)/%.sdf: $(SWITCH_ODB)
	mkdir -p $(SWITCH)
	ODB=$(SWITCH_ODB) SPEF=$(wildcard $(SWITCH_SPEF)) CORNER=$(lastword $(subst _, ,$*)) \
	  CLOCK_NETWORK=$(SWITCH_CLOCK_NETWORK) SDF_OUT=$@ NETLIST_OUT=$(basename $@).v \
	  ARGS_OUT=$(basename $@).args CORE_CLOCK_DEFINE=$(basename $@).vh \
	  openroad -threads 2 -no_init -exit tests/write_sdf.tcl > $(basename $@).log 2>&1

# Each corner's session holds about 3 GB, so the two run one after the other.
$(SWITCH_SDF_FF): | $(SWITCH_SDF_SS)

# Icarus looks up every SDF instance by scanning its whole scope, which took about an hour for the flat netlist, so
# the cells are split into groups that are annotated one by one. The macro models get their read path for the SDF.
$(SWITCH_RUN)/groups.v: $(SWITCH_SDF_SS) tests/netlist_groups.py tests/cell_models.py
	mkdir -p $(SWITCH_RUN)
	python3 tests/cell_models.py $(SWITCH_RUN)/cells.v $(MODELS)
	python3 tests/netlist_groups.py $(SWITCH_NETLIST) $(SWITCH_RUN)/cells.v $@ $(SWITCH_RUN)/groups.map \
	  $(basename $(SWITCH_SDF_SS)).vh $(SWITCH_RUN)/groups.vh

$(SWITCH_RUN)/sdf_%: $(SWITCH)/6_final_%.sdf $(SWITCH_RUN)/groups.v tests/icarus_sdf.py
	rm -rf $@
	python3 tests/icarus_sdf.py $< $@ $(SWITCH_RUN)/groups.map

# The corners run side by side, each on one thread in about 1 GB. A run that misses an SDF file or entry, times out
# or crashes fails, and the pulses around each switch are kept for the run record.
mode-switch-netlist: $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_RUN)/sdf_$(corner))
	iverilog -g2012 -gspecify -DSDF_ANNOTATE -o $(SWITCH_RUN)/mode_switch.vvp -s mode_switch_tb \
	  $(SWITCH_RUN)/groups.vh tests/mode_switch_tb.sv $(SWITCH_RUN)/groups.v $(SWITCH_RUN)/cells.v \
	  > $(SWITCH_RUN)/build.log 2>&1
	rm -f $(SWITCH_RUN)/run_*.status
	for corner in $(SWITCH_CORNERS); do \
	  if /usr/bin/time -f "%e s wall, %M KB peak" -o $(SWITCH_RUN)/run_$$corner.time timeout -s KILL $(SWITCH_TIMEOUT) \
	      vvp -n $(SWITCH_RUN)/mode_switch.vvp +sdf=$(SWITCH_RUN)/sdf_$$corner $$(cat $(SWITCH)/6_final_$$corner.args) \
	      +rounds=$(SWITCH_ROUNDS) +vcd=$(SWITCH_RUN)/switch_$$corner.vcd $(SWITCH_PLUSARGS) > $(SWITCH_RUN)/run_$$corner.log 2>&1; \
	  then echo 0 > $(SWITCH_RUN)/run_$$corner.status; else echo $$? > $(SWITCH_RUN)/run_$$corner.status; fi & \
	done; \
	wait
	failed=0; \
	for corner in $(SWITCH_CORNERS); do \
	  log=$(SWITCH_RUN)/run_$$corner.log; \
	  grep -a '^pulse ' $$log > $(SWITCH_RUN)/pulses_$$corner.txt || true; \
	  verdict=""; \
	  grep -av 'finish called' $$log | tail -1 | grep -qx "MODE-SWITCH PASS" || verdict="$$verdict no pass line,"; \
	  grep -aq "SDF ERROR\|SDF WARNING" $$log && verdict="$$verdict SDF not annotated,"; \
	  [ "$$(cat $(SWITCH_RUN)/run_$$corner.status)" = 0 ] || verdict="$$verdict exit status $$(cat $(SWITCH_RUN)/run_$$corner.status),"; \
	  echo "$$corner:$${verdict:- pass,} $$(tail -1 $(SWITCH_RUN)/run_$$corner.time)"; \
	  grep -a 'phase\|rows sent\|shortest\|to core clock\|pulses under' $$log | sed 's/^/  /' || true; \
	  grep -a '^ERROR\|^SDF' $$log | grep -v 'pulse of' | head -5 | sed 's/^/  /' || true; \
	  [ -z "$$verdict" ] || failed=1; \
	done; \
	exit $$failed

# every block's latency across calendar swaps at D = 1 and D = 10, read from the sign-off run's bench logs
.PHONY: latency
latency:
	python3 tests/latency_check.py $(BUILD)/signoff/full/bench $(BUILD)/signoff/full/gatesim

# hand-off views of the routed block, written after make final: abstract, timing models, netlists, parasitics,
# constraints and layout
VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEW_MODES := eth otn shift
VIEW_CORNERS := SS TT FF
VIEWS_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stonecrop_fts_$(corner).spef)
# the timing models read the extracted parasitics; set it empty to estimate wires from placement on an unrouted database
VIEWS_LIB_SPEF ?= $(VIEWS_SPEF)
VIEWS_LIB := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/stonecrop_fts_$(mode)_$(corner).lib))
VIEWS_SDC := $(addprefix $(VIEWS_DIR)/constraints/,eth.sdc otn.sdc shift.sdc line.sdc)
VIEWS := $(VIEWS_DIR)/stonecrop_fts.gds $(VIEWS_DIR)/stonecrop_fts.lef $(VIEWS_DIR)/stonecrop_fts.v \
  $(VIEWS_DIR)/stonecrop_fts.supplies.v $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC)
WRITE_VIEW := VIEW_ODB=$(VIEWS_ODB) openroad -threads 2 -no_init -exit flow/write_views.tcl

.PHONY: views
views: $(VIEWS)

# A failed or empty view is removed, so that the next make writes it again.
$(VIEWS_DIR)/stonecrop_fts.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@
	test -s $@ || { rm -f $@; echo "views: $< is empty"; exit 1; }

$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)/constraints
	cp $< $@
	test -s $@ || { rm -f $@; echo "views: $< is empty"; exit 1; }

$(VIEWS_DIR)/stonecrop_fts.lef: $(VIEWS_ODB) flow/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=lef VIEW_OUT=$@ $(WRITE_VIEW) > $@.log 2>&1 || { rm -f $@; tail -5 $@.log; exit 1; }
	test -s $@ || { rm -f $@; echo "views: $@ is empty"; exit 1; }

# the netlist without supplies for simulation and timing, and one with them and the physical cells for LVS at the top
$(VIEWS_DIR)/stonecrop_fts.v: $(VIEWS_ODB) flow/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=verilog VIEW_OUT=$@ $(WRITE_VIEW) > $@.log 2>&1 || { rm -f $@; tail -5 $@.log; exit 1; }
	test -s $@ || { rm -f $@; echo "views: $@ is empty"; exit 1; }

$(VIEWS_DIR)/stonecrop_fts.supplies.v: $(VIEWS_ODB) flow/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=verilog_supplies VIEW_OUT=$@ $(WRITE_VIEW) > $@.log 2>&1 || { rm -f $@; tail -5 $@.log; exit 1; }
	test -s $@ || { rm -f $@; echo "views: $@ is empty"; exit 1; }

# one extraction serves every corner, since ASAP7 has one set of rules
$(VIEWS_SPEF) &: $(VIEWS_ODB) flow/write_views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW=spef VIEW_OUT="$(VIEWS_SPEF)" $(WRITE_VIEW) > $(VIEWS_DIR)/spef.log 2>&1 \
	  || { rm -f $(VIEWS_SPEF); tail -5 $(VIEWS_DIR)/spef.log; exit 1; }
	for file in $(VIEWS_SPEF); do test -s $$file || { rm -f $(VIEWS_SPEF); echo "views: $$file is empty"; exit 1; }; done

# one session for each mode and corner: with several corners loaded, the fast model gets slow delays
$(VIEWS_DIR)/stonecrop_fts_%.lib: $(VIEWS_ODB) $(VIEWS_LIB_SPEF) flow/write_views.tcl flow/gate_liberty.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS_DIR)
	VIEW=lib MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) VIEW_OUT=$@ \
	  VIEW_SPEF=$(if $(VIEWS_LIB_SPEF),$(VIEWS_DIR)/stonecrop_fts_$(lastword $(subst _, ,$*)).spef) \
	  $(WRITE_VIEW) > $@.log 2>&1 || { rm -f $@; tail -5 $@.log; exit 1; }
	test -s $@ || { rm -f $@; echo "views: $@ is empty"; exit 1; }

# read-back of the views as the chip uses them: a small top around the abstract and each timing model, placed and
# timed, against the routed block's own timing of the same ports read from the netlist and parasitics views
READBACK_DIR ?= $(BUILD)/readback
# Liberty arc against the block's own figure, in ps, with the top's edges at the pins and with sharp edges
READBACK_TOLERANCE ?= 10
READBACK_SHARP_TOLERANCE ?= 5
READBACK_SESSIONS ?= $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
READBACK_PLACE = READBACK_VIEWS=$(VIEWS_DIR) READBACK_DIR=$(READBACK_DIR)
READBACK_RUN = $(READBACK_PLACE) READBACK_TOLERANCE=$(READBACK_TOLERANCE) READBACK_SHARP_TOLERANCE=$(READBACK_SHARP_TOLERANCE) \
  MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*))

.PHONY: readback readback-views
.SECONDARY: $(foreach session,$(READBACK_SESSIONS),$(READBACK_DIR)/top_$(session).txt $(READBACK_DIR)/block_$(session).txt)

readback: $(foreach session,$(READBACK_SESSIONS),$(READBACK_DIR)/compare_$(session).txt)
	cat $^ | tee $(READBACK_DIR)/readback.txt
	! grep -q FAIL $(READBACK_DIR)/readback.txt

# Every view must be there, and the read-back never writes one. The list of views with their dates changes only when
# a view does, so that new views are read back again.
readback-views:
$(READBACK_DIR)/views.list: readback-views
	mkdir -p $(READBACK_DIR)
	for view in $(VIEWS); do test -s $$view || { echo "readback: $$view is missing or empty"; exit 1; }; done
	ls -l --time-style=full-iso $(VIEWS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(READBACK_DIR)/readback_top.v: tests/readback_top.py $(READBACK_DIR)/views.list
	python3 tests/readback_top.py $@

$(READBACK_DIR)/readback_top.odb: $(READBACK_DIR)/readback_top.v tests/readback.tcl
	READBACK_STEP=place $(READBACK_PLACE) openroad -threads 2 -no_init -exit tests/readback.tcl > $(READBACK_DIR)/place.log 2>&1 \
	  || { rm -f $@; tail -5 $(READBACK_DIR)/place.log; exit 1; }

$(READBACK_DIR)/top_%.txt: $(READBACK_DIR)/readback_top.odb tests/readback.tcl flow/gate_liberty.tcl
	READBACK_STEP=top $(READBACK_RUN) openroad -threads 2 -no_init -exit tests/readback.tcl > $(READBACK_DIR)/top_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(READBACK_DIR)/top_$*.log; exit 1; }

$(READBACK_DIR)/block_%.txt: $(READBACK_DIR)/top_%.txt tests/readback.tcl flow/gate_liberty.tcl
	READBACK_STEP=block $(READBACK_RUN) sta -threads 2 -no_init -exit tests/readback.tcl > $(READBACK_DIR)/block_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(READBACK_DIR)/block_$*.log; exit 1; }

$(READBACK_DIR)/compare_%.txt: $(READBACK_DIR)/top_%.txt $(READBACK_DIR)/block_%.txt tests/readback.tcl
	READBACK_STEP=compare $(READBACK_RUN) tclsh tests/readback.tcl || { rm -f $@; exit 1; }
