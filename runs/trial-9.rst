===================================================
Trial 9: core clock mux at the root, first routing
===================================================

The clock tree step again on the placement of trial 8 (same RTL, same
``3_place.odb``), with the core clock mux moved to the tree's root and the
tree's top and leaves trimmed, then global and detailed routing. Run by
``make cts``, ``make grt`` and ``make route`` (8 threads, routing 7).

Clock tree
----------

The tree of trial 8 spent 180 ps ahead of the register tree. The tree builder
had moved the mux's OR gate from the west clock pins to the tree's root in the
middle of the block, so each line clock gate drove 110 um of wire into it
(51 ps for the gate, 82 ps for the OR at a 94 ps input slew). Each line clock
gate also had two buffers of its own on its port net (40 ps). Below the mux, a
buffer of fanout one parted the register tree from the clock gate tree
(22 ps), and leaf clusters of about 10 sinks gave 1,558 leaf buffers.

Probes of the tree alone (no repair), each a minute of CPU, measured at SS
with placement estimates and no derates:

.. list-table::
   :header-rows: 1

   * - Probe
     - Latest (ps)
     - Earliest (ps)
     - Spread (ps)
   * - trial 8 arguments
     - 448 (flops only)
     - 387
     - 61
   * - mux fixed at the west pins, line gates off the port nets
     - 407
     - 325
     - 82
   * - as above, leaf clusters of 30 within 40 um
     - 400
     - 322
     - 78
   * - mux at the core's centre, register files two levels above the leaf
     - 375
     - 308
     - 67
   * - as above, split buffer taken out
     - 362
     - 288
     - 74

With the mux at the west pins the OR drove the 117 um to the roots itself, at
a 96 ps slew. At the centre the port nets carry the line clocks there instead,
from the pin's driver, which costs about 55 ps from the pin to the gate's
input. The flow now fixes the mux cells at the core's centre, builds the tree
with the line clock gates off their port nets and joins them afterwards,
takes the split buffer out, and feeds each register file buffer two levels
above its nearest leaf.

The last probe's path to the latest register file pin:

.. code-block:: text

   core_clock_mux.eth_branch.gate   ICGx4_ASAP7_75t_R   arr  88.3
   core_clock_mux.branch_or         OR3x4_ASAP7_75t_R   arr 119.1
   clkbuf_0_calendar.clk_regs       BUFx8_ASAP7_75t_SL  arr 148.1
   clkbuf_1_0_0_calendar.clk_regs   BUFx12_ASAP7_75t_SL arr 178.4
   clkbuf_2_1_0_calendar.clk_regs   BUFx12_ASAP7_75t_SL arr 207.2
   clkbuf_3_3_0_calendar.clk_regs   BUFx12_ASAP7_75t_SL arr 239.1
   clkbuf_5_14_0_calendar.clk_regs  BUFx12_ASAP7_75t_SL arr 271.0
   clkbuf_regfile_1                 BUFx12_ASAP7_75t_SL arr 309.4

The first clock tree step with these changes then repaired setup on the worst
5% of failing endpoints (95 of 1,900) from -181.8 ps to -108.5 ps, and hold
with 4,675 buffers (4,901 in trial 8). ``make tree-checks``:

.. code-block:: text

   mode eth, after the tree, SS, wires estimated from placement
   wns max -109.43
   tns max -68351.82
   worst slack min 18.20
   mode otn, after the tree, SS, wires estimated from placement
   wns max -50.43
   tns max -8899.92
   slvt: 16818 of 138300 cells, 12.2%
   eth: derated, core clock arrivals 273.4 to 379.7 ps
   eth: core clock insertion 361.6 ps, skew 73.8 ps over 18838 clock pins
   FAIL eth: core clock insertion 361.6 ps is over 350 ps
   otn: core clock insertion 361.9 ps, skew 73.5 ps over 18838 clock pins
   FAIL otn: core clock insertion 361.9 ps is over 350 ps

The worst setup paths after the tree are the residence paths from the client
contexts into the PTP lanes (``field_residue.difference``) and back
(``la3_fetched_residue``), at -98 to -109 ps. The R0 paths that led at
placement were mended by the repair.

First global routing
--------------------

``make grt``, 22 minutes on 8 threads and 5.9 GB, no overflow:

.. code-block:: text

   M2              873604        567373           64.95%             0 /  0 /  0
   M3             1238891        757660           61.16%             0 /  0 /  0
   M4              954295        456234           47.81%             0 /  0 /  0
   M5              936295        230367           24.60%             0 /  0 /  0
   M6              619706        146700           23.67%             0 /  0 /  0
   M7              660336         14195            2.15%             0 /  0 /  0
   Total          5283127       2172529           41.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1565058 um

The hook fixed 200 slew violations (365 buffers) and added 572 hold buffers,
and ended at:

.. code-block:: text

   worst slack max -153.67
   worst slack min 8.51

That is 34 ps better than trial 8 on global routes (-187.3 ps).

Clock slew on global routes
---------------------------

Before detailed routing, the clock pins were timed at TT on global routes.
Three faults showed that placement estimates had hidden:

.. code-block:: text

   slew 444.965363 core_clock_mux.otn_branch.gate/CLK
   slew 231.491043 {core_reply_data[26]$_SDFFE_PN0P_/CLK}
   slew 231.411087 {regs.decode_data[10]$_SDFFE_PN0P_/CLK}
   slew 68.029633 {release_path.lane_gen[2].ptp.la4_block_held[1]$_DFF_P_/CLK}
   slew 60.507393 {lane_gen[1].bank.payload_ram.macro/rclk}

``clk_otn`` ran unrepeated from its pin to the core mux and came out of
global routing with 54 fF of wire, twice ``clk_eth``'s. The two flops at
231 ps lay 38 um from the other 28 sinks of their leaf, which clusters of 40 um
allowed. Leaves of 30 sinks reached 68 ps, and one x12 buffer for both
register file pins 61 ps, against the 60 ps that sign-off allows at TT.
Detailed routing, already started, was stopped in its pin access step.

The flow now puts an x12 SLVT repeater on every 80 um from a clock pin to a
clock gate (one each for ``clk_eth`` and ``clk_otn`` to the core mux, and
for ``clk_scan`` to both muxes), gives each register file clock pin its own
buffer fed from the net above its nearest leaf, and clusters up to 20 sinks
within 25 um. Probes of the tree alone:

