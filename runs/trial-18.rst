=========================================================
Trial 18: routed ECO of the clock leaves on trial 16b
=========================================================

Trial 18 mends the slow clock leaves of trial 16b's routed block by ECO
instead of a new tree: each leaf buffer whose registers see too slow a clock
edge moves to the middle of its registers, and a leaf spread wider than
30 um is split in two by the registers' places, with a copy of the buffer on
the same parent net driving the far half. The scripts are
``flow/eco_clock.tcl`` (edits) and ``flow/eco_clock_route.tcl`` (route of
the touched nets), run by ``make eco-clock``. The input was trial 16b's
``5_3_fillcell.odb``. The route did not converge within the time it had, so
the stage is not part of ``make final``.

Edits
=====

The edit session extracts the block as sign-off does, times it in ``eth``
at TT and takes every register clock pin whose slew is over 52 ps, 8 ps
inside the limit.

.. code-block:: text

   clock pins over 52 ps at TT before: 878 on 111 leaves, worst 95.6 ps
   leaf buffers moved: 111, copies added: 102, leaves not driven by a buffer: 0
   max displacement           19.8 u
   touched nets: 275, wires removed: 173

Two faults of the first versions were found and fixed before the run above.
The slew limit was compared in ns while the timer gives ps, so every one of
the 19,372 clock pins was taken. The list of touched nets held 2,023 nets,
because a register whose clock pin moved to a new net counted with every
other net of its pins. ``eco_touched_nets`` now takes only the pins that
changed net when a cell keeps its master and place, which also serves the
other ECO sessions.

The edited block is written as a DEF. A DEF carries no dont-touch mark, and
the block has one (``core_clock_mux.root_inverter``), so the edit session
lists the marks and the route session sets them again. Apart from that mark,
the block read back from the DEF had the same non-default rules (204 nets),
blockages, rows and source types as the database.

Route
=====

Trial 17's hand repairs crashed the router when it wrote back to a database
read with ``read_db``. The route session therefore reads the LEFs and the
edited DEF, routes the 275 nets globally (18,436 um, no overflow), holds
every other wired net as special wires (``flow/eco_held.tcl``, shared with
``flow/eco_route.tcl``) and runs the detailed router. On 4 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
     - Peak memory
   * - 0
     - 2,808
     - 17 min 55 s
     - 24.1 GB
   * - 1
     - 1,277
     - 21 min 27 s
     - 25.1 GB

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       56      0    165      0    145      0    156      0    361      0     45
   Short               89      2     85      2    125     17    215     20    326      6     31
   eolKeepOut          96      0     27      0    172      0    117      0     93      0     21

The run was stopped in its third iteration to give the machine's memory to
the release build's sign-off run. A first run, with the global route after
the nets were held, left 2,821 violations after iteration 0, so the order
of the two steps does not matter here.

Cause
=====

A full route of the block starts from about 0.5 violations a net (70,581 on
143,000 nets in trial 16b) and clears in seven iterations, because the
router can move every wire. Here only the 275 touched nets may move, and
they cross long runs of held wire on M5 and M6, so about ten violations a
net remain after the first iteration and each later one repairs only the
new wires. Every iteration also walks the whole block, which costs about
20 minutes on 4 threads.

Not done
========

* The route did not finish, so nothing after it was measured: the clock
  slews at TT on the routed edits, insertion, skew, setup, hold and port
  skew. The edited leaves change the arrival at 878 registers or more, and
  trial 16b meets setup by 5.35 ps and hold by 5.82 ps, so the
  threshold-swap ECO after this stage will have work to do.
* The next attempt is the plain incremental route on the database, with
  the neighbours free to move, which the sign-off command's closing notes
  report for 40 hold buffers on a routed block (15 minutes), and more
  threads once no other run needs the memory.
