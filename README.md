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

The picture is the routed block of trial 11 (runs/trial-11.rst), whose
detailed route converged, after fill and the finish stage, made by the
commands of `make doc/layout.png`: registers coloured by unit (blue the look-ahead line,
orange the client contexts, purple the PTP lanes, green the release path,
yellow the write side, red the registers), other cells grey, the eight
macros black. West is left. It shows the floorplan before the banks moved
west; doc/layout_placed.png is the placement of the present flow (trial 13d).

## State

The RTL, the testbench with its reference model, the constraints of the three
modes, the flow to GDS, the hand-off view scripts and the integration notes
(doc/integration.rst) are in place. The block is **not signed off**.

The last layout signed off is trial 11's (runs/trial-11.rst): the whole
`signoff run` on its GDS (recorded in runs/signoff.csv) ran in `eth`, `otn`
and `shift` at SS, TT and FF. LVS, the DRC deck and the router rules pass;
setup missed by 132 ps in `eth` and 73 ps in `otn`, hold by 38 ps in `shift`,
72 pins broke the slew limit at SS, four scan inputs lacked a port buffer,
and IR drop was 5.5% against 3%.

The committed flow has changed since at the causes of those misses, and its
layout has been judged at placement and the tree step (trial 13,
runs/trial-13.rst): it meets setup there, but its global routing did not
remove its overflow and was stopped, and nothing of it has been routed in
detail or signed off. The banks
stand in the west of the width, so that the release side follows the data
flow; the prefix adders are mapped apart in synthesis; the residence select
is off the front of the correctionField adder; the M7 supply pins stand every
5 um; the clock structure is a script of its own with a matched NOR and
inverter at the mux root; every scan input is buffered; and a late terminate
block at D = 1 leaves as an error block, so that no frame leaves with a wrong
FCS. A routed ECO stage (`make eco`) repairs shift hold, slew and setup on a
routed block, but its incremental route has not finished within the memory
of this machine (runs/trial-12.rst), so `make final` does not run it yet.

