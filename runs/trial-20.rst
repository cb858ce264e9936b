==============================================
Trial 20: the look-ahead line as a shift register
==============================================

Trial 19 laid out the mended RTL in the frozen core and found every global
route slow and the incremental router failing during repair. Its overflow
lay beside the densest cluster of line registers. The circular line of 26
rows wrote each entering row into one of 26 rows and read the leaving row
through a 26-way select, so each of its 288 entering bits fanned out to 26
rows and each leaving bit came out of a select tree fed from the whole line.

Change
------

The line is now a shift register of 25 places behind its entry register.
Rows move one place a cycle and leave from place 14 at D = 1 or place 24
otherwise, so the stays, the reach and the latency are unchanged. A
write-back names the place of its target, (i_B - i_A - 2) mod 26, which is
registered into LA4 from the two row indices in LA3. The place of the
overwritten row in the old count never leaves, so 25 places serve.

A first version worked the place out inside the line from the entering row's
index. Placed, it failed by -49.7 ps on a path from that index register
through the subtraction, the place decode and the mask fan-out into a line
register, so the subtraction moved one stage earlier. A first try of that
version wrote a few masks into wrong rows: the index difference minus two
can fall below zero, which a single correction by 26 did not cover. Five of
the twelve bench runs failed on it (for example ``spacing`` at D = 1, east
cycle 1056), and the third version, with two corrections, passes all twelve.

The bench gained the test ``reach``, which writes back across every gap
from 1 to 26 cycles between every pair of east lanes with every mask bit
changing, after a mutant of the new write-back select (source 1 into lane 0
at place 18, mask bit 17 stuck at 0) had survived the twelve runs.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 19 (26-row circular line)
     - Trial 20 (shift register)
   * - Cells after synthesis
     - 152,577
     - 136,437
   * - Size check, buffers and ties aside
     - 132,860
     - 119,085
   * - Synthesized area with macros (um2)
     - 22,479
     - 20,683
   * - Starting utilization of the frozen core
     - 60.2%
     - 55.6%
   * - Placed utilization
     - 63.7%
     - 59.0%
   * - Placer's padded utilization
     - 83.6%
     - 76.5%
   * - Placed ``eth`` WNS / TNS (ps)
     - -12.63 / -281.9
     - -35.06 / -1,532.7
   * - Placed ``otn``
     - met
     - met

The placed misses of trial 20 are the fan-out of the core reset
synchronizer to the lane registers, which the repairs after the tree
buffer; no line path is among the twenty worst.

Global routing
--------------

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   M2              570197        396352           69.51%             0 /  0 /  0
   M3             1141938        672832           58.92%             0 /  0 /  0
   M4             1072445        546009           50.91%             0 /  0 /  0
   Total          5330144       2094770           39.30%             0 /  0 /  0
   Took 251 seconds: global_route ...

.. list-table::
   :header-rows: 1

   * - Global route
     - Trial 19
     - Trial 20
   * - Global-route step
     - 60 extra iterations, 22 min, M2 71.6%, M3 66.0%
     - 9 extra iterations, 4 min, M2 69.5%, M3 58.9%
   * - Shift session's full route
     - 94 overflows after 60 iterations at 10% kept back on M4 to M7, 0
       after 28 at 5%
     - 0 after 17 iterations at 5%, 5 min 16 s
   * - Wire length (um)
     - not recorded
     - 1,521,161

The tree step added 2,458 hold buffers and met setup on placement
estimates. The repairs after the global route added 422 slew buffers and
1,195 hold buffers (506 endpoints, the worst -72.5 ps at the context
residence registers), and took 21 minutes. The shift session added 408.

The setup session still met the tool fault of trial 19. Its incremental
router stopped inside ``repair_design`` with
``[ERROR GRT-0183] Net net32449: heap underflow during 3D maze routing.``,
and the hand-off of trial 19 took over: the block was routed afresh and
repaired again in a session of its own, whose own incremental route then
finished.

.. code-block:: text

   line modes before: setup -79.2 ps (320 endpoints), hold -172.9 ps (205 endpoints), slew 182, capacitance 0
   incremental global route stopped: GRT-0183
   cells added: 678
   round 1, routed afresh: setup -107.4 ps (284 endpoints), hold -20.2 ps (31 endpoints), slew 28, capacitance 0
   round 1, line modes after: setup 25.7 ps (0 endpoints), hold 10.0 ps (0 endpoints), slew 0, capacitance 0
   round 1: cells added: 787

