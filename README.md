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

![placed block](doc/layout_placed.png)

The picture is the placement of trial 8 (runs/trial-8.rst), made by
`make doc/layout_placed.png`: registers coloured by unit (blue the
look-ahead line, orange the client contexts, purple the PTP lanes, green the
release path, yellow the write side, red the registers), other cells grey,
the eight macros black. West is left.

## State

The RTL, the testbench with its reference model, the constraints of the three
modes and the flow through placement are in place, and the flow builds the
clock tree and routes globally with no overflow. The block is **not signed
off**: it has not been routed in detail or through a full `signoff run`, it
misses timing, its clock tree misses its insertion and skew budgets, and it is
almost three times the planned size. The RTL is not frozen. Figures below come from the runs named; runs/ keeps their
records, and the RTL of trial 8 is that of commit b3b4f6e and later.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Instances | about 50,000 | 134,490 cells after synthesis at `CLIENTS` = 20 (miss; the `size` check passes, since it allows 1.5 times the limits' 100,000) | trial 8 |
| Setup at SS, placed, `eth` (941 ps) | met; about -47 ps at placement | WNS -144.2 ps, TNS -61,435 ps (best -95.8 ps, trial 5) | trial 8 |
| Setup at SS, placed, `otn` (1,000 ps) | met; about -50 ps at placement | WNS -85.2 ps, TNS -13,769 ps (best -36.8 ps, trial 5) | trial 8 |
| Setup at SS after the tree (placement parasitics) | met | eth WNS -106.9 ps, otn WNS -50.5 ps | trial 8 |
| Setup on global routes (the build's eth envelope, both corners) | met | WNS -187.3 ps | trial 8 |
| Hold at SS and FF, three modes | met | +9.9 ps in the build on global routes (5,443 hold buffers); not signed off | trial 8 |
| Global routing | no overflow | 0 overflow, 41.3% of the M2 to M7 resources (M2 65%, M3 61%) | trial 8 |
| West input delay | 424 ps eth, 550 ps otn | in the constraints; judged by the placed timing above | trial 8 |
| East output delay | 376 ps eth, 400 ps otn | as above | trial 8 |
| Core clock insertion | 350 ps from either pin | 693 ps rising, 790 ps falling, from `clk_eth` (probe of the tree, placement parasitics, before repair) | trial 8 |
| Core clock skew | 80 ps | 146 to 161 ps | trial 8 |
| Latency | 10D + 14 cycles, every block | every block checked by the bench at D = 1 to 10, across swaps; `tests/latency_check.py` reads the swap runs | bench |
| Throughput, all 40 slots assigned | 100% | 100% (`bench_throughput_pct`) | bench, workload run |
| Outline | 1.5:1, 54% starting utilization | 238.8 x 159.9 um (1.49:1), 58.6% after placement | trial 8 |
| Static IR drop | 3% per rail | not run; the supply sources at the 50 um crossings are in the sign-off configuration | |
| SLVT share | at most 32% of cells | 13.5% of 141,009 cells after the tree (`flow/check_final.tcl` judges the routed database, none yet) | trial 8 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | CI |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 19 of 20 | CI |
| Scan | 16 chains, every flop but the mux selects | 19,126 of 19,150 flops on 16 chains of 1,195 or 1,196, shift passes on the placed netlist | trial 8 |
| Mode switch | no pulse under 471 ps, resume at the programmed latency | passes on the RTL over ten seeds; the routed netlist is not run | |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist | CI |

Open items (each also stands in signoff/pending with its figure):

* Size. The look-ahead line (35,400 cells) and the client contexts (32,800 at
  20 clients) dominate; the specification's Sizes section gives the breakdown.
  Coming near 50,000 needs another architecture for these two units.
* Timing at placement. The R0 stage (calendar lookup and ranking of the four
  lanes) leads in both line modes; the residence paths between the client
  contexts and the PTP lanes, and the stamp adder, follow. They move by 30 to
  70 ps between placements, so their wires matter as much as their logic.
* Clock tree. The register tree below the mux takes about 260 ps, as
  planned, but the port and the mux take 203 ps (trial 8, x4 cells) against
  90 ps, and the clock-gated branches arrive about 100 ps before the free
  ones, for 146 to 161 ps of skew. `-max_iterations` does not bound setup
  repair after the tree, so it works on the worst 5% of failing endpoints.
* No detailed routing, GDS, whole sign-off run, IR drop, DRC, LVS or hand-off
  views. Detailed routing waits for timing near its target. The mode switch
  on the routed netlist with SDF at SS and FF, and the latency check on the
  sign-off run's netlist logs, wait for them.
* At D = 1 the look-ahead reaches 16 cycles. A frame in flight across a
  calendar swap that moves its client seven or more rows later leaves
  unmodified or with a wrong FCS, counted in `LATE_PATCHES`. This stays a
  listed miss until a shorter pipeline at D = 1 removes it.
* The residence adds the fixed interval from the residence stage to the east
  pin at the mode's nominal period, which is off by about 2.3 ps at 100 ppm.
* Two mutants survive that no zero-delay functional run can show: the
  Ethernet clock gate's clock inverted, and the scan term of a mux reset
  synchronizer. A third in the control set (a register request taken one
  cycle earlier) changes no specified reply. The saturation of
  `LATE_PATCHES` is the one line that coverage does not reach.
* The SRAM has only a typical Liberty view; timing through it is an estimate.
* Icarus cannot parse the RTL (packed array parameters), so the four-state
  run is on the synthesized netlist.

## Tools

The project needs the installed `signoff` command (sign-off is its verdict
alone), Verilator, Icarus Verilog, Yosys with `read_slang`,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout's Python module for the
picture, and, for `make model` only, the Debian package `rumur`.

## Test

    make check

validates the sign-off configuration, lints the RTL, runs `signoff` on the
lock, the design, the testbench and its coverage, and the mutants, runs the
ring FIFO bench and the core clock mux simulation, takes the flow through
placement with its stop checks, runs the four-state simulation of the
synthesized netlist, holds the placed design to the floorplan and scan
targets (flow/check_floorplan.tcl) and runs `signoff --early` on the placed
database. CI runs it on a clean checkout.

Beyond CI, `make cts`, `make route` and `make final` take the flow on to the
clock tree, routing and GDS, and `make signoff` runs the whole `signoff run`
and then the project's own checks: clock insertion, skew and SLVT share
(flow/check_final.tcl), the floorplan check on the routed database, the scan
shift through all chains (`make scan-sim`), the latency check
(`make latency`) and the mode switch on the RTL and the routed netlist with
SDF at SS and FF (`make mode-switch`). `make placed-timing` reports placed
timing per line mode, `make power-sources` prints the supply sources of the
sign-off configuration, and `make model` runs the Murphi models.

The design is flat, so there is no hierarchy to time flat.

`build/` is where every result goes; it may be a link to a cache folder.
