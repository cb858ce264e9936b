# Stonecrop-FTS

Stonecrop-FTS is the FlexE client demultiplexer and PTP timestamp shim of one
200G FlexE group in a transport router line chip. Four 66b blocks a cycle
arrive on the west port in calendar order, wait in four SRAM banks for a
programmed dwell of D rounds, and leave on the east port tagged with their
client, exactly 10D + 14 cycles later. IEEE 1588 event messages get their
residence time added to the correctionField and their FCS patched on the way.
The block is flat, one level `stonecrop_fts`, in ASAP7 at 1,062.5 MHz (SS,
0.63 V, 100 C), with eight `fakeregfile_128x64` macros, for the modes `eth`,
`otn` and `shift`.

![routed block](doc/layout.png)

The picture is the routed block of trial 15b (runs/trial-15.rst), made by the
commands of `make doc/layout.png`: registers coloured by unit (blue the
look-ahead line, orange the client contexts, purple the PTP lanes, green the
release path, yellow the write side, red the registers), other cells grey,
the eight macros black. West is left. doc/layout_placed.png is the same
layout after placement.

## State

The RTL, the testbench with its reference model, the constraints of the three
modes, the flow to GDS, the hand-off view scripts and the integration notes
(doc/integration.rst) are in place. The block is **not signed off**.

The last layout signed off whole is trial 14's (runs/trial-14.rst), the first
on the west floorplan: the whole `signoff run --record` on its GDS ran in
`eth`, `otn` and `shift` at SS, TT and FF and gave SIGNOFF FAIL. Its detailed
route converged with no violations. LVS, the DRC deck, the router rules,
equivalence, crossings, the bench, the gate-level runs, mutants and coverage
pass, static IR drop passes at 2.61% and 2.38%, and every scan input has its
port buffer. Setup missed by 885 ps in `eth` and 826 ps in `otn` at SS, hold
by up to 50 ps at FF in every mode, 359 pins broke the slew limit and 5 the
capacitance limit, and the RTL comparison (`rtl`) failed.

Trial 15 (runs/trial-15.rst) found and removed two of those causes:

* The setup, slew and capacitance misses lay on nets that the shift repair
  session's full second global route had detoured after the line modes were
  repaired. `make route` now runs the shift session first and repairs the
  line modes last, on the routes that detailed routing follows. On trial
  14's routes that session took the line modes from -773.0 ps (629
  endpoints) and 210 slew misses to -1.8 ps with one slew miss.
* The RTL comparison failed because Yosys widened the release path's `pick`
  array into one word and renamed twelve select registers. Synthesis now
  maps register arrays word by word; a new synthesis passes the comparison
  (19,192 registers proved, 361 on random runs with no difference). Trial
  15's layout still carries trial 14's synthesis, so its netlist does not.

Trial 15b routed trial 14's placement and tree with the new session order
(0 violations after eight iterations). Sign-off's slack and electrical
groups, run alone on it, read setup -65.8 ps in `eth` and -6.8 ps in `otn`
at SS, met at TT and FF, hold -4.1 ps at FF on one scan link, 51 pins over
the slew limit at SS (66 at FF) and none over the capacitance limit. The
whole `signoff run --record` was not made on it, so its other checks are
trial 14's; the clock tree, which is trial 14's, still misses at 453.2 ps
and 176.7 ps.

The flow repairs shift hold and slew with a margin, then setup of the line
modes, on the global routes before detailed routing (`flow/shift_hold.tcl`,
`flow/setup_grt.tcl`, run by `make route`). The scan chains are stitched per
clock group, which took the tree step's hold buffers from 5,618 to 2,444 and
let global routing converge. A routed ECO stage (`make eco`) repairs shift
hold, slew and setup on a routed block, but its incremental route has not
finished within the memory of this machine (runs/trial-12.rst), so `make
final` does not run it.

