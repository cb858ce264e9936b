# Stonecrop-FTS

Stonecrop-FTS is the FlexE client demultiplexer and PTP timestamp shim of one
200G FlexE group in a transport router line chip. Four 66b blocks a cycle
arrive on the west port in calendar order, wait in four SRAM banks for a
programmed dwell of D rounds, and leave on the east port tagged with their
client, exactly 10D + 14 cycles later. IEEE 1588 event messages get their
residence time added to the correctionField and their FCS patched on the way.
The block is flat, one level `stonecrop_fts`, in ASAP7 at 1,062.5 MHz (SS,
0.63 V, 100 C), with eight `fakeregfile_128x64` macros, for the modes `eth`,
`otn` and `shift`. It is **not signed off**. The present RTL mends three
faults of release 1.0 (lost corrections at D >= 2, a ring livelock and the
Ethernet residence constant) and holds the look-ahead line in a shift
register. Its layout, trial 20, is routed clean by the detailed router and
its sign-off run gave SIGNOFF FAIL: one short and one M4 bend in the GDS,
slew on one net, one scan-in hold path 0.6 ps short, the skew of two port
registers, the comparison with the RTL and the size check fail (see *Present
RTL* and *Open items*; runs/trial-20.rst lists the groups that passed and
those that had not ended when it was written).

![routed block](doc/layout.png)

The routed block of trial 20, the present RTL (`make doc/layout.png`;
doc/layout_placed.png shows its placement). Registers are
coloured by unit: blue the look-ahead line, orange the client contexts,
purple the PTP lanes, green the release path, yellow the write side, red the
register unit. Other cells are grey and the eight macros black. West is left.

## Present RTL

Commits after release 1.0 mend three faults found at the ports (design
review, cases C1 to C3). A row stays 26 cycles in the look-ahead line, so
its reach is 26 cycles at D >= 2, the most that the latency allows at D = 2,
and D = 2 takes its rows from W2. The ring node takes an access that finds
four records held when the oldest reply leaves in its word. The residence
interval is 20 and 30 cycles at the nominal period, rounded once. The
bench's tests `gap`, `residence` and the saturated master of `ring` fail on
release 1.0's RTL and pass on the present one.

Laid out as a circular buffer of 26 rows, the longer line crowded the frozen
core: every global route needed 28 to 60 extra iterations and the setup
session never finished (trial 19, design review case C4). The line is now a
shift register of 25 places behind its entry register, with the place of a
write-back's target registered into LA4 (trial 20). The block synthesizes to
136,437 cells, 5,922 fewer than release 1.0, and starts at 55.6% of the
frozen core. The bench's test `reach` writes back across every gap from 1 to
52 cycles at D = 3, within the reach and past it. The twelve bench runs,
coverage (99.8% of lines, 99.7% of branches) and the mutants (29 of 30, 19
of 20) pass.

Trial 20 (runs/trial-20.rst) placed the block at 59.0% with `eth` at
-35.1 ps (the core reset's fan-out, which the tree step's repair buffered).
Global routing needed 9 extra iterations where trial 19 needed 60. The
incremental router of the setup session still stopped once with GRT-0183,
and the hand-off to a fresh route finished the session at +25.7 ps setup and
+10 ps hold on global routes. Detailed routing was clean after nine
iterations (1 h 55 min, 42.6 GB on 12 threads), and the threshold-swap ECO
left `eth` at +6.3 ps and `otn` at +40.3 ps at SS on the extracted route.
`make final` took 3 h 12 min after the global-route step, and `make signoff`
gave SIGNOFF FAIL. Its failures are listed under *Open items*. The crossing
entry that named the chain end of earlier layouts (a request FIFO word) now
names trial 20's (a ring node register), and the crossings check alone
then passes.

## Release 1.0