The hold of -172.9 ps was read on the routes that the shift session left.
After the fresh route, with the 678 cells of the interrupted repair, the
block read -20.2 ps. The cause of the difference was not traced.

Detailed routing
----------------

Detailed routing ran on 12 threads with jemalloc and was clean after nine
iterations, in 1 h 55 min with a peak of 42.6 GB, and check_antennas found
no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 71106.
   [INFO DRT-0199]   Number of violations = 20038.
   [INFO DRT-0199]   Number of violations = 18705.
   [INFO DRT-0199]   Number of violations = 1170.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:42:19, elapsed time = 01:54:57, memory = 6994.09 (MB), peak = 42572.25 (MB)

The sequence follows trial 16b's (70,581, 19,222 and 17,130 in the first
three iterations), where trial 19's circular line had left 100,608 after
the first.

Threshold-swap ECO and finish
-----------------------------

On the extracted route the line modes read ``eth`` -25.7 ps at SS on 13
endpoints before the ECO; 149 cells moved to SLVT and one slew driver, and
the stage ended at:

.. code-block:: text

   after  eth   slow setup      6.3 ps     0 endpoints, hold     23.6 ps     0 endpoints, slew   26, capacitance    0
   after  eth   fast setup    283.1 ps     0 endpoints, hold      5.2 ps     0 endpoints, slew   40, capacitance    0
   after  otn   slow setup     40.3 ps     0 endpoints, hold     23.6 ps     0 endpoints, slew   26, capacitance    0
   after  shift fast setup    679.4 ps     0 endpoints, hold     -0.6 ps     1 endpoints, slew   40, capacitance    0

The 26 slew pins at SS are loads of one net, ``la2_version[3]`` buffered by
the SLVT ``BUFx10`` place24076 to 97 gate inputs, which a threshold swap
cannot mend. ``make final`` took 3 h 12 min after the global-route step
(43.6 GB peak).

Sign-off
--------

``make signoff`` (twelve checks at a time) gave SIGNOFF FAIL. Setup, hold
in the line modes, IR drop (2.61% on VDD, 2.38% on VSS, 130 mW), clock
slew, the bench, gate-level runs, coverage, mutants, equivalence with the
synthesized netlist, placement, grid and power passed. These failed:

.. code-block:: text

   FAIL  lvs          fail shorts: 1 shorts: VSS to net22906
   FAIL  drc          fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (190.43, 77.23)
   FAIL  electrical   fail slew/eth/SS: 26 pins over; worst _171283_/C 0.3501 ns (at most 0.32)
   FAIL  slack        fail hold/shift/FF: -0.000586 ns (at least 0), scan_in[7] to correction_eth[1008]$_SDFFE_PN0P_/SI
   FAIL  clocks       fail port_skew/eth/SS/clk_core: 0.083745 ns (at most 0.04705), release_path.contexts.residence[524]
   FAIL  rtl          fail registers: 7120 of 20901 registers' next states differ from the RTL
   FAIL  crossings    fail unlisted/eth: ring_node.record_address[0][0] (clk_ring) to scan_out[15] (clk_eth)
   OPEN  size         1.1908e+05 cells (at most 75000), under its pending row

The crossing is the chain end of this layout: chain 15 now ends on a ring
node register instead of a request FIFO word, and the configuration's entry
named the old one, so it now names the new one. The short, the M4 bends,
the slew net and the scan-in hold path need a routed ECO that adds cells or
reroutes nets. The comparison with the RTL finds 9 registers that differ
and 7,111 whose fan-in it could not match; every bench run passes on the
final netlist from four starts, and its cause was not traced in this run.
The core clock check reads 420.2 ps insertion and 152.3 ps skew in
``eth`` (trial 16b: 380.4 ps and 117.5 ps).

The routing group failed on the same spot (one M4 short and one
end-of-line keep-out between VSS and net22906). The run's last line:

.. code-block:: text

   SIGNOFF FAIL stonecrop_fts (not signed off): 19 passed; failed: rtl, crossings, routing, drc, lvs, slack, clocks, electrical; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the new entry, ``signoff run --only crossings`` passes (10 of 10
items). The run wrote its figures to runs/signoff.csv (setup +6.27 ps, hold
-0.586 ps, 130.11 mW, 1,231,900 um of wire).