The outline is frozen at 238.750 x 159.895 um (die_area_um2 = 38,174.9, the
specification's limit), set by the flow rather than derived from the
synthesized area. The RTL synthesizes to 142,359 cells and 21,002 um2.
Figures below come from the runs named, whose records are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Instances | about 50,000 | 142,359 cells after synthesis at `CLIENTS` = 20 (miss; the `size` check passes, since the limits allow 1.5 times 100,000) | synthesis at d1b4bd0 |
| Setup at SS, placed, `eth` (941 ps) | met; about -20 ps at placement | WNS -25.1 ps, TNS -134.0 ps | trial 14 |
| Setup at SS, placed, `otn` (1,000 ps) | met; about -20 ps at placement | met | trial 14 |
| Setup at SS after the tree (placement parasitics) | met | +1.5 ps after the tree's setup repair, hold at its 10 ps margin with 2,444 buffers (5,618 in trial 13d) | trial 14 |
| Setup on global routes, SS | met | trial 15b's setup session, last before detailed routing: -773.0 ps (629 endpoints) on the shift session's routes, -1.8 ps after slew and setup repair; trial 14: -239.2 ps on the first routes, -2.4 ps after repair, shift hold -79.0 ps before its session and +9.6 ps after | trials 14 and 15b |
| Setup at SS, signed off | met | eth WNS -65.8 ps, 297 endpoints, TNS -3.66 ns; otn WNS -6.8 ps, 2 endpoints; met at TT and FF (trial 14: -885.4 and -826.4 ps) | trial 15b, sign-off's slack group alone |
| Hold at SS, TT and FF, three modes | met | met at SS and TT; -4.1 ps at FF in every mode on one endpoint, a scan link between context residence registers | trial 15b, sign-off's slack group alone |
| Slew and capacitance | Liberty and sign-off limits | 51 pins over 320 ps at SS and TT, 66 at FF, up to 358.7 ps; no pin over the capacitance limit | trial 15b, sign-off's electrical group alone |
| Global routing | no overflow | 0 overflow after 23 extra iterations, M2 at 70.7% of its derated capacity | trial 14 |
| Detailed routing | clean | 0 violations after eight iterations (3 h 8 min, 43.9 GB on 12 threads); sign-off's LVS, DRC deck and router rules passed on trial 14's route | trial 15b; trial 14, sign-off at 5daa6de |
| West input delay | 424 ps eth, 550 ps otn | in the constraints; judged by the sign-off timing above | trial 14 |
| East output delay | 376 ps eth, 400 ps otn | as above | trial 14 |
| Core clock insertion | 350 ps from either pin | 453.2 ps from `clk_eth`, 455.0 ps from `clk_otn` on the routed, extracted layout (`make final-checks`, no derates); 383.7 ps at the tree step | trial 15b |
| Core clock skew | 80 ps | 176.7 ps routed; 104.3 ps at the tree step | trial 15b |
| Latency | 10D + 14 cycles, every block | every block at D = 1 and D = 10 across swaps, in the bench and in the gate-level runs of trial 14's sign-off run (`make latency`: LATENCY PASS) | trial 14, sign-off at 5daa6de |
| Throughput, all 40 slots assigned | 100% | 100% (`bench_throughput_pct`) | bench, workload run |
| Outline | 1.5:1, 54% starting utilization | 238.750 x 159.895 um (1.49:1), frozen | trial 14 |
| Static IR drop | 3% per rail | VDD 2.61%, VSS 2.38% with the sources at the chip's 50 um crossings (typical-only SRAM power, so an estimate for the macros) | trial 14, sign-off at 5daa6de |
| SLVT share | at most 32% of cells | 17.3% of 143,103 cells, routed | trial 15b |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | trial 14's sign-off run, before the resets run was extended (not run since) |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 | trial 14, sign-off at 5daa6de |
| Scan | 16 chains, every flop but the mux selects | 19,341 flops on 16 chains of 1,208 or 1,209, stitched per clock group, each with a port buffer at both ends; shift passes on the routed netlist (`make scan-sim`) | trial 14 |
| Mode switch | no pulse under half the Ethernet period, resume at the programmed latency | RTL passes over ten seeds (shortest pulses 470.588 ps, the source's half period); trial 9's routed netlist with the OR root failed on pulse width (low 425.1 ps at SS); Icarus on trial 14's routed netlist with SDF at SS ran 2 h 7 min without finishing the first phase and was stopped, so the NOR and inverter root is not yet judged routed | RTL at 358f27a; trial 9 routed |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | CI |

Open items (each also stands in signoff/pending with its figure):

* Setup, hold and slew on the routed layout (trial 15b): -65.8 ps in `eth` at
  SS on 297 endpoints from the context read's client match into the held
  residence, which the setup session had left at -1.8 ps on global routes;
  -4.1 ps of hold at FF on one scan link; 51 slew pins within 12% of the
  limit. A routed ECO would take these, but its route has not finished.
* Clock tree. Routed insertion 462.5 ps and skew 186.6 ps (trial 14, no
  derates) against 350 and 80 ps. The late end is the gated leaves of the
  context residence registers in the south-west corner, about 180 um from
  the mux at the core's centre. A script with SLVT gates, `BUFx16f` below
  them, one branch level fewer and wide leaves split (trial 15a) read 354.2
  ps and 104.1 ps at the tree step and 371.8 ps at its latest register on
  global routes without extra iterations (trial 14's tree: 403.3 ps), but
  the full global route's 45 congestion iterations detoured its clock nets
  and left hold at -216.9 ps, so it is not in the flow. The hold misses at
  TT and FF follow from this skew.
* RTL comparison. The cause is found and fixed in synthesis (register arrays
  mapped word by word); the routed layouts so far carry the older synthesis,
  whose twelve renamed `pick` registers fail the check.
* Size. The look-ahead line (35,400 cells) and the client contexts (32,800 at
  20 clients) dominate; the specification's Sizes section gives the breakdown.
  Coming near 50,000 needs another architecture for these two units.
* Routed ECO. Its incremental detailed route works over the whole block in
  batches: 38.1 GB and 37,361 violations after its first iteration.
* Mode switch on the routed netlist. The floor equals the source's own half
  period, so any duty-cycle distortion on the path to the mux output fails
  it. The matched root takes most of it away; the repeater and clock gate
  ahead of it leave an estimated 1 to 3 ps. Icarus with SDF on the whole
  routed netlist did not finish the first phase of the run in 2 h 7 min, so
  the simulation needs a faster form before it can be read.
* At D = 1 the look-ahead reaches 16 cycles. A frame in flight across a
  calendar swap that moves its client seven or more rows later loses its
  correction (it leaves unmodified) or ends with an error block, counted in
  `LATE_PATCHES`; a pause of `west_valid` longer than six cycles between
  rounds can do the same to a client with one slot. No frame leaves with a
  wrong FCS. A lost correction stays a listed miss until a shorter pipeline
  at D = 1 removes it.
* The residence adds the fixed interval from the residence stage to the east
  pin at the mode's nominal period, which is off by about 2.3 ps at 100 ppm.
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

Detailed routing of the whole block is the largest step in memory: 45.5 GB
resident at its peak on 12 threads under jemalloc (trial 14, 2 h 3 min; 43.9
GB and 3 h 8 min in trial 15b, with other jobs beside it), on a
machine of 47 GB, with a swap file of 32 GB that was made by hand and that the
repository does not create. The route therefore needs a 48 GB machine at 12
threads. Each thread adds about 2.3 GB to a base of about 16 GB (32 GB on 7
threads in trial 9), so a smaller machine needs a lower `ROUTE_THREADS`, at
the cost of time. The routed ECO's incremental route (`make eco`) peaked at
38 GB on 8 threads.

## Test

    make check

validates the sign-off configuration, lints the RTL, runs `signoff` on the
lock, the design, the testbench and its coverage, and the mutants, runs the
ring FIFO bench and the core clock mux simulation, takes the flow through
placement with its stop checks, runs the four-state simulation of the
synthesized netlist, holds the placed design to the floorplan and scan
targets (flow/check_floorplan.tcl) and runs `signoff --early` on the placed
database. CI runs it on a clean checkout.

Beyond CI, `make cts`, `make grt`, `make route` and `make final` take the
flow on to the clock tree, global and detailed routing and the GDS (`make
route` first runs the repair sessions on the global routes, and `make
final` the threshold-swap ECO on the routed block before the finish stage),
`make eco` runs the routed ECO with new cells (its repair sessions work; its
route has not yet finished, so `make final` leaves it out),
`make tree-checks` times the tree step's database and holds it to the clock
targets, and `make signoff` runs the whole `signoff run` and then the
project's own checks: clock insertion, skew and SLVT share
(flow/check_final.tcl), the floorplan check on the routed database, the scan
shift through all chains (`make scan-sim`), the latency check
(`make latency`) and the mode switch on the RTL and the routed netlist with
SDF at SS and FF (`make mode-switch`). `make placed-timing` reports placed
timing per line mode, `make power-sources` prints the supply sources of the
sign-off configuration, and `make model` runs the Murphi models.
`make views` writes the hand-off views of the routed block (GDS, abstract
LEF, netlists, SPEF, a timing model for each mode and corner, and the
constraints), as the integration notes (doc/integration.rst) describe, and
`make doc/layout.png` draws the routed block.

The design is flat, so there is no hierarchy to time flat.

`build/` is where every result goes; it may be a link to a cache folder.