Release 1.0 is commit 9eebbeb (tag `v1.0`). It holds the RTL, the
testbench with its reference model, the constraints of the three modes, the
flow from synthesis to GDS with its routed threshold-swap ECO, the sign-off
configuration, the hand-off views and their read-back, and the integration
notes (doc/integration.rst). From a clone with an empty build folder on this
machine (15 cores, 47 GB), `make final` took 3 h 36 min 45 s (43.1 GB peak,
run at 6094c8b, whose flow inputs 9eebbeb keeps) and
`make signoff` then took 54 min 30 s (13.8 GB peak) for the whole
sign-off run with its record, the own checks of the layout, the views, their
read-back and the picture (runs/release-1.0.rst). The layout is the same
as trial 16b's: every figure of the route, the ECO and the sign-off run
repeated (runs/trial-16.rst). The ECO scripts of that layout stay in the
tree outside `make final` and CI: `make eco-clock` (trial 18) and `make eco`
(trial 12) run at commit e741e6d, the last commit whose RTL and flow give
release 1.0's layout.

* `signoff run --record`: SIGNOFF OPEN (27 groups pass; open: clocks). Every group passes or has nothing
  to judge except the clocks group, whose clock slew items at TT fail under
  their pending row.
* `signoff run --release`: SIGNOFF FAIL (28 groups pass; failed: clocks).
  The release bars allow nothing open, so the clock slew items that stand
  in signoff/pending fail it. Its record group finds the figures equal to
  runs/signoff.csv.
* Own checks on the layout: scan shift through all 16 chains, the latency check, the floorplan check, the views and all 90 read-back comparisons pass; the clock tree check fails on insertion and skew, and the mode switch on the routed netlist fails on the pulse floor, as listed below.

The listed misses are the clock tree (insertion, skew and clock slew), the
mode switch's pulse floor, the size, placed setup against its aim, a routed
ECO that adds cells, and lost corrections at D = 1. Each is under *Open
items* with its figure and in signoff/pending.

## Targets

Figures are from trial 20, the layout of the present RTL (flow inputs of
commit c1801ba), and its sign-off run, unless the row names another run.
Trial records are in runs/.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, TT and FF, three modes | met, 30 ps uncertainty | met; worst slack +6.3 ps (`eth`, SS), `otn` +40.3 ps, `shift` +461.9 ps | trial 20 | c1801ba |
| Hold at SS, TT and FF, three modes | met, 8 ps uncertainty | **miss**: `shift` at FF -0.586 ps on one of 42,252 endpoints (`scan_in[7]` to the first flop of chain 7); `eth` and `otn` +5.2 ps at FF | trial 20 | c1801ba |
| West input delay | 424 ps `eth`, 550 ps `otn` | in the constraints, met in the setup and hold above | trial 20 | c1801ba |
| East output delay | 376 ps `eth`, 400 ps `otn` | as above | trial 20 | c1801ba |
| Ring ports | half the ring period | as above | trial 20 | c1801ba |
| Slew and capacitance | Liberty and sign-off limits | **miss**: 26 pins at SS and 40 at FF over the 0.32 ns slew limit, up to 0.390 ns, loads of one buffered select net; no pin over the capacitance limit | trial 20 | c1801ba |
| Clock slew | 60 ps at TT (sign-off) | met in every mode | trial 20 | c1801ba |
| Core clock insertion | 350 ps from either pin | **miss**: 420.2 ps from `clk_eth`, 423.5 ps from `clk_otn` (`make final-checks`, derated) | trial 20 | c1801ba |
| Core clock skew | 80 ps | **miss**: 152.3 ps in `eth`, 151.1 ps in `otn`; sign-off's port skew misses on one or two context registers (83.7 ps at SS against 47 ps) | trial 20 | c1801ba |
| Latency | D rounds plus at most 14 cycles, same in both modes | 10D + 14 cycles for every block at D = 1 and D = 10 across swaps, in the bench and the gate-level runs (`make latency`); the same after a switch to OTN and back (290 of 290 rows) | release 1.0 | 9eebbeb |
| Scheduler pick | one cycle | a crossbar with registered selects in LA1 (specification, *Release order and pick*), met in the setup above | release 1.0 | 9eebbeb |
| Throughput, 40 slots assigned | 100% | 100% (`bench_throughput_pct`), at `CLIENTS` = 20 only | sign-off run of trial 20 | 2c56823 |
| Instances | about 50,000 plus eight SRAMs | **miss**: 136,437 cells after synthesis at `CLIENTS` = 20, and eight `fakeregfile_128x64`; the sign-off size check counts 119,085 against at most 75,000 | trial 20 | c1801ba |
| Outline | 1.5:1, long side west to east, 54% starting utilization | 238.750 x 159.895 um (1.49:1), frozen with the RTL (the limits hold the die to 38,175 um2); the present synthesis starts at 55.6%, places at 59.0% and is 61.3% utilized when routed | trial 20 | c1801ba |
| Pin sides | data west and east, clocks west, ring north, test south | floorplan check passes on the routed block | trial 20 | c1801ba |
| Routing layers | signals on M1 to M7 | no signal above M7; global routing without overflow, detailed routing clean after nine iterations; **miss**: the GDS has one short of VSS to a signal net and two M4 bend markers at one spot | trial 20 | c1801ba |
| Static IR drop | 3% per rail, 3 mW per SRAM | 2.61% on VDD, 2.38% on VSS, sources at the chip's 50 um crossings (typical-only SRAM power, so an estimate for the macros); 130 mW | trial 20 | c1801ba |
| SLVT share | at most 32% of cells | 19.0% (25,981 of 136,654 cells) | trial 20 | c1801ba |
| Scan | full scan, 16 chains | shift passes through all 16 chains on the routed netlist (`make scan-sim`) | trial 20 | c1801ba |
| Mode switch | no pulse under 470.588 ps, resume at the programmed latency | **miss**: steady Ethernet runs low for 468.963 ps at SS and high for 470.093 ps at FF on the routed netlist (release 1.0: 468.675 and 470.490 ps, with both switches clean and traffic resuming at 10D + 14); the RTL passes over ten seeds | trial 20 | c1801ba |
| Resets | each reset alone in mid-traffic, access in the first cycle after | bench run `resets` passes on the RTL and the routed netlist (gate-level runs) | release 1.0 | 9eebbeb |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | sign-off run of trial 20 | 2c56823 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 | sign-off run of trial 20 | 2c56823 |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | CI | 9eebbeb |