Of the own checks of the layout, the floorplan check (61.3% utilized,
clean), the scan trace and the scan shift through all 16 chains, the views
and their read-back (no arc outside the tolerance in any of the nine mode
and corner pairs) and the latency check passed. The core clock check failed
on insertion and skew as above, and the mode switch on the routed netlist
failed on the pulse floor as in trial 16b: the shortest low pulse is
468.963 ps at SS and the shortest high pulse 470.093 ps at FF, against
470.588 ps.

Fix ECO (trial 20b)
-------------------

The faults above sit on five spots of the routed block, so they were mended
there, on the threshold-swapped database, by a stage that ``make final`` now
runs before the finish stage (flow/eco_fix.tcl, flow/eco_fix_route.tcl,
flow/eco_fix_load.tcl). The edit session names its cells and stops if one is
missing:

.. code-block:: text

   short: net net22906 routed again (24 pins)
   slew: place24076 keeps 41 loads of net24075, place24076_split takes 56 on net24075_split at (140.04, 70.33) um
   shift hold: eco_fix_hold_si in front of correction_eth\[1008\]$_SDFFE_PN0P_/SI, fed by scan_in_chain_7
   port skew: release_path.contexts.residence\[524\]$_DFFE_PP_ clock from clknet_2_1_0__115700_ to clknet_0__115700_, below _230169_
   port skew: release_path.contexts.residence\[518\]$_DFFE_PP_ clock from clknet_2_3_0__115700_ to clknet_0__115700_, below _230169_
   touched nets: 9, wires removed: 7

The two port registers are the last flop of chain 14 and the first of
chain 15. Both hang on the deepest branch of the gated tree below clock gate
_230169_, and were read at 430.9 and 400.8 ps on the extracted route at SS,
where the gate's first buffer drives its net at 352.8 ps.

The first route of the nine nets read the block with ``read_db`` and held
every other net as a special net, as ``make eco`` does. It ended with 30
violations after 20 iterations. The 26 markers read from its report were all
between the moved clock net (clknet_0__115700_, 50 um wide, with the tree's
rule of double width and spacing) and held wires. The router then stopped as
it wrote its result:

.. code-block:: text

   [ERROR DRT-0300] Preferred access point is not found

The route session therefore builds its database from the LEFs and the
edited DEF, and the moved clock net is routed to the layers' own rule. The
router then drops the wires of the held nets, so the routes of the nine
nets are spliced into the edited DEF, which a third session reads:

.. code-block:: text

   nets without a wire before the route: 9
   nets held as routed: 137331
   detailed route violations: 0
   routed nets spliced into the edited DEF: 9 of 9
   nets without a wire in the spliced block: 0
   routed: 1

