export STONECROP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = stonecrop_fts
export DESIGN_NICKNAME = stonecrop_fts
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(STONECROP_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(STONECROP_ROOT)/flow/synth.tcl
export SDC_FILE = $(STONECROP_ROOT)/flow/stonecrop_fts.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 is the only flop with a Q output and it has no scan twin, so it is barred ahead of the platform's list,
# which would otherwise overwrite this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# corners
# Hold and slew are repaired at both corners. The register file has only a typical view, which both lists carry.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner, at which the clock slew limit holds
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline was frozen with the RTL: 54% starting utilization of the frozen RTL's synthesis at 1.5:1 gave
# 238.750 x 159.895 um. A margin of four rows keeps the outer rails inside the die, where their vias can land.
export DIE_AREA = 0 0 238.75 159.895
export CORE_AREA = 1.08 1.08 237.67 158.815
export POST_FLOORPLAN_TCL = $(STONECROP_ROOT)/flow/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(STONECROP_ROOT)/flow/check_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(STONECROP_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(STONECROP_ROOT)/flow/check_supply.tcl

# placement
# One site of padding each side of every cell in global and detailed placement, so that neighbouring cells' M1 pins
# are not reached by M2 wires that end a few nanometres apart (trial 9: 82,133 violations after the first
# detailed-routing iteration, most of them M2 end-of-line keep-outs and shorts). The padding adds about a sixth to
# the area the placer counts, so the target density rises from 0.62 with it. At 0.76 the tree step's 5,640 hold
# buffers left 80 look-ahead flops with no legal site (trial 13), next to a bin of 76% cell area, so the target
# is 0.72, about ten points above the padded utilization.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PLACE_DENSITY = 0.72
export PRE_IO_PLACEMENT_TCL = $(STONECROP_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(STONECROP_ROOT)/flow/global_place.tcl

# clock tree
# The port budgets count from the built tree, so the tree step repairs nothing itself. Its hooks re-source the
# constraints with propagated clocks first, then repair.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(STONECROP_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(STONECROP_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# Leaf clusters of up to 20 sinks within 25 um. Of up to 30 within 40 um, two flops 38 um from the rest of their
# leaf saw a 231 ps clock slew at TT on global routes (trial 9).
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export HOLD_SLACK_MARGIN = 10
# the floorplan's setup repair works on the worst 30% of the failing endpoints; the tree hook sets its own share
export TNS_END_PERCENT = 30
# the repair after global routing is the project's own, in its hook
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(STONECROP_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(STONECROP_ROOT)/flow/post_global_route.tcl
# setup repair on the global routes works on the worst 10% of the failing endpoints, in at most 10 passes
export GRT_TNS_END_PERCENT = 10
export GRT_SETUP_PASSES = 10
# Trial 15b left the line modes at -1.8 ps on global routes and signed off at -65.8 ps: detailed routing cost the
# client match into the residence about 64 ps. The last session repairs setup to 40 ps above zero on global routes,
# and the routed ECO closes the rest.
export GRT_SETUP_MARGIN = 40
# Its slew misses (51 pins at SS) were up to 12% over the limit on nets that global routes put within four fifths
# of it, so the session buffers slew to within 65% of the limit.
export GRT_SLEW_MARGIN = 35
export MIN_CLK_ROUTING_LAYER = M5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1
# Trial 9 stopped detailed routing after its first iteration: 82,133 violations remained, 32,283 of them M2
# end-of-line keep-outs, on a placement without padding whose global routes used 65% of M2, and the second
# iteration was killed by the kernel at 49 GB. With padded cells and M2 half reserved in global routing (trial 10),
# the router fell to 2,158 violations in eight iterations (4 h 12 min on 12 threads), all of them in one crowded
# corner, which placement now thins. Trial 16b was clean after iteration 7, but trial 17 reached the limit of
# iteration 8 with 15 markers (1,086, 136, 68, 47, 17 and 15 from iteration 3 on) around ten level-two clock
# buffers of the context gates, which stand within 7 by 2 um west of the banks. Late iterations take 2 to 4
# minutes, and the router stops as soon as it is clean.
# Antenna repair after detailed routing stays off: each round reruns the router on the whole block, and
# check_antennas still reports what remains.
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# routed ECO
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
# Setup repair after the threshold swaps works on the worst 5% of the failing endpoints, 100 iterations at most.
export ECO_TNS_END_PERCENT = 5
export ECO_SETUP_ITERATIONS = 100
# SLVT share that the threshold swaps may fill, under the specification's 32%
export ECO_SLVT_LIMIT_PCT = 30
# The threshold-swap ECO times the block as sign-off does (its extraction, one mode at one corner), and keeps a few
# picoseconds for what it does not model alike. A cell on a hold path is slowed only where every pin of it has the
# guard's setup slack at SS in every mode. A flop moves to SLVT only where its pins keep 10 ps of hold at FF: at FF
# the SLVT SDFHx1 launches up to 4 ps earlier than the LVT one and asks up to 3.4 ps more hold.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_SETUP_GUARD = 30
export ECO_FLOP_HOLD_GUARD = 10
# The clock leaf ECO mends the leaves with a register clock pin over ECO_CLOCK_SLEW_PS at TT, 8 ps inside sign-off's
# limit of 60 ps, and splits a leaf whose registers spread over more than ECO_CLOCK_SPLIT_UM (half perimeter).
export ECO_CLOCK_SLEW_PS = 52
export ECO_CLOCK_SPLIT_UM = 30