.. list-table::
   :header-rows: 1

   * - Probe
     - Latest (ps)
     - Spread (ps)
   * - line gates left on their port nets (the builder's two buffers)
     - 398.5
     - 85.0
   * - three repeaters per 120 um, register files two levels up
     - 395.5
     - 80.9
   * - one repeater per 80 um, register files one level up
     - 363.4
     - 59.2

Second clock tree and global routing
------------------------------------

``make cts`` and ``make grt`` again from the same placement. The tree step
repaired setup on 87 of 1,758 failing endpoints from -181.1 ps to -102.3 ps,
and hold with 4,797 buffers. ``make tree-checks``:

.. code-block:: text

   mode eth, after the tree, SS, wires estimated from placement
   wns max -102.98
   tns max -59854.09
   worst slack min 22.23
   mode otn, after the tree, SS, wires estimated from placement
   wns max -46.68
   tns max -6143.28
   slvt: 17087 of 138698 cells, 12.3%
   eth: derated, core clock arrivals 297.7 to 381.0 ps
   eth: core clock insertion 362.9 ps, skew 49.5 ps over 18838 clock pins
   FAIL eth: core clock insertion 362.9 ps is over 350 ps
   otn: core clock insertion 363.4 ps, skew 49.2 ps over 18838 clock pins
   FAIL otn: core clock insertion 363.4 ps is over 350 ps

Global routing took 19 minutes with no overflow (41.15% of the resources,
M2 65.0%, M3 61.1%). The hook fixed 212 slew violations (364 buffers) and
added 721 hold buffers, and ended at -171.0 ps setup and +8.1 ps hold. Timed
per mode at SS on global routes:

.. code-block:: text

   mode eth, global routes, SS
   wns max -171.04
   tns max -129973.76
   worst slack min 20.67
   mode otn, global routes, SS
   wns max -112.04
   tns max -33598.70

The R0 paths lead again (``r0_row`` to ``la1_client_match``): global
routes add about 70 ps to what the tree step's repair had mended on
placement estimates. The worst one carries a wire of about 137 ps from the
release path to the contexts, and its capture clock arrives 50 ps before its
launch clock. The worst clock pin slew at TT on global routes is 62.3 ps, on
three ``contexts.residence`` flops.


.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 8
     - Trial 9, first tree
     - Trial 9, second tree
   * - Core clock insertion, no derates (ps)
     - 467.3
     - 361.6
     - 362.9
   * - Core clock skew, no derates (ps)
     - 80.2
     - 73.8
     - 49.5
   * - eth WNS after the tree (ps)
     - -106.9
     - -109.4
     - -103.0
   * - Hold buffers at the tree step
     - 4,901
     - 4,675
     - 4,797
   * - Setup on global routes, build constraints (ps)
     - -187.3
     - -153.7
     - -171.0
   * - Worst clock pin slew at TT on global routes (ps)
     -
     - 445.0
     - 62.3

Detailed routing
----------------

``make route`` on 7 threads, alone on the machine. The first iteration took
38 minutes, peaked at 43 GB and left 82,133 violations, most of them on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 82133.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    754      0    278      0     76      0     19      0
   EOL                  0      0   6288      0   1231      0    561      0     23      0     25      0      1
   Metal Spacing      396      0   2139      0   4028      0    614      0    170      0    206      0     12
   Recheck             44      0   7832      0   5422      0   1510      0    256      0     49      0      6
   Short                0      1   7788    275   1939     62    766     34    197     11    138      8      6
   eolKeepOut           0      0  32283      0   4001      0   2430      0    159      0     87      0      6

The second iteration reached half way after 24 minutes with 65,345
violations and 45.9 GB, at the limit of the machine's memory. At that rate
the 20 iterations allowed would have taken most of a day, so the run was
stopped. Global routing had put 65% of M2's capacity to use; the detailed
router cannot fit that demand beside M2's end-of-line rules. The next
placement has to leave M2 room (lower density, or a global routing
adjustment on M2). For this first pass, detailed routing now stops after its
first iteration without antenna repair, so that the layout, the GDS and the
sign-off run exist, and the decks count what remains.

With ``DETAILED_ROUTE_END_ITERATION`` = 1 the router still ran a second
iteration after the first (82,133 violations again), and the kernel killed it
at 70% of that iteration, after 85 minutes:

.. code-block:: text

   Completing 70% with 49373 violations.
   elapsed time = 00:36:50, memory = 46764.85 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 30539 (openroad.bin) total-vm:49594088kB, anon-rss:49011628kB

With ``DETAILED_ROUTE_END_ITERATION`` = 0 the router stopped after its
first iteration, in 53 minutes on 6 threads at a peak of 45 GB, with the
same 82,133 violations, 1.27 m of wire and 1,936,900 vias, and wrote the
routed and filled database (``5_route.odb``). The finish stage (GDS, final
report) was not run on it. So there is no GDS, and the whole sign-off run,
the hand-off views from a routed database, the routed clock figures, the
scan shift and mode switch on the routed netlist, IR drop, DRC and LVS were
not run. The cause is
the placement: M2 demand has to come down before detailed routing can
converge within the machine's 47 GB.

Finish and the first whole sign-off run
---------------------------------------

Trial 10's detailed route did not end within its session (runs/trial-10.rst),
so the finish stage was run on this trial's one-iteration route instead:
ORFS ``do-finish`` and ``do-gds`` on ``5_route.odb`` (fill, extraction, final
report, GDS merge: 10 minutes). The build cache's flow folder then pointed at
this trial's, and ``signoff run signoff/stonecrop_fts.toml -j 6 --record``
ran whole on it, in ``eth``, ``otn`` and ``shift`` at SS, TT and FF, at
commit 6228f46 (the configuration of that commit; the layout is this trial's,
made by the flow of commit b7c7470). A first run on the same layout with the
configuration before that commit had also failed ``structure`` (west_stamp
bits 63:56 unread, as the specification intends) and ``crossings`` (a
pattern naming the mux acknowledge register rather than its synchronizer
input, and chain 15 ending on a request FIFO word); commit 6228f46 lists
them, and both checks pass in the recorded run.

The router's 82,133 violations stand in the layout, and sign-off sees them:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 851 s
           fail shorts: 3418 shorts: east_block[208] to net1035, ...
   FAIL  drc          3 of 16 items passed, 1756 s
           fail rule/M4.AUX.3: 169 of 'M4 may not bend' ...
           fail rule/M4.S.2: 272 of 'Min. horizontal spacing between M4 : 40nm' ...
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 36168 markers lie in 16 rules that stock blocks break too, and are not judged

The run ended in 63 minutes with ``SIGNOFF FAIL``: 22 checks passed, and
routing, ir, drc, lvs, slack and electrical failed (the pending list did not
yet name their items when it started). The router's own rules, recounted by
the ``routing`` check, fail in 40 of 43 items:

.. code-block:: text

   FAIL  routing      3 of 43 items passed, 3794 s
           fail rules/Cut_Short/V2: 250 ...
           fail rules/Lef58CutSpacingTable/V3: 739 ...
           fail rules/Lef58CutSpacingTable/V4: 274 ...

Its recorded figures (runs/signoff.csv) include setup slack -0.156 ns, hold
slack -0.108 ns, 120.0 mW of power, 20,229 um2 of cell area and 1.27 m of
wire.

Timing on the extracted layout (worst setup and hold of each failing mode and
corner):

.. code-block:: text

   fail setup/eth/SS: -0.15607 ns, release_path.r0_row[3][0] to release_path.contexts.la1_client_match[20];
        3334 of 38998 endpoints miss, by 157.3 ns in all
   fail setup/otn/SS: -0.097065 ns, the same path; 1183 of 38998 endpoints miss, by 37.61 ns in all
   fail hold/shift/SS: -0.10848 ns, request_fifo.pointer_sync_gen[1].write_pointer_sync.d to its chain[0];
        19 of 38986 endpoints miss
   fail hold/shift/TT: -0.10845 ns, the same path; 48 endpoints miss
   fail hold/shift/FF: -0.10694 ns, the same path; 236 endpoints miss
   fail output_hold/shift/SS, TT, FF: -0.015, -0.037, -0.048 ns at ring_out_data[27]

Setup in ``eth`` and ``otn`` at TT and FF, and hold in ``eth`` and ``otn``
at every corner, passed. The shift-mode hold misses are on paths that cross
between the line and ring domains in the line modes and lie on one clock in
shift mode; the build's hold repair left them, and their cause is not yet
read from the reports.

Power, supply and electrical figures:

.. code-block:: text

   PASS  power        5 of 5 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.6213 % (at most 3), 39.3 mV at clkbuf_regfile_0 (116.91, 152.55)
           fail drop/VSS: 5.237 % (at most 3), 36.7 mV at regs.late_patches[9] (122.985, 152.82)
   FAIL  electrical   9 of 19 items passed
           fail slew/eth/SS: 178 pins over; worst _209787_/B 0.4565 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] to scan_out[3]

