==================================================
Trial 19: the mended RTL on the frozen outline
==================================================

Three faults of release 1.0 were found at the ports with legal input
(design review, cases C1 to C3). Corrections were lost at D >= 2 whenever
two blocks of one client came more than 20 cycles apart, which ordinary
pauses of ``west_valid`` and calendar swaps reach. The ring node could
answer every access BUSY forever when the master left no word empty. The
Ethernet residence used 61,682 units a cycle instead of 61,680.94. The
mends change the RTL of the routed block, so the block was laid out again
from synthesis with ``make final``.

RTL changes
-----------

* The look-ahead line holds 26 rows instead of 20. 26 cycles is the longest
  stay that the latency of 10D + 14 allows at D = 2 when the row is taken
  from W2, so D = 2 now takes its rows from W2 as D = 1 does, and D >= 3
  reads the bank 10D - 21 cycles after the write. R0 moves from 10D - 11 to
  10D - 17. D = 1 keeps its 16-cycle stay.
* The residence interval is 20 cycles at D = 1 and 30 at D >= 2, at
  2^16 / 1.0625 units a cycle rounded once: 1,233,619 and 1,850,428 units
  in Ethernet mode.
* The ring node takes an access that finds four records held when the
  oldest reply or RESET_ERROR leaves in its word, into the record that the
  reply frees.

The bench's new tests ``gap``, ``residence`` and the saturated master of
``ring`` fail on the RTL of release 1.0 and pass on the mended RTL (the
commit messages give the lines). The mutants run keeps the same two
survivors as before (29 of 30, 19 of 20), and the mode switch on the RTL
(``make mode-switch-rtl``, ten seeds) passes.

Synthesis and placement
-----------------------

The flow's synthesis gives 152,577 cells (142,359 before), 22,479 um2
with the macros. The frozen outline then starts at 60.2% and is 63.7%
utilized once placed; the floorplan check is clean. Placed timing at SS
(``make placed-timing``) is better than before: ``eth`` -12.63 ps
(TNS -281.9 ps), ``otn`` met, hold +38.6 ps; trial 16b placed at
-47.4 ps. The worst endpoints are east output registers and correction
table bits.

Global routing
--------------

The denser core made every global route slow. The global-route step needed
30 extra iterations, then dropped the non-default rule of one clock root
net (GRT-0273) and needed 30 more, 22 minutes in all, before it reached no
overflow (M2 71.6%, M3 66.0%, M4 58.9% of the derated capacity). The
shift session's full route after its hold repair (393 buffers) kept 94
overflows after 60 extra iterations, 87 of them on M6 with a maximum of
one track, in gcells within 16 um of the south-east corner:

.. code-block:: text

   M4             1072445        652738           60.86%             1 /  0 /  4
   M5             1057396        401887           38.01%             1 /  0 /  2
   M6              800549        217497           27.17%             1 /  0 / 87
   Total          5328917       2478526           46.51%             3 /  1 / 94
   [ERROR GRT-0116] Global routing finished with congestion.

M6 is a quarter used over the block, so the shift session's route now keeps
back 5% on M4 to M7 instead of 10%, and reached no overflow after 28 extra
iterations (M2 71.1%, M3 65.8%, M4 55.7%).

Setup session
-------------

On the shift session's global routes the line modes read ``eth`` -113.3 ps
on 414 endpoints, hold -18.3 ps on 8 endpoints and 148 slew pins. The
incremental router then failed in three ways, each ending the stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Message
   * - setup session
     - ``repair_design``, after 92,000 of 149,713 nets
     - ``[ERROR GRT-0183] Net net35403: heap underflow during 3D maze routing.``
   * - the same, repairs under a catch
     - the same net, then the re-route session: fresh route (``eth``
       -171.5 ps, 337 endpoints), then ``repair_design`` after 3,000 nets
     - ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
       (400, 7) usage=65535 limit=3300``
   * - non-default rules taken off every net first
     - the same net in the setup session, then the fresh route of the
       re-route session itself
     - ``[ERROR GRT-0183] Net net27962: heap underflow during 3D maze routing.``

The failure at net35403 repeated exactly, so it follows from the routes and
the repair, not from the thread schedule. Taking the rules off did not help
and was dropped with the re-route session. The setup session now repairs
slew and setup on placement estimates, without the incremental router, and
routes the block in full afterwards. Its first run on placement estimates
resized 445 cells (427 of them to a faster flavour) and added 12 buffers,
and then found 676 hold endpoints where the global routes had shown 8; their
repair added 1,040 buffers. Its full route kept 51 overflows after 30 extra
iterations and stopped with GRT-0116. Hold repair was then left to the
routed threshold-swap ECO, and the full route now leaves a rest of overflow
to detailed routing. That run gave:

.. code-block:: text

   line modes before, global routes: setup -113.3 ps (414 endpoints), hold -18.3 ps (8 endpoints), slew 148, capacitance 0
   line modes before, placement estimates: setup -53.3 ps (120 endpoints), hold -21.1 ps (360 endpoints), slew 0, capacitance 0
   line modes after setup: setup 18.8 ps (0 endpoints), hold -21.1 ps (364 endpoints), slew 0, capacitance 0
   line modes after, global routes: setup -234.5 ps (153 endpoints), hold -11.5 ps (6 endpoints), slew 148, capacitance 2
   M6              800966        199258           24.88%             1 /  0 / 59
   Total          5524387       2480570           44.90%             3 /  1 / 63

Repairs on placement estimates do not serve: the paths that they closed
came out of the full route 234.5 ps short, twice the miss before the
session, as trial 14 found for repairs made before a full route. The
overflow of every failing route lies in one column of gcells, x 228.0 to
228.6 um and y 2.9 to 12.0 um, where the east-most M5 and M7 strap pair and
its via stacks cross the M6 straps, beside the densest cluster of line
registers in the south-east corner (``doc/layout_placed.png``).

The setup session was therefore set back to its repairs on global routes,
with the catch around the repairs and the hand-off to the re-route session,
which now also takes GRT-0228; that hand-off has not run yet. The slow
global routes, and most likely the router's failures, come from the crowding
of the 26-row line in the frozen core, so the next attempt has to lower it
there before the sessions can repair on global routes again.

A larger outline was tried beside this run and rejected. At 54% starting
utilization of the present synthesis (252.072 by 168.750 um) it placed at
57.2% with ``eth`` met and routed globally after 14 extra iterations
(M2 68.8%, M3 63.0%). The specification's limits hold the die to the
frozen outline (``die_area_um2`` at most 38,175 um2), so it was stopped at
global route.

Detailed routing
----------------

The detailed route was started on 12 threads from the session on placement
estimates, to see how the router copes with this density, and stopped after
its first iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 100608.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   5624    270   2354     99   3246    113   1009     15    304      8     18
   eolKeepOut           0  33864      0   4718      0   6820      0   1128      0    213      0     18
   [INFO DRT-0267] cpu time = 06:02:01, elapsed time = 00:33:18, memory = 5525.36 (MB), peak = 45253.23 (MB)

Trial 16b's first iteration left 70,581 violations in about the same time,
and its route was clean after eight. The present block starts 43% higher,
and its first iteration already reached 45.3 GB on this 47 GB machine.

Not run
-------

The rest of the detailed route, the threshold-swap ECO, the GDS,
``make signoff``, the own checks of the layout, the views and the read-back
have not run on the present RTL. The layout figures of the README and of
the pending list stay release 1.0's, of the RTL before the mends.
