=========================================================
Trial 16: threshold-swap ECO and the new synthesis routed
=========================================================

Trial 15b signed off at -65.8 ps in ``eth`` with one hold miss and 51 slew
pins, and the routed ECO with new cells had never finished its detailed
route. This trial adds a routed ECO made only of threshold swaps, which
keeps every wire, tries it on trial 15b's route (16a), and routes the
present synthesis through the whole flow with it (16b).

Changes
-------

* ``make final`` runs a threshold-swap ECO on the routed and filled
  database (``flow/eco_extract.tcl``, ``flow/eco_hold_list.tcl``,
  ``flow/eco_vt.tcl``). It extracts the block as sign-off does, lists the
  hold misses of each mode at FF, then swaps at SS in one session a mode:
  cells on paths short of 5 ps to SLVT (flops only where their pins keep
  10 ps of hold at FF), slew drivers to SLVT, and the cells on hold paths
  one flavour slower where every mode leaves them 30 ps of setup. Its
  database replaces ``5_route.odb`` before the finish stage.
* The setup session on global routes repairs setup to a 40 ps margin and
  slew to 65% of the limit (trial 15b's detailed route cost the worst
  family about 64 ps and grew slew on nets judged at four fifths).
* ``make mode-switch-netlist`` annotates the routed netlist in groups of
  400 cells and finishes in 11 minutes (below).

One mode's constraints cannot replace another's in an OpenSTA session (the
reference-pin input delays stop the second ``read_sdc``), and with both
corners loaded the generated core clock mixes their latencies, so each
session holds one mode at one corner. The parasitics are read before and
after the constraints; read only after them, shift hold at
``residue[440]`` read -5.2 ps where sign-off reads +0.6 ps.

Trial 16a: the ECO on trial 15b's route
---------------------------------------

The stage ran on a copy of trial 15b's ``5_3_fillcell.odb`` (36 minutes,
six threads, most of it the twelve figure sessions). Its figures before
the swaps equal trial 15b's sign-off exactly:

.. code-block:: text

   before eth   slow setup    -65.8 ps   297 endpoints, hold     27.1 ps     0 endpoints, slew   51
   before otn   slow setup     -6.8 ps     2 endpoints, hold     27.1 ps     0 endpoints, slew   51
   before eth   fast setup    262.2 ps     0 endpoints, hold     -4.1 ps     1 endpoints, slew   66
   after  eth   slow setup      5.0 ps     0 endpoints, hold     19.8 ps     0 endpoints, slew   45
   after  otn   slow setup     22.5 ps     0 endpoints, hold     19.8 ps     0 endpoints, slew   45
   after  eth   fast setup    261.5 ps     0 endpoints, hold      4.4 ps     0 endpoints, slew   65
   after  shift fast setup    682.2 ps     0 endpoints, hold      0.9 ps     0 endpoints, slew   65

In ``eth`` the first run, with flops kept out, stopped at -15.2 ps on 23
endpoints whose paths were SLVT already apart from their flops. Flops were
then let in where their pins keep 10 ps of hold at FF (19,158 of 19,365):
at FF the SLVT ``SDFHx1`` launches up to 4 ps earlier and asks up to
3.4 ps more hold than the LVT one. 1,377 cells moved to SLVT for setup,
one slew driver, and 18 cells (the launching flop and two wire buffers of
the failing scan link, and the ring output flops and their port buffers)
one flavour slower for hold. SLVT rose by about 1,400 cells, about one
point of the share.

The finish stage then wrote the GDS, and sign-off's slack and electrical
groups ran on it (``signoff run signoff/stonecrop_fts.toml --only
slack,electrical -j 6``, 19 minutes):