## Open items

Each also stands in signoff/pending with its figure.

* Faults of trial 20's route. The sign-off run of the present layout fails
  on one short of VSS to a select net (net22906) on M4 near x 190.43,
  y 77.23 um, where the DRC deck also marks two M4 bends, although the
  detailed router reported no violation; on slew at 26 pins at SS and 40 at
  FF, up to 0.390 ns against 0.32 ns, loads of the buffered `la2_version`
  select of PTP lane 3 (97 gate inputs on one SLVT `BUFx10`); and on hold in
  shift at FF, -0.586 ps from `scan_in[7]` to the first flop of chain 7,
  which the threshold-swap ECO has no cell to slow. Each needs a routed ECO
  that adds cells or reroutes a net (below, *Routed ECO with new cells*).
* Comparison with the RTL. Sign-off's comparison of trial 20's final
  netlist with the RTL finds 9 registers that differ (`late_patch_count`,
  the context's `la3_field_select` and `la3_power_select` of lanes 1 to 3,
  `la3_last`, `la3_same_previous`), 7,111 whose fan-in it could not match,
  and 16 macro inputs, with 106 RTL and 31 netlist registers left without a
  partner. The comparison with the synthesized netlist passes, and every
  bench run passes on the final netlist from three random starts and from
  all ones. The cause is not yet found.
* Clock tree. Routed insertion 420.2 ps and skew 152.3 ps against 350 and
  80 ps (trial 20, derated; trial 16b read 380.4 ps and 117.5 ps), and
  sign-off's port skew misses on one or two context residence registers
  (83.7 ps at SS against 47 ps). Clock slew at TT now passes. The late end
  is the gated subtrees of the context registers. Three attempts have
  missed: trial 14's tree (462.5 ps, 186.6 ps, 324 slew pins up to
  350.9 ps), the tree of trials 15b, 16b and 20, and trial 17's split of the
  wide leaves into copies at their registers, which passed clock slew at
  sign-off but left the gate roots driving copies up to 136 um apart
  (280 ps slew at their inputs, insertion 468.0 ps, skew 202.5 ps, port
  skew 71 ps on one register) and crowded ten level-two buffers into a
  spot that detailed routing did not finish (runs/trial-17.rst). A fourth
  attempt mends the slow leaves on the routed block instead (`make
  eco-clock`, trial 18): on trial 16b's route the route of the 275 touched
  nets with every other wire held still had 1,277 violations after two
  iterations and was stopped (runs/trial-18.rst).
