==========================================
Trial 4: the CI flow from a clean checkout
==========================================

``.ci/run`` on a clean clone with an empty ``HOME``, at the commit that
changed the write stage's subtract to the prefix adder (before the context
re-timing). It took 23 minutes 26 seconds on 8 threads, without the mutants
check.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   133559 1.99E+04 cells
   floorplan check: clean
   PASS  placement    2 of 2 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          32 of 32 items passed
   eth: wns max -172.38   tns max -173673.67   worst slack min 4.42
   otn: wns max -113.38   tns max -85125.95    worst slack min 4.42

The prefix adder did not help. The worst ``eth`` path still ends at
``lane_gen[1].bank.metadata_ram.write_data[44]``, 1,059 ps, through about 28
cells with ``MAJx2`` carries: abc rebuilt the adder as a ripple. At synthesis,
without wires, the same path has +8 ps of slack, so abc judged it done. The
next run gives abc a delay target of 750 ps instead of the clock's 941 ps,
because trial 3 lost 150 to 200 ps between synthesis and placement.

The early check notes that ``rst_core_n`` is timed by ``set_max_delay``
alone, with no port budget, and that the flow's own SDC is not one of the
mode files. Both are notes, not failures.