.. code-block:: text

   FAIL  slack        54 of 59 items passed
         fail pending/setup/eth/*: nothing fails under the pending row stonecrop_fts:slack:setup/eth/*: remove the row
         (the same for setup/otn and hold in each mode)
   OPEN  electrical   10 of 19 items passed
         fail slew/eth/SS: 45 pins over; worst _187805_/A3 0.3426 ns (at most 0.32)
         fail slew/eth/FF: 65 pins over; worst _182829_/B 0.3566 ns (at most 0.32)
   figures: period_ns=0.941 setup_slack_ns=0.00504 hold_slack_ns=0.000936

Setup and hold pass at SS, TT and FF in every mode; the slack group fails
only on the pending rows that no longer have a miss. The slew misses stay:
45 of them sit on two nets, a ``BUFx24`` and a ``BUFx10`` that are SLVT
already and drive about 30 and 25 loads, so a swap cannot help and the
nets need splitting, which only a route can give. Trial 16b's setup session
buffers slew to 65% of the limit for that reason.

Trial 16a is a test of the stage, not a layout of the flow: trial 15b
carries the older synthesis.

Mode switch on trial 15b's routed netlist
-----------------------------------------

Icarus looks up each SDF instance by scanning its whole enclosing scope. On
the flat netlist one annotation would have taken about 55 minutes (2.98 of
27.0 MB read after 365 s), and trial 14's netlist also held 225,470 fill,
decap and tap cells, so its 2 h 7 min run was still annotating. The
netlist is now split into 358 modules of 400 cells, each with its own SDF
file, and annotation takes 8 s. ``make mode-switch`` (RTL, then SS and FF
side by side) took 11 min 12 s with a peak of 3.07 GB. Three faults of the
old setup were found on the way: the clock gates' ``CLK`` to ``GCLK`` arc
took its fall delay for both edges, wire delays took the larger of rise and
fall instead of each arc's own sense (this alone moved the SS low pulse
from 467.684 to 468.811 ps), and the macro model had no read delay, which
dropped OTN traffic at D = 4.

.. list-table::
   :header-rows: 1

   * - Shortest pulse, high / low (ps)
     - SS
     - FF
   * - Steady Ethernet
     - 472.365 / 468.811
     - 470.305 / 470.871
   * - Steady OTN
     - 502.108 / 497.892
     - 499.320 / 500.680
   * - Around each switch
     - as in the steady modes; the clock stops low for 4.355 ns and
       12.964 ns
     - as in the steady modes; 4.416 ns and 11.967 ns

Each switch passes cleanly: the old clock's last pulse is whole, the clock
stops low, and the new clock's first pulse is whole. Traffic resumes at
10D + 14 cycles (290 of 290 rows, latencies of 24 and 54 cycles), and the
error counters read zero. The run fails the floor, 470.588 ps, by 1.777 ps
at SS (low pulse) and 0.283 ps at FF (high pulse). OpenSTA at SS gives the
fall-minus-rise of each stage from the ``clk_eth`` pin to the mux output:
port wire -1.18 ps, ``BUFx12`` repeater +2.46 ps, ``ICGx4`` +2.04 ps,
``NOR3x2`` +0.33 ps, ``INVx8`` -2.00 ps, in all +1.70 ps, which predicts a
low pulse of 468.89 ps. At FF the sum is -0.29 ps. Since the floor is the
source's own half period, any residue of either sign fails one pulse; the
two corners' residues have opposite signs, so no choice of cells on this
path meets the floor at both.

Checks seen to fail on bad input: a latency changed by one cycle (2 of 290
rows, FAIL), a missing group SDF file ("SDF not annotated"), a time-out
(killed, FAIL), and a run without delays ("follows a line clock pin
without delay"). Only seed 1 with three rounds was run on the netlist; the
SDF carries the larger delay over each arc's conditions, and the bench
drives the clock pins with sharp edges.

Trial 16b: the present synthesis through the whole flow
-------------------------------------------------------

``make final`` ran from an empty build folder on the synthesis that maps
register arrays word by word (142,359 cells), with ``FLOW_THREADS`` = 8 and
``ROUTE_THREADS`` = 12; the ECO and the finish stage were then run by
``make final`` again with the ECO in it (the same commands, started by hand
after the route because the stage was written while the route ran).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis, floorplan, placement
     - 5 min, 2 min, 13 min
     - placed setup at SS: eth -47.41 ps (TNS -471.3 ps), otn met; the same
       figures as the placement of this synthesis on 3 threads
   * - Tree step
     - 12 min 32 s
     - 2,311 hold buffers; setup +1.02 ps, hold +10.01 ps
   * - Global route
     - 17 min 57 s
     - no overflow
   * - Shift session
     - 13 min
     - shift hold -51.4 ps (6 endpoints, the ring FIFO synchronizers) to
       +10.0 ps with 361 buffers
   * - Setup session
     - 43 min
     - line modes -111.8 ps (177 endpoints) and 124 slew pins; after slew
       repair at 65% of the limit (678 buffers) -42.9 ps; after setup repair
       to the 40 ps margin +28.3 ps; after hold repair and the incremental
       route +20.1 ps, hold +2.4 ps, no slew pin; 1,345 cells added
   * - Detailed route
     - 2 h 48 min, 43.4 GB peak
     - 70,581, 19,222, 17,130, 817, 54, 5, 5 and 0 violations
   * - Threshold-swap ECO
     - about 30 min
     - eth -29.1 ps (23 endpoints) to +5.4 ps with 316 cells to SLVT;
       otn +25.4 ps; hold at FF +5.8, +5.8 and +5.8 ps in eth, otn and
       shift (shift +4.0 ps before, one port buffer slowed); no slew pin at
       SS or FF
   * - Finish
     - about 15 min
     - GDS

Detailed routing took about 49 ps from the worst line-mode paths against
the global routes (+20.1 ps on global routes, -29.1 ps extracted), close to
trial 15b's 64 ps; the 40 ps margin on global routes and the ECO together
cover it. The slew buffering at 65% of the limit left no pin over it after
detailed routing, where trial 15b had 51.

Own checks on trial 16b
-----------------------

``make final-checks``:

.. code-block:: text

   slvt: 25170 of 141116 cells, 17.8%
   eth: core clock insertion 380.4 ps, skew 117.5 ps over 19052 clock pins
   otn: core clock insertion 376.6 ps, skew 116.3 ps over 19052 clock pins
   outline 238.75 x 159.90 um, 61.7% utilized, 8 macros, 4 soft blockages
   floorplan check: clean

The tree is trial 14's script on a new placement; insertion and skew are
73 ps and 59 ps better than trial 15b's and still miss 350 ps and 80 ps.
``make scan-sim`` shifts through all 16 chains of the routed netlist with
no mismatch (SCAN PASS).

``make mode-switch`` (seed 1, three rounds) gives, at SS and FF:

.. code-block:: text

   SS: steady eth: shortest high 472.501 ps, shortest low 468.675 ps
       steady otn: shortest high 501.420 ps, shortest low 498.580 ps
       clk_eth to core clock: rise 98.924 ps, fall 100.837 ps
       rows sent 290, rows checked 290, blocks checked 290 (100, 90, 100 by phase)
   FF: steady eth: shortest high 470.490 ps, shortest low 470.686 ps
       steady otn: shortest high 498.755 ps, shortest low 501.245 ps
       clk_eth to core clock: rise 62.229 ps, fall 62.131 ps

Both switches are clean and the shortest pulses around them are the steady
ones, but the run fails the 470.588 ps floor at both corners, by 1.913 ps
at SS (low) and 0.098 ps at FF (high). The pulses around each switch, as
the run wrote them, are in trial-16-switch-SS.txt and trial-16-switch-FF.txt
beside this record.

Sign-off of trial 16b
---------------------

``signoff run signoff/stonecrop_fts.toml -j 6 --record`` ran on the GDS in
1 h 3 min (13.6 GB peak):

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  clocks       18 of 21 items passed
         fail slew/eth/TT: 95.573 ps (at most 60), release_path.contexts.residence[969]$_DFFE_PP_/CLK; 349 of 19364 pins over
   N/A   lock         (no locked limits beside the trial's build folder, so nothing was compared)
   SIGNOFF OPEN stonecrop_fts (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst setup slack is +5.35 ps (``eth``, SS) and worst hold slack +5.82 ps
(FF); IR drop is 2.61%, coverage 99.8% of lines and 99.7% of branches,
mutants 29 of 30. The figures are in runs/signoff.csv. The lock comparison
has nothing to compare in a build folder without the locked limits beside
it; from the repository's own checkout ``signoff run --only lock`` passes.
``make latency`` on this run's bench logs gives LATENCY PASS.

``make views`` wrote every view. ``make readback`` passes the 60 line-mode
comparisons (within 3.2 ps) but stops in ``shift``: the shift models have no
arc for ``scan_in[0]`` to ``[3]`` and ``[15]`` or ``scan_out[0]`` to
``[2]``, ``[14]`` and ``[15]``, where trial 14's had every arc.

Views and read-back
~~~~~~~~~~~~~~~~~~~

Cause: the first or last register of those five chains stands behind a
context clock gate (for example ``scan_in[0]`` reaches
``release_path.contexts.residence[228]``, a register with an enable), and the
kit's clock gates pass GCLK only under a condition on ENA and SE, which
OpenSTA does not meet while the shift constraints hold SE at 1. The view
script read the kit's libraries as they are, so no path from those ports was
timed in ``shift``; trial 14's chains started and ended at registers without
a gate. The routed ECO sessions and sign-off read the sequential libraries
without that condition. The view script did not see the gap because it
checked one bit of each bus.

Fix: ``flow/gate_liberty.tcl`` makes the condition-free copy of each
sequential library (and stops if a sequential library has no such
condition); the ECO sessions, the view script and the read-back's own block
timing all read through it. The view script now checks every bit of every
timed port, and lists the input bits that drive nothing in the block instead
of asking arcs of them. Its first run with the per-bit check failed, as it
should, on ``west_stamp[63:56]`` in ``eth``, which the block does not use
(the specification stores ``west_stamp[55:0]``); those eight bits are now
listed in the line-mode view logs.

Rerun on trial 16b's routed database with the present scripts
(``make views`` then ``make readback``, in a scratch checkout): every view
written; the shift models carry all 48 arcs of their 32 scan ports; the read-back
passes its 90 comparisons in ``eth``, ``otn`` and ``shift`` at SS, TT and
FF, within 7.9 ps of the block's own timing with the top's edges at the
pins and within 3.7 ps with sharp edges (``shift`` alone: 4.5 ps and 2.7 ps).

.. code-block:: text

   shift SS scan_in[0]   setup           rise   -120.2   -120.7    0.5   -120.2   -0.0 ok
   shift SS scan_in[0]   hold            rise    156.2    156.6   -0.4    156.2    0.0 ok
   shift SS scan_out[0]  clock_to_output rise    564.5    568.8   -4.3    561.8    2.7 ok   536.3
   readback: shift_SS, 0 arcs outside the tolerance

A probe of the clock script on trial 16b's placement split only the wide
leaves below the context clock gates (278 leaves, 297 buffers) and upsized
their drivers: on global routes 5 clock pins stayed over 60 ps at TT, against
320 without it, but hold on global routes fell to -74.7 ps on 339 endpoints
before repair (-27.2 ps without), because the copies moved the long wire onto
the net above them. It is not in the flow.