* Global-route tool fault. This build's incremental global router can stop
  with GRT-0183 (heap underflow in its 3D maze stage) inside `repair_design`
  on a net that the repair made, and trial 19 also met GRT-0228 (edge usage
  wrapped to 65,535) after a fresh route. The OpenROAD issue *GRT: heap
  underflow during 3D maze routing* describes the first; later OpenROAD
  versions restore the edge instead of stopping. When the router stops
  inside or after the repairs, the setup session legalizes what it placed
  and hands the block to a session of its own that routes it afresh and
  repairs again (`flow/setup_grt_reroute.tcl`, up to three rounds). In
  trial 20 it stopped once, and the first round of the hand-off finished
  the stage.
* Mode switch on the routed netlist. The floor equals the source's own half
  period, so any duty-cycle distortion between the `clk_eth` pin and the mux
  output fails one pulse. At SS the repeater and the clock gate fall slower
  than they rise (about +1.9 ps in all), and at FF the balance turns over
  (about -0.1 ps); the matched NOR and inverter root takes back about 2 ps.
  Since the residues of the two corners have opposite signs, no choice of
  cells on this path meets the floor at both.
* Size. 136,437 cells, and the sign-off size check fails (119,085 counted
  against at most 75,000). The look-ahead line (35,400 cells as a circular
  buffer of 20 rows; not measured apart as a shift register) and the client
  contexts (32,800 at 20 clients) dominate; the specification's Sizes section gives
  the breakdown. Coming near 50,000 needs another architecture for these
  two units.
* Routed ECO with new cells. Slew buffers and delay cells on a routed block
  need an incremental detailed route, and the one of `make eco` works over
  the whole block in batches: 38.1 GB and 37,361 violations after its first
  iteration (trial 12). The route of `make eco-clock` reads the block from
  its DEF and holds every other wire (trial 18, under *Clock tree*); it
  converges slowly. The threshold-swap ECO in `make final` needs none.
* Late patches. Two blocks of a client arrive 10 cycles apart, plus the
  rows that a swap moves the client later, plus the cycles that `west_valid`
  is low between its rounds. Beyond the look-ahead reach, 16 cycles at D = 1
  and 26 at D >= 2, a frame loses its correction (it leaves unmodified) or
  ends with an error block, counted in `LATE_PATCHES`. At D = 1 a swap of
  four rows with the normal pause of three cycles already does this. No
  frame leaves with a wrong FCS.
* The residence adds the fixed interval from the residence stage to the east
  pin at the mode's nominal period, which is off by up to 3.0 ps at 100 ppm.
* Two mutants survive: the scan term of a mux reset synchronizer, which no
  zero-delay functional run can show, and `regs.reply_valid` stuck at 0 in
  the request-ready logic. The second lets the register unit take a queued
  access one core cycle sooner (one access every three core cycles instead
  of four) and changes nothing else: the held reply leaves on the same edge,
  and with at most four accesses outstanding the reply FIFO always has room.
  Its only trace is the cycle on which a reply leaves the ring node, which
  the specification leaves free, so no bench run written from it can tell
  the two apart. It stays a listed survivor. The saturation of
  `LATE_PATCHES` is the one line that coverage does not reach.
* The SRAM has only a typical Liberty view; timing through it is an estimate.
* Icarus cannot parse the RTL (packed array parameters), so the four-state
  run is on the synthesized netlist.

## Tools

The project needs the installed `signoff` command (sign-off is its verdict
alone), Verilator, Icarus Verilog, Yosys with `read_slang`,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout's Python module for the
picture, jemalloc (Debian package `libjemalloc2`), which the route step
preloads when it is installed, and, for `make model` only, the Debian package
`rumur`.