The route took seven iterations (196 violations after the first), 4 min
28 s and 14.2 GB on 12 threads. Two runs of it repeated exactly. A DEF
carries no global connection rules, and the first block read back left
427,798 supply pins on no net, which sign-off's grid check found. The load
session now ties them as the grid step does, and stops if any stays loose.
Its first extraction also lacked the platform's via resistances and read
``eth`` at SS 15 ps better than sign-off's own extraction; with them the two
agree. On the extracted route, each mode at each corner in a session of its
own (``make eco-figures``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before / after (ps)
     - Hold before / after (ps)
     - Slew pins before / after
   * - ``eth``, SS
     - +6.3 / +6.2
     - +23.6 / +23.6
     - 26 / 0
   * - ``eth``, FF
     - +283.1 / +283.1
     - +5.2 / +3.2
     - 40 / 0
   * - ``otn``, SS
     - +40.3 / +41.3
     - +23.6 / +23.6
     - 26 / 0
   * - ``shift``, FF
     - +679.4 / +679.4
     - -0.6 (1 endpoint) / +3.2
     - 40 / 0

The worst hold path at FF after the ECO is a scan path between two context
registers (``residence[589]`` to ``residence[533]/SI``). ``make final``
then ran the finish stage on the result.

Sign-off after the fix ECO
--------------------------

``make signoff`` (twelve checks at a time) on the finished block:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 446 s
   PASS  slack        54 of 54 items passed, 624 s
   PASS  drc          3 of 3 items passed, 872 s
   OPEN  rtl          4 of 6 items passed, 1411 s
   PASS  routing      5 of 5 items passed, 1508 s
   PASS  clocks       21 of 21 items passed, 1778 s
   SIGNOFF OPEN stonecrop_fts (not signed off): 26 passed; open: size, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +6.16 ps in ``eth`` at SS (``la1_client_match[35]`` to
``la2_client_residence[92]``) and +41.3 ps in ``otn``, hold +3.2 ps at FF,
the worst slew 0.312 ns at SS, clock slew 55.4 ps at TT, port skew 42.0 ps
at SS against 47 ps, IR drop 2.61% on VDD and 2.38% on VSS at 130.1 mW.
The run wrote these figures to runs/signoff.csv. The five pending rows of
the route's faults were removed before it, after a first run on the same
block had passed every item under them and failed only on the rows
themselves. The rtl group is the one of the section below.

Beside it, the own checks of the layout: the floorplan check (61.3%
utilized, clean), the scan trace and the shift through all 16 chains
(20,769 scan flops), the views and all 90 read-back comparisons, and after
the run the latency check passed. The core clock check failed on insertion
and skew as before (420.2 ps and 152.3 ps in ``eth``), and the mode switch
on the routed netlist on the pulse floor (468.962 ps low at SS, 470.092 ps
high at FF). The mode switch's SDF check had first also failed on six AO22
cells of the stamp adders whose inputs A1 and B1 share a net, which Icarus
joins; the netlist for the run now gives the second input an assign of its
own, and both corners annotate without an SDF error. ``make signoff`` took
30 min 26 s.

A probe for the clock tree, not applied: on the fix ECO's extracted route,
timed one corner to a session, the clock pins of the 24 context clock gates
whose registers' clock arrives after 395 ps at SS were moved one tree level
up, 20 of them onto the net of the delay buffer ``delaybuf_4_clk_core``
that drives their leaves. Timed without wires for the moved pins, the latest
register clock arrival at SS fell from 441.2 to 400.6 ps (99th percentile
416.1 to 389.3 ps), setup in ``eth`` at SS went from +6.2 to -53.7 ps on 6
endpoints, since the gated registers then capture earlier, and hold at FF
from +3.2 ps to -9.1 ps on one endpoint. The same moves were then routed in
a scratch copy of the stage (13 nets, 0 violations after six iterations)
and extracted:

.. code-block:: text

   clk    eth   slow setup    -23.5 ps     2 endpoints, hold    -31.0 ps    11 endpoints, slew    0, capacitance    0
   clk    eth   fast setup    281.0 ps     0 endpoints, hold    -70.3 ps   609 endpoints, slew    0, capacitance    0
   eth: core clock insertion 447.1 ps, skew 179.2 ps over 20481 clock pins

Routed, the delay buffer's net carries the 20 gates' branches as well as
its leaves, and its delay raises every register below it, so insertion and
skew grew instead of shrinking. Moving the gates does not mend the tree on
this layout; the gated subtrees need their own place in the tree when it is
built.

Comparison with the RTL
-----------------------

Synthesis merges registers that take the same input with the same clock and
reset. The debug output of ``opt_merge`` in the flow's own synthesis passes
lists 74 RTL registers merged so in the present RTL (``la4_client`` into the
context's ``la4_client_held``, ``la2_last`` into ``la2_last_held``, bits of
the stamp offset, the metadata bank's row index bits and others). Release
1.0's RTL (e741e6d) has the same merges with the same surviving names, and
its synthesis passes the rtl group with this sign-off version (19,192 of
19,553 registers proved). One merge is new: the line's ``exit_short``,
registered from the stay flag with a reset to 1, is a copy of the release
path's ``short_stay``. It is the only merged pair that resets to 1, and with
it the comparison leaves 106 RTL and 31 netlist registers without a partner.

The checks, each ``signoff run --only rtl`` in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Registers proved
   * - release 1.0's synthesis, 142,359 cells
     - e741e6d
     - 19,192 of 19,553, pass
   * - present synthesis with ``keep`` on every flop (20,867 flops)
     - present
     - 20,620 of 20,976, pass
   * - present synthesis with ``keep`` on ``exit_short`` and ``short_stay``
     - present
     - 20,620 of 20,980, pass
   * - trial 20's routed netlist, unchanged
     - present, with ``exit_short`` taken out and the line reading
       ``short_stay``
     - 20,619 of 20,979, pass (ports, 342 outputs, clocks, resets and
       1,168 macro inputs proved, no difference in 64 random runs)

The mend is therefore in the RTL, and it leaves the function as it is: the
line reads the release path's stay flag instead of its own copy. On the
mended RTL, in a scratch clone, lint, the twelve bench runs and coverage
(99.8% of lines, 99.7% of branches) pass; the mutants and the gate-level
runs were not run on it. The change is the flow's input, so ``make`` would
synthesize and lay the block out again. It was not made in this run.
