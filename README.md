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

The picture is the placement of trial 5 (runs/trial-5.rst), made by
`make doc/layout_placed.png`: registers coloured by unit (blue the
look-ahead line, orange the client contexts, purple the PTP lanes, green the
release path, yellow the write side, red the registers), other cells grey,
the eight macros black. West is left.

## State

The RTL, the testbench with its reference model, the constraints of the three
modes and the flow through placement are in place. The block is **not signed
off**: it has not been through clock tree synthesis, routing or a full
`signoff run`, it misses timing at placement, and it is almost three times the
planned size. Figures below come from the runs named; runs/ keeps their
records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Instances | about 50,000 | 132,883 cells after synthesis at `CLIENTS` = 20 (miss; the `size` check passes, since it allows 1.5 times the limits' 100,000) | trial 5 |
| Setup at SS, placed, `eth` (941 ps) | met; about -47 ps at placement | WNS -95.8 ps, TNS -23,528 ps | trial 5 |
| Setup at SS, placed, `otn` (1,000 ps) | met; about -50 ps at placement | WNS -36.8 ps, TNS -1,528 ps | trial 5 |
| Hold at SS and FF, three modes | met | not run (no clock tree) | |
| West input delay | 424 ps eth, 550 ps otn | in the constraints; judged by the placed timing above | trial 5 |
| East output delay | 376 ps eth, 400 ps otn | as above | trial 5 |
| Core clock skew, insertion | 80 ps, 350 ps | not run (no clock tree) | |
| Latency | 10D + 14 cycles, every block | every block checked by the bench, all runs pass | bench |
| Throughput, all 40 slots assigned | 100% | 100% (`bench_throughput_pct`) | bench, workload run |
| Outline | 1.5:1, 54% starting utilization | 237.8 x 159.3 um (1.49:1), 58.0% after placement | trial 5 |
| Static IR drop | 3% per rail | not run | |
| SLVT share | at most 32% of cells | not measured on this netlist | |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 19 of 20, pass | trial 5 |

Open items (each also stands in signoff/pending with its figure):

* Size. The look-ahead line (35,400 cells) and the client contexts (32,800 at
  20 clients) dominate; the specification's Sizes section gives the breakdown.
  Coming near 50,000 needs another architecture for these two units.
* Timing at placement. `eth` misses by 96 ps, all on the write stage's
  stored-stamp adder into the metadata macro's write data; `otn` is within
  the trial target. No clock tree yet, so hold and skew are not judged.
* At D = 1 the look-ahead reaches 16 cycles. A frame in flight across a
  calendar swap that moves its client seven or more rows later leaves
  unmodified or with a wrong FCS, counted in `LATE_PATCHES`. This stays a
  listed miss until a shorter pipeline at D = 1 removes it.
* The residence adds the fixed interval from the residence stage to the east
  pin at the mode's nominal period, which is off by about 2.3 ps at 100 ppm.
* Five mutants survive. A half-period shift of the core clock (the clock
  gate's input inverted) and the scan bypass of a mux reset synchronizer
  cannot show in a zero-delay bench without scan; a request taken one cycle
  earlier changes no specified reply. The residence forward from LA3 to LA1
  stuck at zero and one index term of the context chaining still need a
  test that puts a start block and its block B two rows apart on every lane
  pairing.
* No clock tree, routing, GDS, IR drop, DRC, LVS, hand-off views, scan shift
  simulation, four-state simulation or mode-switch simulation of the block
  yet. The core clock mux alone is simulated by `make clock-mux-sim` (part
  of `make check`) over 20 phase seeds: its output shows no pulse shorter
  than 470.5 ps, half the simulated Ethernet period.
* The SRAM has only a typical Liberty view; timing through it is an estimate.

## Tools

The project needs the installed `signoff` command (sign-off is its verdict
alone), Verilator, Yosys with `read_slang`, OpenROAD-flow-scripts with the
ASAP7 platform, KLayout's Python module for the picture, and, for
`make model` only, the Debian package `rumur`.

## Test

    make check

validates the sign-off configuration, lints the RTL, runs `signoff` on the
lock, the design and the testbench, runs the ring FIFO bench, takes the flow
through placement with its stop checks, holds the placed design to the
floorplan and scan targets (flow/check_floorplan.tcl) and runs
`signoff --early` on the placed database. `make placed-timing` reports
placed timing per line mode, and `make model` runs the Murphi models.

`build/` is where every result goes; it may be a link to a cache folder.