The outline is frozen at 238.750 x 159.895 um (die_area_um2 = 38,174.9, the
specification's limit), set by the flow rather than derived from the
synthesized area. The RTL changed after the freeze for the reasons in the
records (routed timing of trial 11, the late-patch outcome); it now
synthesizes to 142,100 cells and 20,998 um2. Figures below come from the runs
named, whose records are in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Instances | about 50,000 | 142,100 cells after synthesis at `CLIENTS` = 20 (miss; the `size` check passes, since the limits allow 1.5 times 100,000) | trial 13 |
| Setup at SS, placed, `eth` (941 ps) | met; about -20 ps at placement | WNS -13.6 ps, TNS -81.7 ps (trial 11: -153.3 ps) | trial 13d |
| Setup at SS, placed, `otn` (1,000 ps) | met; about -20 ps at placement | met (trial 11: -94.3 ps) | trial 13d |
| Setup at SS after the tree (placement parasitics) | met | eth met after the tree's setup repair (+0.02 ps), hold met at its 10 ps margin with 5,618 buffers; insertion 400.2 ps and skew 117.6 ps with derates on placement estimates (misses) | trial 13d |
| Setup on global routes, SS | met | not reached: global routing of trial 13d did not remove its overflow in over 100 extra iterations (stopped); trial 11 on the old floorplan: eth -130.2 ps on global routes | trial 13d |
| Setup at SS, signed off | met | eth WNS -132.3 ps, 2,775 endpoints, TNS -119 ns; otn WNS -73.3 ps, 889 endpoints, TNS -25.1 ns; TT and FF met | trial 11, sign-off at f1a0c3e |
| Hold at SS, TT and FF, three modes | met | eth and otn met at every corner; shift -33.8, -37.4 and -38.0 ps at SS, TT and FF (6, 6 and 19 endpoints); output hold met | trial 11, sign-off at f1a0c3e |
| Global routing | no overflow | overflow not removed after over 100 extra iterations on the west floorplan (trial 13d, stopped); trial 11: 0 overflow, 38.9% of M2 to M7 | trial 13d |
| Detailed routing | clean | 0 violations after eight iterations, 0 antenna violations; sign-off's LVS, DRC deck and router rules pass | trial 11, sign-off at f1a0c3e |
| West input delay | 424 ps eth, 550 ps otn | in the constraints; judged by the placed timing above | trial 13d |
| East output delay | 376 ps eth, 400 ps otn | as above | trial 13d |
| Core clock insertion | 350 ps from either pin | 373.1 ps from `clk_eth`, 372.6 ps from `clk_otn` on the routed, extracted layout (no derates; `flow/check_final.tcl`); 350.0 ps at the tree step with the new clock script on trial 11's placement | trial 11 routed; clock script probe |
| Core clock skew | 80 ps | 70.9 ps routed; 59.4 ps at the tree step with the new clock script | trial 11 routed; clock script probe |
| Latency | 10D + 14 cycles, every block | every block at D = 1 and D = 10 across swaps, in the bench (12 runs pass on the present RTL) and the gate-level runs of trial 11's sign-off run (`make latency`: LATENCY PASS) | bench; trial 11, sign-off at f1a0c3e |
| Throughput, all 40 slots assigned | 100% | 100% (`bench_throughput_pct`) | bench, workload run |
| Outline | 1.5:1, 54% starting utilization | 238.750 x 159.895 um (1.49:1), frozen; 59.8% after placement | trial 13d |
| Static IR drop | 3% per rail | VDD 5.5%, VSS 5.2% signed off on the 20 um grid; 2.20% and 2.08% estimated for the 5 um grid on trial 11's routed power (`analyze_power_grid`, typical-only SRAM) | trial 11, sign-off at f1a0c3e; grid probe |
| SLVT share | at most 32% of cells | 12.4% of 139,232 cells, routed | trial 11 routed |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | bench on the present RTL |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 19 of 20 | present RTL and bench |
| Scan | 16 chains, every flop but the mux selects | 19,341 flops on 16 chains of 1,208 or 1,209, each with a port buffer at both ends (trial 13 placement); shift passed on trial 11's routed netlist (`make scan-sim`) | trial 13d; trial 11 routed |
| Mode switch | no pulse under half the Ethernet period, resume at the programmed latency | RTL passes over ten seeds; trial 9's routed netlist with the OR root failed on pulse width (low 425.1 ps at SS, 452.5 ps at FF) while every block resumed at the programmed latency; the NOR and inverter root is matched within about 3 ps (estimate), not yet simulated routed | trial 9 routed; mux estimate |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | CI |

Open items (each also stands in signoff/pending with its figure):

* Route and sign-off of the present flow. Trial 13d's global routing left
  overflow after over 100 extra iterations; its congestion map is the next
  thing to read. The misses of trial 11 above stand until a new layout is
  signed off. On the west floorplan the tree step read 400.2 ps insertion and
  117.6 ps skew (derated, placement estimates).
* Size. The look-ahead line (35,400 cells) and the client contexts (32,800 at
  20 clients) dominate; the specification's Sizes section gives the breakdown.
  Coming near 50,000 needs another architecture for these two units.
* Shift hold and slew before routing. The flow holds the scan clock low, so
  only the routed ECO's shift session repairs shift hold, and its route has
  not finished. The shift session and the slew buffers belong after global
  routing, ahead of detailed routing.
* Routed ECO. Its incremental detailed route works over the whole block in
  batches: 38.1 GB and 37,361 violations after its first iteration.
* Clock tree. Trial 11 routed at 373.1 ps insertion against 350 ps. The new
  clock script reached 350.0 ps at the tree step on trial 11's placement; the
  tree step still adds about 4,600 hold buffers, 3,220 of their endpoints on
  scan paths between clock gate groups that the builder skews by 25 to 35 ps.
* Mode switch on the routed netlist. The floor equals the source's own half
  period, so any duty-cycle distortion on the path to the mux output fails
  it. The matched root takes most of it away; the repeater and clock gate
  ahead of it leave an estimated 1 to 3 ps.
* Supply. The 5 um grid is an estimate until a routed layout is signed off.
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

Detailed routing of the whole block is the largest step in memory: 43.5 GB
at its peak on 12 threads under jemalloc (trial 11), on a machine of 47 GB
with no swap in use. Each thread adds about 2.3 GB to a base of about 16 GB
(32 GB on 7 threads in trial 9), so a smaller machine needs a lower
`ROUTE_THREADS`, at the cost of time. The routed ECO's incremental route
(`make eco`) peaked at 38 GB on 8 threads.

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
flow on to the clock tree, global and detailed routing and the GDS, `make
eco` runs the routed ECO (its repair sessions work; its route has not yet
finished, so `make final` leaves it out),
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
