# Stonecrop-FTS

Stonecrop-FTS is the FlexE client demultiplexer and PTP timestamp shim of one
200G FlexE group in a transport router line chip. Four 66b blocks a cycle
arrive on the west port in calendar order, wait in four SRAM banks for a
programmed dwell of D rounds, and leave on the east port tagged with their
client, exactly 10D + 14 cycles later. IEEE 1588 event messages get their
residence time added to the correctionField and their FCS patched on the way.
The block is flat, one level `stonecrop_fts`, in ASAP7 at 1,062.5 MHz (SS,
0.63 V, 100 C), with about 50,000 instances and eight `fakeregfile_128x64`
macros, signed off in the modes `eth`, `otn` and `shift`.

No layout exists yet, so there is no layout picture.

## State

The specification (doc/specification.rst), the interface reference
(doc/interface.rst) and the review table (doc/design_review.rst) are written.
The clock gate, the static ring clock mux and the two synchronizers are the
first RTL, checked by lint only. The rest of the RTL, the
testbench, the reference model, the constraints and the flow are not written,
so nothing is synthesized, simulated, placed or signed off. The block is not
signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, SS and FF, three modes | 941 / 1,000 / 10,000 ps periods | not run | |
| West input delay | 424 ps eth, 550 ps otn | not run | |
| East output delay | 376 ps eth, 400 ps otn | not run | |
| Core clock skew | 80 ps | not run | |
| Insertion delay | 350 ps from either pin | not run | |
| Latency | 10D + 14 cycles, every block | not run | |
| Throughput, all 40 slots assigned | 100% | not run | |
| Outline | 1.5:1, 54% starting utilization | not run | |
| Static IR drop | 3% per rail | not run | |
| SLVT share | at most 32% of cells | not run | |
| Instances | about 50,000 | not run | |

Open items that are known from the plan alone:

* At D = 1 the look-ahead reaches 16 cycles. A frame in flight across a
  calendar swap that moves its client seven or more rows later leaves
  unmodified or with a wrong FCS (counted in `LATE_PATCHES`). This stays a
  listed miss until a shorter pipeline at D = 1 removes it.
* The residence adds the fixed interval from the residence stage to the east
  pin at the mode's nominal period, which is off by about 2.3 ps at 100 ppm.

## Tools

The project needs the installed `signoff` command (sign-off is its verdict
alone), Verilator, Yosys with `read_slang`, OpenROAD-flow-scripts with the
ASAP7 platform, and, for `make model` only, the Debian package `rumur`.

## Test

    make check

runs the lock comparison and the configuration checks of `signoff`, and a
Verilator lint of the RTL. `make model` runs the Murphi models outside CI.

`build/` is where every result goes; it may be a link to a cache folder.
