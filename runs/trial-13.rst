==================================================================
Trial 13: banks in the west, shallow adders and the new RTL
==================================================================

Trial 11's routed paths ran from the client contexts in the west third into
the PTP lanes in the middle of the block. This trial moved the banks to the
west quarter of the width (the floorplan section of the specification, after
the review cases P1 to P9), mapped the prefix adders apart in synthesis, took
the residence select off the front of the correctionField adder, copied the
row stamp per consumer, and put the new grid, clock script and mux root in.
It was judged at placement, the tree step and global routing, in four
variants, each in a build folder of its own.

Trial 13a: the floorplan alone
------------------------------

The frozen netlist of trial 11 (134,490 cells) on the new floorplan, by
``make place`` and ``make grt`` on 4 threads.

.. code-block:: text

   eth: wns max -133.70   tns max -67740.84
   otn: wns max -74.70    tns max -17914.51

Placed eth WNS improved by 19.6 ps and otn by 19.6 ps over trial 11. The
worst families at placement were the CRC residue
(``ptp.field_residue.difference`` to ``contexts.la3_fetched_residue``,
-133.7 ps, 128 endpoints), the stamp subtract into the bank write data
(-130.3 ps, 128) and the residence forward (-110.7 ps, 196). The picture still
showed context storage in the south-west, west of the banks.

The tree step's setup repair ended at -121.5 ps in eth, and its hold repair
added 5,777 buffers. The hook's last legality check then stopped the run:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (2).
    core_clock_mux.eth_branch.gate_17
    core_clock_mux.otn_branch.gate_18
   [ERROR DPL-0033] detailed placement checks failed.

The two cells are the mux's tie cells, which the hook had fixed at the core's
centre before the tree was built. The clock script now releases the mux cells
once the builder has run.

Trial 13b: a partial blockage over the write side
-------------------------------------------------

A 60% partial blockage over x 1.1 to 39.4 um during global placement, to keep
context storage out of the write side, made it worse: eth -166.5 ps, otn
-107.5 ps, and the context storage still lay in the south-west. An attempt
before it gave the context and PTP registers an inclusive region each; global
placement refused it, because it keeps every other cell outside the regions:

.. code-block:: text

   [ERROR GPL-0301] Utilization 114.768 % exceeds 100%.

Neither went further.

Trial 13c: the new netlist
--------------------------

The RTL of commit f173046 and the synthesis of commit 4d97ef1, with the grid,
the clock script and the mux root of this trial, by ``make grt`` on 8
threads. Synthesis gave 142,100 cells and 20,998 um2 (134,490 and 20,106 in
trial 11): the adders mapped apart cost 4.3% of area, and the stamp copies 224
flops.

.. code-block:: text

   eth: wns max -27.06    tns max -1581.56
   otn: wns max 0.00      tns max 0.00

Only the CRC residue family failed at placement (118 endpoints, worst
-27.1 ps), with the residue into ``la4_residue_out`` (-12.0 ps) and
``la4_residue`` (-9.8 ps) behind it.

The first tree step stopped at once:

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets ...
   Signal 11 received
    4# sta::Sta::checkFanoutPreamble() in /usr/local/bin/openroad.bin
    5# cts::TritonCTS::setupCharacterization() in /usr/local/bin/openroad.bin