The worst drop lies near the top edge at the middle, between the upper
register files. ``scan_out[3:0]`` are driven straight by the last flop of
their chains.

The project's own checks on this layout:

.. code-block:: text

   flow/check_final.tcl, SS, extracted parasitics, no derates
   eth: core clock insertion 381.2 ps, skew 84.5 ps over 18838 clock pins
   otn: core clock insertion 389.3 ps, skew 84.2 ps over 18838 clock pins
   slvt: 17105 of 139783 cells, 12.2%
   flow/check_floorplan.tcl: outline 238.75 x 159.90 um, 60.7% utilized, clean
   make scan-sim on 6_final.v: SCAN PASS (16 chains of 1,195 or 1,196)
   make latency on the run's bench and gate-level logs: LATENCY PASS

``make mode-switch-netlist`` on this layout (netlist and SDF from the
extracted parasitics at SS and FF, three rounds, 94 minutes) fails on pulse
width alone:

.. code-block:: text

   SS: shortest high pulse 515.923 ps, shortest low pulse 425.077 ps
       rows sent 270, rows checked 270, blocks checked 270 (90, 90, 90 by phase)
       MODE-SWITCH FAIL, 2067 errors
   FF: shortest high pulse 488.471 ps, shortest low pulse 452.529 ps
       rows sent 290, rows checked 290, blocks checked 290 (100, 90, 100 by phase)
       MODE-SWITCH FAIL, 1571 errors

The errors are the low phase of every steady-mode cycle (``core clock low
pulse of 425.077 ps``, each 941 ps apart), so they come from duty-cycle
distortion on the routed clock path from the pins through the mux, not from
the switch: both stops are clean and every block leaves at the programmed
latency. The placed run with ideal clocks had passed. How much of the
distortion the routing shorts cause is not yet known.

The floorplan check first counted the 24 select registers of the core clock
mux as plain registers, since the repeaters that the tree step puts on the
line clocks now drive them; it now follows those repeaters, and still fails
with a plain register added to the core clock.
