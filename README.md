# Stonecrop-FTS

Stonecrop-FTS is the FlexE client demultiplexer and PTP timestamp shim of one
200G FlexE group in a transport router line chip. Four 66b blocks a cycle
arrive on the west port in calendar order, wait in four SRAM banks for a
programmed dwell of D rounds, and leave on the east port tagged with their
client, exactly 10D + 14 cycles later. IEEE 1588 event messages get their
residence time added to the correctionField and their FCS patched on the way.
The block is flat, one level `stonecrop_fts`, in ASAP7 at 1,062.5 MHz (SS,
0.63 V, 100 C), with eight `fakeregfile_128x64` macros, for the modes `eth`,
`otn` and `shift`. It is **not signed off**. Its layout, trial 21 with a
routed fix ECO, gives SIGNOFF OPEN: every sign-off group passes but the size
check, which stands under its pending row. The core clock insertion and
skew and the mode-switch pulse floor, which the own checks measure, also
miss their targets (see *Open items*).

![routed block](doc/layout.png)

The routed block of trial 21 after its fix ECO (`make doc/layout.png`;
doc/layout_placed.png shows its placement). Registers are
coloured by unit: blue the look-ahead line, orange the client contexts,
purple the PTP lanes, green the release path, yellow the write side, red the
register unit. Other cells are grey and the eight macros black. West is left.

## Present layout

The look-ahead line is a shift register of 25 places behind its entry
register. A row stays 26 cycles at D >= 2 and 16 at D = 1, which is also
the reach of a write-back. Its exit select reads the release path's stay
flag. The block synthesizes to 136,461 cells and starts at 55.6% of the
frozen core. The twelve bench runs, coverage (99.8% of lines, 99.7% of
branches) and the mutants (29 of 30, 19 of 20) pass.

The layout is trial 21 (runs/trial-21.rst), built by `make final`. It is
placed at 59.0% with `eth` at -51.3 ps (paths into the lane writers'
correction registers). Global routing needs 16 extra iterations, the setup
session on global routes ends at +14.8 ps, and detailed routing is clean
after nine iterations (1 h 30 min, 42.1 GB on 12 threads). Two routed ECOs
follow. The threshold-swap ECO keeps every wire. The fix ECO splits three
nets that the route left over a slew limit, a select net at FF and two
clock leaves at TT, with three new buffers and nine nets routed again from
the DEF while every other wire is held (runs/trial-21.rst, section *Fix
ECO*). `make signoff` then gives SIGNOFF OPEN: 27 groups pass, among them
the comparison of the final netlist with the RTL, and the size check stands
under its pending row (see *Open items*). Of the own checks, the floorplan
check, the scan trace and shift through all 16 chains, the views and their
read-back (90 of 90 comparisons) and the latency check pass, and the core
clock check and the mode switch on the routed netlist fail as listed.
`make signoff` took 56 min 55 s, with another flow run beside it.

The fix ECO's edits name cells of one layout. The version that mends trial
20's layout (a VSS short, a select net, a scan-in hold path and two chain
ends' clocks) runs at commit 94995ba, whose RTL and flow give that layout.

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