A reduced script showed the cause: the flow's ``repair_clock_inverters``,
which runs before the tree builder, clones every inverter on a clock net next
to its loads, and the mux's new root inverter was one. With the inverter set
``dont_touch`` the builder ran. In the second run the tree step's setup repair
ended at +0.9 ps in eth (trial 11: -104.5 ps), and hold repair added 5,640
buffers. Detailed placement then found no site for 80 look-ahead flops:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 80 instances:
   [INFO DPL-0035]  release_path.line.slot_low\[98\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

Cell area of the placed block in 20 um squares, in percent (north at the top;
the low squares are the macros):

.. code-block:: text

   y140   55  52   1   1   2  40  59  66  69  69  71  61
   y120   62  58   5   6   3  48  62  63  63  63  63  56
   y100   60  62  61  62  62  62  63  64  64  64  64  55
   y 80   60  63  61  61  61  58  60  64  64  63  62  53
   y 60   57  61  60  57  59  56  57  66  64  64  63  55
   y 40   59  58  51  55  59  62  61  76  74  64  64  54
   y 20   55  59   6   9   4  56  73  72  49  50  50  43
   y  0   56  52   1   1   1  41  61  58  40  40  42  39

The squares at x 140 to 180 um, y 20 to 60 um reached 72 to 76% while the
corner under the partial blockage east of them held 39 to 50%. The blockage
had been put there for trial 10's crowded test pins, which now spread from
0.45 of the width. It was removed, and the target density lowered from 0.76
to 0.72.

Trial 13d: no corner blockage, target density 0.72
---------------------------------------------------

The netlist and floorplan of 13c, placed again by ``make grt`` on 10 threads
(global placement 11.6 minutes).

.. code-block:: text

   eth: wns max -13.63    tns max -81.69
   otn: wns max 0.00      tns max 0.00
   outline 238.75 x 159.90 um, 59.8% utilized, 8 macros, 4 soft blockages
   floorplan check: clean

The failing eth endpoints were the reset synchronizer's fanout into the OTN
correction table (-13.6 ps, 6 endpoints), a residence select (-9.7 ps) and
the LA1 loop (``la1_client`` to ``frame``, -1.9 ps). The CRC residue no
longer failed. ``signoff run --early`` on this placement passed. Cell area in
20 um squares, in percent:

.. code-block:: text

   y140   54  50   1   1   2  39  59  58  63  68  70  59
   y120   59  57   5   7   3  45  60  59  62  63  62  57
   y100   58  60  58  64  61  61  60  60  62  62  61  53
   y 80   61  61  59  57  60  59  61  63  62  62  61  52
   y 60   55  60  59  56  55  56  56  61  62  61  61  54
   y 40   56  54  50  54  60  57  56  71  70  63  61  52
   y 20   55  54   5  11   5  49  69  74  67  68  68  57
   y  0   55  47   1   1   2  41  60  59  56  57  57  55

The tree step's setup repair ended at +0.02 ps in eth, and hold repair added
5,618 buffers. Detailed placement again found no site for 86 look-ahead
flops, this time all of them in the north-east corner (x 200 to 240 um, y 140
to 160 um), where the ring and east ports' hold buffers gather. The
legalizer's reach after hold repair was raised from its default of 27 um to
110 um, and the tree step was run again.

With the wider reach the tree step finished: setup +0.02 ps in eth after its
repair, hold at its 10 ps margin with 5,618 buffers. ``flow/check_final.tcl``
on the tree step's database (placement estimates, derated arrivals) read
400.2 ps insertion and 117.6 ps skew from ``clk_eth`` (401.4 and 116.4 ps
from ``clk_otn``) against 350 and 80 ps, and SLVT at 17.2% of 142,672 cells,
so the clock script's figures on trial 11's placement did not carry over to
this floorplan.

Global routing did not converge. After the routing resources analysis (M2
derated by 52%, M3 by 32%) it ran more than 100 extra iterations to remove
overflow over 70 minutes without printing a result, and was stopped; no
congestion report was written. Trial 11's floorplan needed 12.

What stands
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 11
     - Trial 13d
   * - Cells after synthesis
     - 134,490
     - 142,100
   * - Placed WNS eth / otn (ps)
     - -153.3 / -94.3
     - -13.6 / met
   * - Setup after the tree's repair, eth (ps)
     - -104.5
     - +0.02
   * - Hold buffers of the tree step
     - 4,733
     - 5,618
   * - Insertion / skew at the tree step (ps)
     - 374.5 / 64.6
     - 400.2 / 117.6
   * - Global routing
     - 0 overflow after 12 extra iterations
     - overflow left after over 100 (stopped)

The new floorplan and netlist meet setup before routing, but they do not yet
route globally, and the tree on this floorplan misses insertion and skew by
more than on the old one. Not checked: the congestion map (none was written),
detailed routing, IR, and the mode switch on a routed netlist. The next run
needs the congestion map of this placement (``global_route`` with a
congestion report and a lower iteration cap) to find where the overflow
lies, most likely at the bank mouths and in the band between the bank rows,
which the review named as the routing risk (P4, Routing risks).