Detailed routing of the whole block is the largest step in memory. On 12
threads under jemalloc it peaked at 42.1 GB in release 1.0 (2 h 1 min), at
45.5, 43.9, 43.4 and 42.3 GB in trials 14, 15b, 16b and 17, at 45.3 GB in
the first iteration alone of trial 19's circular line, and at 42.6 GB on the
present RTL (trial 20, 1 h 55 min), on a machine of 47 GB with a swap file
of 32 GB that was made by hand and that the repository does not create. The
route therefore needs a 48 GB machine at 12 threads. Each thread adds about
2.3 GB to a base of about 16 GB (32 GB on 7 threads in trial 9), so a
smaller machine needs a lower `ROUTE_THREADS`, at the cost of time. The
routed ECO's incremental route (`make eco`) peaked at 38 GB on 8 threads.

## Test

    make check

validates the sign-off configuration, lints the RTL, runs `signoff` on the
lock, the design, the testbench and its coverage, and the mutants, runs the
ring FIFO bench and the core clock mux simulation (which must also fail a mux without handshake, tests/cases), takes the flow through
placement with its stop checks, runs the four-state simulation of the
synthesized netlist, holds the placed design to the floorplan and scan
targets (flow/check_floorplan.tcl) and runs `signoff --early` on the placed
database. The checks of the sources and those of the flow run side by side,
and the gate fails if either half fails (seen with the flow's half made to
fail alone). On this machine, from a clean clone with an empty HOME,
`.ci/run` took 23 min 57 s at commit 66e6c13, most of it
synthesis and placement. CI runs it on a clean checkout.

Beyond CI, `make cts`, `make grt`, `make route` and `make final` take the flow
on to the clock tree, global and detailed routing and the GDS (`make route`
first runs the repair sessions on the global routes, and `make final` the
threshold-swap ECO on the routed block before the finish stage), `make eco`
runs the routed ECO with new cells (its repair sessions work; its route has
not yet finished, so `make final` leaves it out), `make eco-clock` runs the
ECO of the slow clock leaves (not in `make final`, runs/trial-18.rst), `make tree-checks` times the
tree step's database and holds it to the clock targets, and `make signoff`
runs the whole `signoff run --record` (which writes its figures to
runs/signoff.csv) and, beside it, the project's own checks of the layout, each
of which runs even when another fails: clock insertion, skew and SLVT share
(flow/check_final.tcl), the floorplan check on the routed database, the scan
shift through all chains (`make scan-sim`), the mode switch on the RTL and the
routed netlist with SDF at SS and FF (`make mode-switch`), the hand-off views
and their read-back (`make views readback`) and the picture of the routed
block. The latency check (`make latency`), which reads the sign-off run's
bench logs, comes after it. `make placed-timing` reports placed timing per
line mode, `make power-sources` prints the supply sources of the sign-off
configuration, and `make model` runs the Murphi models.
`make views` writes the hand-off views of the routed block (GDS, abstract
LEF, netlists, SPEF, a timing model for each mode and corner, and the
constraints), as the integration notes (doc/integration.rst) describe, and
`make doc/layout.png` draws the routed block. `make readback` reads the
views back as chip integration would (tests/readback.tcl): a small top
around the abstract and each timing model, placed and timed, against the
routed block's own timing of the same ports. All 90 comparisons pass on
release 1.0's layout. On trial 16b's layout, the same, its 90 comparisons in the three modes at SS, TT and FF
agree within 7.9 ps with the top's edges at the pins and within 3.7 ps with
sharp edges (runs/trial-16.rst, "Views and read-back").

The design is flat, so there is no hierarchy to time flat.

`build/` is where every result goes; it may be a link to a cache folder.
Steps are redone when a source's content changes, not its date: at the start
of each `make`, flow/source_dates.py gives every source file whose content
equals its record in `build/source_dates.tsv` its recorded date back, so that
neither this Makefile nor the flow's own makefiles redo a step for a file that
was only touched or checked out again (seen on a copy of trial 16b's build:
touching the RTL and the flow scripts made the flow's make want synthesis
again, and after the script it wanted nothing). A record line that does not
parse stops make (seen once). Results that a step writes are still judged by
date.
