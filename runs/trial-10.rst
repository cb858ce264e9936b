=====================================================
Trial 10: padded placement and a routed block
=====================================================

The same RTL and netlist as trial 9 (the synthesis was reused), placed again
so that detailed routing can finish. Run by ``make grt`` and ``make route``
(flow 8 threads, detailed routing 12), alone on the machine except for the
short timing reports named below.

What trial 9 left
-----------------

Trial 9's first detailed-routing iteration left 82,133 violations, 32,283 of
them M2 end-of-line keep-outs, spread over the whole core (no hot spot: the
report binned in 20 um squares held 100 to 1,300 each, fewer only over the
register files). Global routing had used 65% of M2's capacity with the
platform's flat adjustment of 0.25. The second iteration was killed by the
kernel at 49 GB.

Changes
-------

* One site of padding each side of every cell, in global and in detailed
  placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1), with the target density
  raised from 0.62 to 0.76, since the placer counts the padding as area
  (utilization 61.9% without it, 73.4% with it).
* Global-route layer adjustments in a hook of their own before global
  routing (flow/pre_global_route.tcl), so that the placer does not read
  them: M2 0.50, M3 0.30, M4 to M7 0.10. The first try, with 0.35 on M3 and
  0.20 above, ended with 86 overflows after 30 extra iterations, 64 of them on
  M6, in two columns of gcells next to the pins near the bottom right corner:

  .. code-block:: text

     M2              579143        385999           66.65%             1 /  0 /  9
     M3             1032893        681582           65.99%             0 /  2 /  3
     M4              963686        566267           58.76%             1 /  0 /  8
     M6              703149        234940           33.41%             2 /  0 / 64
     [ERROR GRT-0116] Global routing finished with congestion.

* Detailed routing under jemalloc, on 12 threads, to convergence or at most
  30 iterations (see below).

Memory of the detailed router
-----------------------------

A probe repeated trial 9's first iteration on its own database, in a scratch
folder, on 7 threads. With ``MALLOC_ARENA_MAX=2`` the pin access step alone
ran four times slower (60,000 of 87,469 groups after 22 minutes against 6
minutes for all of them) and was stopped. With jemalloc preloaded, pin access
took 4 minutes, and the resident size rose and fell with each batch of
workers (24.9 GB, then 4.9 GB a minute later): the router keeps a batch's
results until the batch ends, and the C library's allocator had kept what the
batch freed. The iteration ended in 38.8 minutes with the same 82,133
violations and 4.0 GB resident, at a peak of 39.6 GB (44.2 GB without
jemalloc). The route step now preloads jemalloc when it is installed. A swap
file of 32 GB was also put on the machine for this run, by hand, outside the
project; the run did not use it (see below).

Placement and the clock tree
----------------------------

