====
Runs
====

One row for each run of the flow that decided something. Timing is setup at
SS with wires estimated from placement (``make placed-timing``), in ``eth``
at 941 ps and ``otn`` at 1,000 ps. Hold is with ideal clocks. Trial 11 is
the first run whose detailed route converged; it was taken to a GDS and
signed off whole, as was trial 9's one-iteration route before it. Trial 7
ran only the clock tree step and probes of it; its figures are in its
record.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS eth / otn (ps)
     - TNS eth / otn (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells after synthesis
     - Area (um2)
   * - `trial-1 <trial-1.rst>`_
     - detailed placement
     - -415.7 / -356.7
     - -1,709,533 / -1,228,694
     - +12.7
     - not run
     - not run
     - 159,531 (``CLIENTS`` = 32)
     - 25,001 placed
   * - `clients <clients.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 154,798 (32), 135,158 (20)
     - 22,022 (32), 19,650 (20)
   * - `trial-3 <trial-3.rst>`_
     - detailed placement
     - -170.6 / -111.6
     - -160,213 / -81,687
     - -0.5
     - not run
     - not run
     - 133,185 (``CLIENTS`` = 20)
     - 19,837 synthesis
   * - `trial-4 <trial-4.rst>`_
     - detailed placement (CI, clean checkout)
     - -172.4 / -113.4
     - -173,674 / -85,126
     - +4.4
     - not run
     - not run
     - 133,559 (``CLIENTS`` = 20)
     - 19,900 synthesis
   * - `trial-5 <trial-5.rst>`_
     - detailed placement (CI, clean checkout)
     - -95.8 / -36.8
     - -23,528 / -1,528
     - +1.3
     - not run
     - not run
     - 132,883 (``CLIENTS`` = 20)
     - 19,900 synthesis
   * - `trial-6 <trial-6.rst>`_
     - detailed placement
     - -169.2 / -110.2
     - -32,606 / -6,940
     - -4.1
     - not run
     - not run
     - 134,203 (``CLIENTS`` = 20)
     - 20,095 synthesis
   * - `trial-7 <trial-7.rst>`_
     - clock tree (stopped), probes
     -
     -
     - -50.7 after the tree, before repair
     - not run
     - not run
     - 134,203
     -
   * - `trial-8 <trial-8.rst>`_
     - global routing (clock tree, repair)
     - -144.2 / -85.2 placed; -106.9 / -50.5 after the tree
     - -61,435 / -13,769 placed
     - +9.9 on global routes
     - 0
     - not run
     - 134,490 (``CLIENTS`` = 20)
     - 20,106 synthesis
   * - `trial-9 <trial-9.rst>`_
     - GDS from one detailed-routing iteration; whole sign-off run (recorded)
     - -103.0 / -46.7 after the tree; -171.0 / -112.0 on global routes; -156.1 / -97.1 signed off at SS
     - -59,854 / -6,143 after the tree; -157,300 / -37,610 signed off
     - +8.1 on global routes; shift mode -108.5 signed off
     - 0
     - 82,133 router violations; 3,418 LVS shorts
     - 134,490 (``CLIENTS`` = 20, trial 8 netlist)
     - 20,106 synthesis
   * - `trial-10 <trial-10.rst>`_
     - detailed routing (stopped after 8 iterations)
     - -138.0 / -79.0 placed; -103.9 / -61.7 after the tree; -128.6 / -69.6 on global routes
     - -65,916 / -15,763 placed; -69,421 / -6,396 after the tree
     - -1.2 on global routes
     - 0
     - 2,158 router violations after 8 iterations, all in the bottom right corner
     - 134,490 (trial 8 netlist)
     - 20,106 synthesis
   * - `trial-11 <trial-11.rst>`_
     - GDS, converged route; whole sign-off run (recorded)
     - -153.3 / -94.3 placed; -104.5 / -75.7 after the tree; -132.3 / -73.3 signed off at SS
     - -64,892 / -17,570 placed; -119,000 / -25,090 signed off
     - +8.9 on global routes; shift mode -38.0 signed off
     - 0
     - 0 router violations after 8 iterations; LVS and DRC clean
     - 134,490 (``CLIENTS`` = 20)
     - 20,106 synthesis; 20,142 signed off
   * - `trial-12 <trial-12.rst>`_
     - routed ECO sessions on trial 11's route; incremental route stopped
     - -74.8 in the flow constraints after the sessions (changed nets on global routes)
     -
     - shift +10.0 after the shift session
     - not run
     - 37,361 after the first iteration of the incremental route (stopped)
     - 134,490 (``CLIENTS`` = 20)
     -
   * - `trial-13 <trial-13.rst>`_ a
     - tree step; stopped at the hook's legality check
     - -133.7 / -74.7 placed; -121.5 eth after the tree's setup repair
     - -67,741 / -17,915 placed
     - 5,777 hold buffers
     - not run
     - not run
     - 134,490 (``CLIENTS`` = 20)
     -
   * - `trial-13 <trial-13.rst>`_ b
     - detailed placement
     - -166.5 / -107.5 placed
     - -81,704 / -28,137 placed
     -
     - not run
     - not run
     - 134,490 (``CLIENTS`` = 20)
     -
   * - `trial-13 <trial-13.rst>`_ c
     - tree step; detailed placement failed after hold repair
     - -27.1 / met placed; +0.9 eth after the tree's setup repair
     - -1,582 / 0 placed
     - 5,640 hold buffers
     - not run
     - not run
     - 142,100 (``CLIENTS`` = 20)
     - 20,998 synthesis
   * - `trial-13 <trial-13.rst>`_ d
     - tree step; global routing stopped with overflow after over 100 extra iterations
     - -13.6 / met placed; +0.02 eth after the tree's setup repair
     - -81.7 / 0 placed
     - +10.0 after the tree, 5,618 hold buffers
     - not removed (stopped)
     - not run
     - 142,100 (``CLIENTS`` = 20)
     - 20,998 synthesis
   * - `trial-14 <trial-14.rst>`_
     - GDS and the whole sign-off run (SIGNOFF FAIL)
     - -25.1 / met placed; -239.2 on global routes, -2.4 after their repair; -885.4 / -826.4 signed off
     - -134.0 / 0 placed; -92.2 / -54.0 ns signed off
     - 2,444 hold buffers after the tree; -49.9 at FF signed off
     - 0 after 23 extra iterations
     - 0 after eight iterations
     - 142,100 (``CLIENTS`` = 20)
     - 20,998 synthesis
   * - `trial-15 <trial-15.rst>`_ (15a)
     - global routing, stopped (new clock script)
     - +0.86 after the tree
     - not read
     - -216.9 on global routes, 2,933 endpoints
     - 0 after 30 and 15 extra iterations
     - not run
     - 142,100 (trial 14 netlist)
     - 20,998 synthesis
   * - `trial-15 <trial-15.rst>`_ (15b)
     - GDS; sign-off's slack and electrical groups alone
     - -773.0 on trial 14's second global routes, -1.8 after repair; -65.8 / -6.8 signed off
     - -3.66 / -0.01 ns signed off
     - 796 hold buffers on global routes; -4.1 at FF signed off
     - trial 14's
     - 0 after eight iterations
     - 142,100 (trial 14 netlist)
     - 20,998 synthesis
   * - `trial-16 <trial-16.rst>`_ (16a)
     - threshold-swap ECO on trial 15b's route, GDS; sign-off's slack and electrical groups alone
     - +5.0 / +22.5 after the ECO (-65.8 / -6.8 before); met in sign-off at SS, TT and FF
     - 0 / 0
     - +0.9 at FF signed off (-4.1 before); 18 cells slowed
     - trial 14's
     - trial 15b's route kept whole
     - 142,100 (trial 14 netlist)
     - 20,998 synthesis
   * - `trial-16 <trial-16.rst>`_ (16b)
     - GDS; whole sign-off run recorded: SIGNOFF OPEN (clock slew only)
     - -47.4 / met placed; +20.1 on global routes; +5.35 / +25.4 signed off
     - 0 / 0 signed off
     - +5.82 at FF signed off
     - 0
     - 0 after eight iterations; sign-off DRC deck passes
     - 142,351 (present synthesis)
     - 20,615 routed
   * - `trial-17 <trial-17.rst>`_
     - GDS; whole sign-off run: SIGNOFF FAIL (routing, LVS shorts, VDD drop 3.24%, port skew on one register; clock slew closed)
     - trial 16b's placement; +24.4 on global routes; -26.2 / +32.8 routed, +5.14 signed off after the ECO
     - 0 / 0 signed off
     - +5.12 signed off
     - 0
     - 15 markers after iteration 8 (4 shorts); sign-off DRC deck passes
     - 142,351 (trial 16b netlist)
     - 20,802 routed
   * - `trial-18 <trial-18.rst>`_
     - routed ECO of the clock leaves on trial 16b's route: edits made, detailed route of the 275 touched nets stopped in its third iteration
     - trial 16b's
     - trial 16b's
     - not measured
     - 0 (touched nets)
     - 2,808 after iteration 0, 1,277 after iteration 1
     - 142,351 (trial 16b netlist)
     - not measured
   * - `release-1.0 <release-1.0.rst>`_
     - GDS from an empty build folder; whole sign-off run recorded: SIGNOFF OPEN (clock slew only); ``--release`` FAIL on the same items
     - trial 16b's; +5.35 / +25.4 signed off
     - 0 / 0 signed off
     - +5.82 at FF signed off
     - 0
     - 0 after eight iterations; sign-off DRC deck passes
     - 142,351
     - 20,615 routed
   * - `trial-19 <trial-19.rst>`_
     - first iteration of detailed routing, stopped (mended RTL; the incremental router failed three times in the setup session, then repairs on placement estimates)
     - -12.63 / met placed; -113.3 on global routes before the setup session, -234.5 after it
     - -281.9 / 0 placed
     - +38.6 placed; -11.5 on global routes after the setup session (6 endpoints)
     - 0 after 60 extra iterations (global-route step); 94 left by the shift session's route at first, 0 after its change; 63 left by the setup session's full route
     - 100,608 after iteration 0 (33 min, 45.3 GB peak), stopped
     - 152,577
     - 22,479 synthesis
   * - `trial-20 <trial-20.rst>`_
     - sign-off of the routed block (line as a shift register; SIGNOFF FAIL on one short, two M4 bends, slew on one net, one shift hold path, port skew, the RTL comparison and the crossing entry)
     - -35.06 / met placed; -107.4 on global routes before the setup session's repair, +25.7 after it; +6.3 / +40.3 at sign-off
     - -1,532.7 / 0 placed
     - +38.6 placed; +5.2 at FF in the line modes and -0.586 in shift at sign-off
     - 0 after 9 extra iterations (global-route step), 0 after 17 (shift session's route)
     - 0 after iteration 8 (71,106 after iteration 0; 1 h 55 min, 42.6 GB peak); at sign-off 1 short and 2 M4 bend markers
     - 136,437
     - 20,683 synthesis; 61.3% utilized when routed
   * - `trial-20 <trial-20.rst>`_ (20b, fix ECO)
     - GDS after the fix ECO; whole sign-off run: every route fault of trial 20 mended; open: rtl and size
     - trial 20's placement; +6.2 / +41.3 signed off
     - 0 / 0 signed off
     - +3.2 at FF signed off in every mode
     - 0 (nine touched nets)
     - 0 after seven iterations of the fix ECO's route (196 after iteration 0); sign-off DRC deck and LVS pass
     - 136,437 (trial 20 netlist)
     - 20,471 cell area at sign-off; 61.3% utilized
   * - `trial-21 <trial-21.rst>`_
     - sign-off of the routed block (the line reads the release path's stay flag; SIGNOFF FAIL on slew at FF on one select net, clock slew at TT on two gated leaves, and the RTL comparison's two stale pending rows)
     - -51.29 / met placed; -70.7 on global routes before the setup session, +14.8 after it; +5.4 / +45.3 at sign-off
     - -156.4 / 0 placed
     - +39.1 placed; +5.3 at FF in the line modes and +2.5 in shift at sign-off
     - 0 after 16 extra iterations (global-route step), 0 after 13 (shift session's route)
     - 0 after iteration 8 (69,687 after iteration 0; 1 h 30 min, 42.1 GB peak); sign-off DRC deck and LVS pass
     - 136,461
     - 20,683 synthesis; 60.9% utilized when routed
   * - `trial-21 <trial-21.rst>`_ (21b, fix ECO)
     - GDS after the fix ECO; whole sign-off run: SIGNOFF OPEN, open: size
     - trial 21's placement; +5.0 / +45.1 signed off
     - 0 / 0 signed off
     - +2.2 at FF in shift, +5.3 in the line modes, signed off
     - 0 (nine touched nets)
     - 0 after four iterations of the fix ECO's route (122 after iteration 0); sign-off DRC deck and LVS pass
     - 136,461 (trial 21 netlist)
     - 20,335 cell area at sign-off; 60.9% utilized
