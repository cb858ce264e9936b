====================================================
Trial 5: abc delay target and context re-timing (CI)
====================================================

``.ci/run`` on a clean clone with an empty ``HOME``, with abc aiming at
750 ps and the contexts re-timed (client match from R0, residue selects from
LA2, residue stored from LA4). It took 28 minutes 25 seconds on 8 threads,
the mutants check included.

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   132883 1.99E+04 cells
   outline 237.79 x 159.26 um, 58.0% utilized, 8 macros, 4 soft blockages
   floorplan check: clean
   PASS  constrained  26 of 26 items passed
   PASS  sdc          32 of 32 items passed
   eth: wns max -95.77   tns max -23527.51   worst slack min 1.34
   otn: wns max -36.77   tns max -1528.19    worst slack min 1.34

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 4
     - Trial 5
   * - eth WNS / TNS (ps)
     - -172.4 / -173,674
     - -95.8 / -23,528
   * - otn WNS / TNS (ps)
     - -113.4 / -85,126
     - -36.8 / -1,528
   * - Cells after synthesis
     - 133,559
     - 132,883

``otn`` is now within the trial target of about 5% of its period. In ``eth``
every one of the 20 worst endpoints is a metadata write data bit of a bank,
at the end of the stored-stamp adder (27 cells on the worst path). The
context paths no longer lead. The next step is to take the correction lookup
mux and the start-block gate off the adder's path, or to give the adder its
own register stage inside W2 by moving the bank write one cycle later along
with the read address.