Figures are from trial 21 after its fix ECO (trial 21b), the layout of the
present RTL (flow inputs of commit 94f07e0), and its sign-off run, unless the row
names another run. Trial records are in runs/.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, TT and FF, three modes | met, 30 ps uncertainty | met; worst slack +5.0 ps (`eth`, SS), `otn` +45.1 ps, `shift` +572.2 ps | trial 21b | 94f07e0 |
| Hold at SS, TT and FF, three modes | met, 8 ps uncertainty | met; worst slack +2.2 ps (`shift`, FF), +5.3 ps at FF in the line modes, +11.8 ps at SS | trial 21b | 94f07e0 |
| West input delay | 424 ps `eth`, 550 ps `otn` | in the constraints, met in the setup and hold above | trial 21b | 94f07e0 |
| East output delay | 376 ps `eth`, 400 ps `otn` | as above | trial 21b | 94f07e0 |
| Ring ports | half the ring period | as above | trial 21b | 94f07e0 |
| Slew and capacitance | Liberty and sign-off limits | met; worst slew 0.2665 ns at SS against 0.32 ns, worst load 14.1 fF at FF against 23.04 fF | trial 21b | 94f07e0 |
| Clock slew | 60 ps at TT (sign-off) | met; 59.6 ps on a context register | trial 21b | 94f07e0 |
| Core clock insertion | 350 ps from either pin | **miss**: 423.4 ps from `clk_eth`, 401.9 ps from `clk_otn` (`make final-checks`, without derates) | trial 21b | 94f07e0 |
| Core clock skew | 80 ps | **miss**: 109.5 ps in `eth`, 107.9 ps in `otn`; sign-off's port skew is met (29.3 ps at SS against 47.05 ps) | trial 21b | 94f07e0 |
| Latency | D rounds plus at most 14 cycles, same in both modes | 10D + 14 cycles for every block at D = 1 and D = 10 across swaps (24 and 114 cycles), in the bench and the gate-level runs (`make latency`); the same after a switch to OTN and back (290 of 290 rows at SS in the mode-switch run) | trial 21b | 94f07e0 |
| Scheduler pick | one cycle | a crossbar with registered selects in LA1 (specification, *Release order and pick*), met in the setup above | release 1.0 | 9eebbeb |
| Throughput, 40 slots assigned | 100% | 100% (`bench_throughput_pct`), at `CLIENTS` = 20 only | sign-off run of trial 21b | 94f07e0 |
| Instances | about 50,000 plus eight SRAMs | **miss**: 136,461 cells after synthesis at `CLIENTS` = 20, and eight `fakeregfile_128x64`; the sign-off size check counts 119,053 against at most 75,000 | trial 21b | 94f07e0 |
| Outline | 1.5:1, long side west to east, 54% starting utilization | 238.750 x 159.895 um (1.49:1), frozen with the RTL (the limits hold the die to 38,175 um2); the present synthesis starts at 55.6%, places at 59.0% and is 60.9% utilized when routed | trial 21b | 94f07e0 |
| Pin sides | data west and east, clocks west, ring north, test south | floorplan check passes on the routed block | trial 21b | 94f07e0 |
| Routing layers | signals on M1 to M7 | no signal above M7; global routing without overflow, detailed routing clean; the GDS passes sign-off's DRC, LVS and routing checks | trial 21b | 94f07e0 |
| Static IR drop | 3% per rail, 3 mW per SRAM | 2.61% on VDD, 2.38% on VSS, sources at the chip's 50 um crossings (typical-only SRAM power, so an estimate for the macros); 130.0 mW | trial 21b | 94f07e0 |
| SLVT share | at most 32% of cells | 19.2% (26,021 of 135,401 cells) | trial 21b | 94f07e0 |
| Scan | full scan, 16 chains | 20,769 scan flops, 1,298 or 1,299 to a chain; shift passes through all 16 on the routed netlist (`make scan-sim`) | trial 21b | 94f07e0 |
| Mode switch | no pulse under 470.588 ps, resume at the programmed latency | **miss**: steady Ethernet runs low for 464.875 ps at SS and 466.627 ps at FF on the routed netlist, with both switches clean and traffic resuming at 10D + 14 (290 of 290 rows at SS); the RTL passes over ten seeds | trial 21b | 94f07e0 |
| Resets | each reset alone in mid-traffic, access in the first cycle after | bench run `resets` passes on the RTL and the routed netlist (gate-level runs) | release 1.0 | 9eebbeb |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches | sign-off run of trial 21b | 94f07e0 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 | sign-off run of trial 21b | 94f07e0 |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | CI | 9eebbeb |

## Open items

Each also stands in signoff/pending with its figure.

