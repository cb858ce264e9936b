=====================================================
Trial 21: the line reads the release path's stay flag
=====================================================

Trial 20's sign-off run failed the comparison of the final netlist with the
RTL. Synthesis merged the look-ahead line's own copy of the stay flag
(``exit_short``, reset to 1 and loaded with ``dwell <= 1``) into the release
path's ``short_stay``, which holds the same value, and the comparison could
not pair the registers that read the merged flop (run record *Trial 20: the
look-ahead line as a shift register*, section *Comparison with the RTL*).

Change
------

The line has no stay flag of its own: its exit select reads
``short_stay`` of the release path through a port. The function is the
same, since the two registers held the same value in every cycle, so no
bench case can tell the two RTL versions apart; the check that failed
before the change and is expected to pass after it is sign-off's comparison
with the RTL. The unchanged trial-20 routed netlist already passed that
comparison against this RTL (20,619 of 20,979 registers, all 1,168 macro
inputs). On this RTL, lint, the twelve bench runs and coverage pass, and
``make check`` on a clean clone with an empty HOME passed in 21 min 49 s.

The mapped netlist is not the same as trial 20's (cell names and some cell
choices differ), so the block is laid out again, and the fix ECO of trial
20b, which edits that layout by name, is no longer part of ``make final``.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 20
     - Trial 21
   * - Cells after synthesis
     - 136,437
     - 136,461
   * - Synthesized area with macros (um2)
     - 20,683
     - 20,683
   * - Starting utilization of the frozen core
     - 55.6%
     - 55.6%
   * - Placed utilization
     - 59.0%
     - 59.0%
   * - Placer's padded utilization
     - 76.5%
     - 75.9%
   * - Placed ``eth`` WNS / TNS (ps)
     - -35.06 / -1,532.7
     - -51.29 / -156.4
   * - Placed ``otn``
     - met
     - met

Scan stitching by place now ends chain 15 on a word of the request FIFO,
so the sign-off configuration's entry for the chain end's crossing names
``request_fifo.storage`` again.

Clock tree
----------

The tree step's database, timed at SS on placement estimates without
derates by the core clock check (``make tree-checks``):

.. list-table::
   :header-rows: 1

   * - Tree step
     - Insertion (``eth``)
     - Skew
   * - Trial 20
     - 398.0 ps
     - 121.0 ps
   * - Trial 21, the flow's tree
     - 352.7 ps
     - 58.3 ps
   * - Trial 21, a buffer for each register clock gate (not kept)
     - 374.2 ps
     - 92.1 ps

On trial 20's tree step the registers below the context clock gates came
up to 46 ps after the latest free register (398.0 against 351.5 ps), two
buffer levels and the gate below gate clock pins that the builder had
balanced against the free registers. On trial 21's placement the same
builder puts the gated registers between 294.4 ps (earliest, min delays)
and 352.7 ps, against 297.3 to 351.3 ps for the free registers; the
context gates stand in two groups near (62, 81) um and (191, 140) um, where
trial 20 had four groups further south and north.

A variant of the tree step gave each of the 64 register clock gates an SLVT
buffer of its own, placed at the driver of the tree net whose arrival, plus
the buffer, its wire, the gate and the gate's subtree, brought the median
of the gate's registers nearest the free registers' median (353.0 ps), with
a cost for distance and for each load already given to a net. It was worse
on the same placement: the gates' register medians spread from 318.2 to
383.2 ps, since the tree nets near the gates step by about 30 ps, and the
gates took the nets that the register file buffers are fed from, which
then came from leaf nets up to 392.9 ps (326.3 to 368.2 ps in the flow's
tree). Its hold repair also stalled at -19.7 ps on a metadata macro's write
data. The flow keeps the builder's tree.

Routing
-------

.. code-block:: text

   M2              570573        391499           68.62%             0 /  0 /  0
   M3             1141938        646333           56.60%             0 /  0 /  0
   M4             1072445        537672           50.14%             0 /  0 /  0
   Total          5330520       2052523           38.51%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:05:51

The global-route step needed 16 extra iterations (trial 20: 9) and its
repairs added 83 slew and 392 hold buffers. The shift session added 145
slew and 309 hold buffers (shift hold -52.1 ps before, +10.0 ps after) and
routed the block again without overflow after 13 extra iterations. The
setup session took the line modes from -70.7 ps (434 endpoints) to
+30.4 ps on the global routes, and to +14.8 ps after its incremental
route, with 1,312 cells added. Its incremental router did not stop this
time (trial 20 met GRT-0183 there).

Detailed routing on 12 threads with jemalloc was clean after nine
iterations, in 1 h 30 min with a peak of 42.1 GB (43.1 GB for the whole
step), and check_antennas found no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 69687.
   [INFO DRT-0199]   Number of violations = 18628.
   [INFO DRT-0199]   Number of violations = 16687.
   [INFO DRT-0199]   Number of violations = 749.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Threshold-swap ECO
