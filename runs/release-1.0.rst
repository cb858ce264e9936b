=========================================
Release 1.0: clean build and sign-off
=========================================

Release 1.0 was built from a clone of commit 6094c8b with an empty build
folder (``make final FLOW_THREADS=8 ROUTE_THREADS=12``), and signed off with
``make signoff`` after the clone moved to commit 9eebbeb. The commits between
the two change the seeds file, a bad-input case of the clock mux bench and
documents, none of them an input of the flow, so make redid no step. Both
ran on this machine (15 cores, 47 GB and a 32 GB swap file).

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - ``make final`` (synthesis to GDS, threshold-swap ECO included)
     - 3 h 36 min 45 s
     - 43.1 GB
   * - detailed routing, within it
     - 2 h 0 min 33 s
     - 42.1 GB
   * - ``make signoff`` (whole ``signoff run --record``, own checks, views,
       read-back, picture, latency)
     - 54 min 30 s
     - 13.8 GB
   * - ``signoff run --release``, beside it
     - 56 min 18 s
     - 13.7 GB

For about 15 minutes at the start of detailed routing a scratch ECO run
(trial 18) shared the machine and pushed 12 GB into swap before it was
stopped. The router still finished in 2 h 1 min, against 2 h 46 min in trial
16b.

Result
======

The layout is trial 16b's. Every figure that the flow and the sign-off run
print repeated: the setup session's -111.8 ps before repair and +28.3 ps
after it, 70,581 violations after the first detailed-routing iteration and
none after the eighth, the threshold-swap ECO's report line for line, the
fifteen figures of runs/signoff.csv and the layout picture to the byte.

.. code-block:: text

   SIGNOFF OPEN stonecrop_fts (not signed off): 27 passed; open: clocks;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  clocks       18 of 21 items passed, 3169 s

The clocks group's three open items are the clock slew items at TT, which
stand in signoff/pending. ``--release`` allows nothing open, so the same
items fail it, and its record group finds the figures equal to
runs/signoff.csv:

.. code-block:: text

   FAIL  clocks       18 of 21 items passed, 3361 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL stonecrop_fts (not signed off): 28 passed; failed: clocks;
     not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock insertion and skew (``make final-checks``)
     - fail: 380.4 ps and 117.5 ps in ``eth``, 376.6 ps and 116.3 ps in
       ``otn``, against 350 ps and 80 ps; SLVT 17.8%; floorplan check passes
   * - scan shift (``make scan-sim``)
     - pass: 16 chains of 1,208 or 1,209 flops
   * - mode switch (``make mode-switch``)
     - fail: the RTL passes over ten seeds; on the routed netlist both
       switches are clean and 290 of 290 rows return at 10D + 14, but steady
       Ethernet runs low for 468.675 ps at SS (1,656 pulses under 470.588 ps)
       and high for 470.490 ps at FF
   * - views and read-back (``make views readback``)
     - pass: 90 of 90 comparisons
   * - latency (``make latency``)
     - pass: every block at 10D + 14 in the swap runs at D = 1 and D = 10