* Clock tree. Routed insertion 423.4 ps from `clk_eth` and 401.9 ps
  from `clk_otn`, skew 109.5 ps and 107.9 ps, against 350 and 80 ps
  (trial 21 after its fix ECO, without derates). Release 1.0 (trial 16b)
  read 380.4 ps and 117.5 ps in `eth`, and trial 20b 420.2 ps and 152.3 ps:
  skew is now better than release 1.0's, insertion worse. Two causes
  stand. On the route before the fix ECO the tree below the mux root was
  295.6 ps deep at the latest register in `eth` (trial 20: 321.7 ps), where
  the tree step had estimated the whole insertion at 352.7 ps on
  placement. And both nets of the `clk_eth` branch ahead of the mux carry
  vertical detours on M5 that they did not have in trial 20, which cost
  30.7 ps between the pin and the mux root (runs/trial-21.rst, *Routed
  clock tree*). Attempts that missed:
  trial 14's tree (462.5 ps, 186.6 ps), the tree of trials 15b, 16b and 20,
  trial 17's split of the wide leaves into copies at their registers
  (468.0 ps, 202.5 ps), a routed ECO of the slow leaves (`make eco-clock`,
  trial 18, whose route did not finish), trial 20's context gates moved
  one level up the routed tree (447.1 ps, 179.2 ps, hold broken at FF), and
  on trial 21's placement a buffer of its own for each context gate, fed
  from the tree net that matched its registers to the free median (374.2 ps
  and 92.1 ps at the tree step, against 352.7 ps and 58.3 ps for the
  flow's tree, which was kept).
* Placed setup. Trial 21 placed at -51.3 ps in `eth` (TNS -156.4 ps, 8
  endpoints) against the aim of -20 ps, on paths into the lane writers'
  `following_correction` registers (trial 20: -35.1 ps, TNS -1,532.7 ps,
  from the core reset's synchronizer). The routed block meets setup.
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
  the stage; in trial 21 it did not stop.
* Mode switch on the routed netlist. Steady Ethernet runs low for
  464.875 ps at SS and 466.627 ps at FF against the floor of 470.588 ps
  (trial 21 after the fix ECO; release 1.0 read 468.675 ps low at SS and
  470.490 ps high at FF, trial 20b 468.962 ps and 470.092 ps), with both
  switches clean and traffic resuming at 10D + 14 cycles. The floor equals
  the source's own half period, so any duty-cycle distortion between the
  `clk_eth` pin and the mux output fails one pulse. The `clk_eth` path to
  the mux output falls 5.7 ps slower than it rises at SS and 4.0 ps at FF,
  more than in trial 20, and both nets of that branch carry the detours
  named under the clock tree item. Since the residues of the two corners
  had opposite signs in trial 20, no choice of cells on this path meets the
  floor at both.
* Size. 136,461 cells, and the sign-off size check fails (119,053 counted
  against at most 75,000). The look-ahead line (31,238 cells) and the client
  contexts (38,674 at 20 clients) dominate, measured in a mapping with the
  hierarchy kept; the specification's Sizes section gives the breakdown.
  Coming near 50,000 needs another architecture for these two units.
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
the first iteration alone of trial 19's circular line, at 42.6 GB in
trial 20 (1 h 55 min), and at 42.1 GB on the present RTL (trial 21,
1 h 30 min), on a machine of 47 GB with a swap file
of 32 GB that was made by hand and that the repository does not create. The
route therefore needs a 48 GB machine at 12 threads. Each thread adds about
2.3 GB to a base of about 16 GB (32 GB on 7 threads in trial 9), so a
smaller machine needs a lower `ROUTE_THREADS`, at the cost of time. The
route of the fix ECO, which holds every untouched wire, peaked at 11.0 GB
on 12 threads (3 min 3 s, trial 21).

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
fail alone). CI runs it on a clean checkout with an empty HOME. A run of
it on a clean clone at commit fa56508, whose RTL and flow up to placement
are the present ones, with an empty HOME on this machine, passed in
21 min 49 s, most of it synthesis and placement.

Beyond CI, `make cts`, `make grt`, `make route` and `make final` take the flow
on to the clock tree, global and detailed routing and the GDS (`make route`
first runs the repair sessions on the global routes, and `make final` the
threshold-swap ECO and the fix ECO on the routed block before the finish
stage), `make eco` and `make eco-clock` are release 1.0's ECO scripts (see
*Release 1.0*), `make tree-checks` times the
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