------------------

On the extracted route the line modes read ``eth`` -12.4 ps at SS on 8
endpoints before the ECO; 89 cells moved to SLVT for setup and 8 cells to
slower flavours for shift hold:

.. code-block:: text

   after  eth   fast setup    279.3 ps     0 endpoints, hold      5.3 ps     0 endpoints, slew    9, capacitance    0
   after  eth   slow setup      5.4 ps     0 endpoints, hold     27.8 ps     0 endpoints, slew    0, capacitance    0
   after  otn   slow setup     45.3 ps     0 endpoints, hold     27.8 ps     0 endpoints, slew    0, capacitance    0
   after  shift fast setup    724.3 ps     0 endpoints, hold      2.5 ps     0 endpoints, slew    9, capacitance    0

The nine slew pins at FF are loads of one select net.

Sign-off of the route
---------------------

``make signoff`` on this layout, before any fix ECO, gave SIGNOFF FAIL:
24 groups passed, among them LVS, DRC, routing, crossings (with the new
chain-end entry), slack in every mode and corner (setup +5.45 ps, hold
+2.47 ps), IR drop and power. These failed:

.. code-block:: text

   FAIL  rtl          fail pending/registers: nothing fails under the pending row stonecrop_fts:rtl:registers: remove the row
                      fail pending/macros: nothing fails under the pending row stonecrop_fts:rtl:macros: remove the row
   FAIL  electrical   fail slew/eth/FF: 9 pins over; worst _196324_/B 0.3237 ns (at most 0.32), _196326_/B 0.3236 ns (at most 0.32)
   FAIL  clocks       fail slew/eth/TT: 64.517 ps (at most 60), release_path.contexts.residence[1043]$_DFFE_PP_/CLK; 7 of 20793 pins over
   OPEN  size         1.1905e+05 cells (at most 75000), under its pending row

The comparison of the final netlist with the RTL passes: it failed only
because its two pending rows no longer had anything to stand for, and the
rows are removed. Its note says that 362 of 64,183 compare points (the
context's ``la3_fetched_residue``) rest on 20,000 random cycles rather than
on a proof. The size check counts 119,053 cells (trial 20: 119,085).

The slew pins at FF are nine of the 97 loads of ``la2_version[1]``, driven
by the LVT ``BUFx10`` place24255. Timed at FF on the final parasitics, a
swap of that buffer to SLVT left six pins over (0.3215 ns), since the slew
comes from the wire. The clock slew pins are four registers on the leaf
``clknet_2_0_0__115715_`` (19 registers, up to 64.5 ps at TT) and three on
``clknet_2_2_0__115724_`` (16 registers, up to 61.4 ps), both driven by
x12 SLVT buffers two levels below context clock gates.

Port skew passed.

Routed clock tree
-----------------

The core clock check on the extracted route (``make final-checks``,
without derates) read insertion 424.8 ps and skew 111.3 ps in ``eth``, and
403.6 ps and 109.6 ps in ``otn``. The tree below the mux root gained on
trial 20 (295.6 ps from the root output to the latest register in
``eth``, against 321.7 ps), but the path from the ``clk_eth`` pin to the
root lost 30.7 ps (129.2 ps against 98.5 ps). The cells of that path stand
where they stood in trial 20, but both nets of the ``clk_eth`` branch, the
port net and its repeater's net, carry vertical detours on M5 (48.9 and
25.2 um of M5, against 8.3 and 2.4 um in trial 20) beside M6 runs of the
same length as before, and the repeater's load rose from 11.5 to 22.0 fF.
The cause of the detours was not traced. The ``clk_otn`` branch was routed as
before (56.8 ps to its gate, against 52.9 ps).

Fix ECO (trial 21b)
-------------------

The fix ECO stage of ``make final`` (flow/eco_fix.tcl, flow/eco_fix_route.tcl,
flow/eco_fix_load.tcl) now takes each kind of edit from a list of names. For
this layout it splits three nets, each by a second buffer of the driver's
kind that takes the loads of the half farther from the first (two-means on
their places); a clock leaf's new net stays a clock net:

.. code-block:: text

   slew: place24255 keeps 32 loads of net24254, place24255_split takes 64 on net24254_split at (139.86, 92.85) um
   slew: clkbuf_2_0_0__115715_ keeps 11 loads of clknet_2_0_0__115715_, clkbuf_2_0_0__115715__split takes 8 on clknet_2_0_0__115715__split at (57.49, 73.51) um
   slew: clkbuf_2_2_0__115724_ keeps 9 loads of clknet_2_2_0__115724_, clkbuf_2_2_0__115724__split takes 7 on clknet_2_2_0__115724__split at (103.20, 77.08) um
   touched nets: 9, wires removed: 6

The nine nets were routed from the edited DEF with every other wire held,
clean after four iterations (122, 10, 2, 0), in 3 min 3 s and 11.0 GB on 12
threads, and spliced back, 9 of 9. On the extracted route:

.. code-block:: text

   after  eth   fast setup    278.9 ps     0 endpoints, hold      5.3 ps     0 endpoints, slew    0, capacitance    0
   after  eth   slow setup      5.0 ps     0 endpoints, hold     27.8 ps     0 endpoints, slew    0, capacitance    0
   after  otn   fast setup    213.5 ps     0 endpoints, hold      5.3 ps     0 endpoints, slew    0, capacitance    0
   after  otn   slow setup     45.1 ps     0 endpoints, hold     27.8 ps     0 endpoints, slew    0, capacitance    0
   after  shift fast setup    724.3 ps     0 endpoints, hold      2.2 ps     0 endpoints, slew    0, capacitance    0
   after  shift slow setup    572.2 ps     0 endpoints, hold     11.8 ps     0 endpoints, slew    0, capacitance    0

A first run of the stage with the select net alone gave the same figures
with setup +5.4 ps; it was stopped once the clock slew result was in and
run again with all three nets.

Sign-off after the fix ECO
--------------------------

``make signoff`` (twelve checks at a time) gave SIGNOFF OPEN:

.. code-block:: text

   SIGNOFF OPEN stonecrop_fts (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passes but the size check, which stands under its pending row
(119,053 cells counted without buffers and ties, against at most 75,000).
The comparison with the RTL proves 20,617 of 20,979 registers' next states,
all 342 outputs, all 1,168 macro inputs and every clock and reset; the
other 362 next states (the context's ``la3_fetched_residue``) rest on 64
random runs of 20,000 cycles, with no difference. Setup is +5.0 ps in
``eth`` at SS, +45.1 ps in ``otn`` and +572.2 ps in ``shift``; hold is
+2.2 ps at FF in ``shift`` and +5.3 ps in the line modes. The worst slew is
0.2665 ns at SS, the worst load 14.1 fF at FF, the clock slew 59.6 ps at TT
(``previous[86]``, against 60), and the port skew 29.3 ps at SS against
47.05 ps. The static IR drop is 2.61% on VDD and 2.38% on VSS, and the
block draws 130.0 mW. LVS, DRC and routing are clean. The run wrote its
figures to runs/signoff.csv with ``--record``.

Beside the run, the own checks of the layout: the floorplan check (60.9%
utilized, clean), the scan trace and the shift through all 16 chains
(20,769 scan flops, 1,298 or 1,299 to a chain), the views and all 90
read-back comparisons, and after the run the latency check passed. The
core clock check failed on insertion and skew (423.4 ps and 109.5 ps in
``eth``, 401.9 ps and 107.9 ps in ``otn``; SLVT 19.2%, 26,021 of 135,401
cells), and the mode switch on the routed netlist on the pulse floor: with
both switches clean and 290 of 290 rows checked at SS, steady Ethernet ran
low for 464.875 ps at SS and 466.627 ps at FF, against 470.588 ps. The
``clk_eth`` path to the mux output fell 5.7 ps (SS) and 4.0 ps (FF) slower
than it rose; in trial 20 the low pulse at SS was 468.962 ps. ``make
signoff`` took 56 min 55 s, with a second layout's flow running beside it.

The ``clk_eth`` branch routed again (trial 21c, a probe)
---------------------------------------------------------

In a scratch clone, the fix ECO also routed the two nets of the ``clk_eth``
branch again (``clk_eth`` and
``clkbuf_clk_eth_core_clock_mux_eth_branch_gate_0_net`` in a list of nets to
route again, taking the port net's rule of double width and spacing off).
Eleven nets routed clean after six iterations (160, 16, 5, 1, 1, 0), and
the detours were gone: 6.1 and 1.7 um of M5 against 48.9 and 25.2 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 21b
     - Trial 21c
   * - Core clock insertion, ``eth`` / ``otn`` (ps)
     - 423.4 / 401.9
     - 408.4 / 403.9
   * - Core clock skew, ``eth`` / ``otn`` (ps)
     - 109.5 / 107.9
     - 109.3 / 108.2
   * - Mode switch, shortest low pulse at SS / FF (ps)
     - 464.875 / 466.627
     - 467.671 / 469.513
   * - Setup ``eth`` at SS, hold at FF (ps)
     - +5.0, +2.2
     - +4.5, +2.3

Its ``make signoff`` ran from a tree that still held the two pending rows
of the RTL comparison, and gave SIGNOFF FAIL with 25 groups passing: the
rtl group failed only on those rows (nothing under them fails), and size
stands open. Every other group passed, among them slack, clocks (port skew
29.5 ps, clock slew 59.6 ps) and electrical. Its views and read-back were
not run to the end. The probe is not part of ``make final``: it narrows
both misses that the detours cause but meets neither target nor release
1.0's figures (380.4 ps insertion in ``eth``, 468.675 ps low pulse at SS),
and adopting it needs one more full sign-off run from the committed tree.