``make placed-timing`` on the padded placement (trial 8's in brackets):

.. code-block:: text

   eth  wns max -138.00 (-144.2)  tns max -65916.48 (-61,435)  worst slack min 1.26
   otn  wns max -79.00  (-85.2)   tns max -15763.16 (-13,769)

Global placement took 8.9 minutes (11.7 in trial 9); timing-driven placement
raised the target density to 0.828. Detailed placement moved cells by 0.3 um
on average and 5.6 um at most, and the floorplan check passed (58.5%
utilized). The tree step repaired setup on the worst 5% of 2,309 failing
endpoints to -103.3 ps and hold with 4,787 buffers. ``make tree-checks``:

.. code-block:: text

   mode eth, after the tree: wns max -103.86  tns max -69421.43  worst slack min 28.69
   mode otn, after the tree: wns max -61.67   tns max -6395.92
   slvt: 17104 of 138505 cells, 12.3%
   eth: derated, core clock arrivals 295.0 to 379.1 ps
   eth: core clock insertion 361.0 ps, skew 50.6 ps over 18838 clock pins
   FAIL eth: core clock insertion 361.0 ps is over 350 ps

Global routing
--------------

No overflow after 14 extra iterations; M2 demand fell from 567,373 to
393,772 (31% less), and M4 took more:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              579143        393772           67.99%             0 /  0 /  0
   M3             1142164        694565           60.81%             0 /  0 /  0
   M4             1074184        571667           53.22%             0 /  0 /  0
   M5             1056964        290125           27.45%             0 /  0 /  0
   M6              800707        221998           27.73%             0 /  0 /  0
   M7              863274         26049            3.02%             0 /  0 /  0
   Total          5516436       2198176           39.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1576766 um

The stage took 20 minutes. Its hook fixed 45 slew violations and added 584
hold buffers, and ended at -128.6 ps setup and -1.2 ps hold. Timed per mode
at SS on global routes (the probe script of trial 9):

.. code-block:: text

   mode eth, global routes, SS   wns max -128.61  tns max -140147.48  worst slack min 18.15
   mode otn, global routes, SS   wns max -69.61   tns max -23586.17

That is 42 ps better in both modes than trial 9 on global routes (-171.0 and
-112.0 ps). The residence paths into ``field_residue.difference`` lead.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 76885.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   4530      0    980      0    841      0    157      0     64      0     10
   Metal Spacing      441      0   1523      0   4077      0   1511      0    503      0    479      0     40
   Short                0      1   4442    192   1677     62   2002     77    643     23    481     15     36
   eolKeepOut           0      0  26346      0   3079      0   4229      0    891      0    333      0     33
   [INFO DRT-0267] cpu time = 04:48:50, elapsed time = 00:25:52, memory = 5171.26 (MB), peak = 42116.36 (MB)

The first iteration took 26 minutes on 12 threads and left 76,885
violations, only 6% fewer than trial 9's first iteration (82,133); M2
end-of-line keep-outs fell from 32,283 to 26,346, and M4's rose. The second
iteration took 41 minutes, peaked at 44.6 GB resident without touching swap,
and brought them to 26,128 (trial 9's was killed at 70%):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26128.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1699      0    459      0    603      0    124      0     27      0      4
   Short                0   1224     51    877     15    987     13    160      7     91      6     15
   eolKeepOut           0   8001      0   1512      0   3001      0    564      0    165      0     15

Iterations three to eight (``DRT-0199`` and ``DRT-0267`` lines):

.. list-table::
   :header-rows: 1

   * - Iteration (index)
     - Violations after it
     - Elapsed (min)
     - CPU (h:min)
   * - 0
     - 76,885
     - 25.9
     - 4:49
   * - 1
     - 26,128
     - 39.8
     - 7:22
   * - 2
     - 25,016
     - 38.5
     - 7:06
   * - 3
     - 5,463
     - 31.5
     - 4:28
   * - 4
     - 3,603
     - 21.1
     - 1:56
   * - 5
     - 2,898
     - 19.1
     - 1:23
   * - 6
     - 2,471
     - 17.8
     - 1:13
   * - 7
     - 2,158
     - 18.1
     - 1:18

From the fourth iteration on, each took about 18 minutes but used only four
of the twelve threads, and removed 12 to 20% of what was left. The router's
report after index 5 (``5_route_drc.rpt-5.rpt``, 2,898 violations), binned
in 20 um squares, shows why: every violation lies in the bottom right
corner of the core, x from 160 to 240 um and y from 0 to 40 um, most of them
in the two squares at x 180 to 220 um, y 0 to 20 um (1,194 and 836). The
nets named most often are VSS and VDD and the root nets of the register
clock gates (``clknet_0_*``). That corner holds 13,062 cells with
2,237 um2 of cell area on 3,150 um2 (71%, against 58.5% over the core), 20
of the clock gates, and 35 of the pins (``clk_scan``, ``scan_en``, all
``scan_in`` and ``scan_out``); it is also where the first global routing of
this trial overflowed. Timing-driven placement had raised the target density
to 0.828, which let the corner fill.

At about 18 minutes an iteration and 22 iterations left, the run would have
ended after the session, and an unfinished detailed route writes no
database; it was stopped after index 7, at 4 h 12 min. Its global-route
database stays in the build cache. The next placement has to thin that
corner (a partial placement blockage, spreading the scan pins, or a lower
density there) before detailed routing can converge; since every other part
of the core routed clean by index 5, the rest of the recipe (padding, the M2
reservation, jemalloc, 12 threads) stands.
