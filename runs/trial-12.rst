=============================================
Trial 12: the routed ECO on trial 11's route
=============================================

The ECO stage (``make eco``) was run on a copy of trial 11's routed and
filled database (``5_3_fillcell.odb``), with its wires extracted by OpenRCX,
in a build folder of its own. The flow before it was left as trial 11 built
it, so that the stage alone decided the figures.

Repair sessions
---------------

The first session reads ``constraints/shift.sdc`` and repairs hold in shift.
Timed as sign-off times it, the session's figures before repair equal trial
11's sign-off exactly:

.. code-block:: text

   shift before: setup 372.3 ps (0 endpoints), hold -38.0 ps (19 endpoints), slew 72, capacitance 0
   fast reply_fifo.pointer_sync_gen[1].read_pointer_sync.chain[0]$_DFF_P_/D: -38.0 ps
   fast request_fifo.pointer_sync_gen[1].write_pointer_sync.chain[0]$_DFF_P_/D: -37.7 ps
   eco shift after: setup 372.3 ps (0 endpoints), hold 10.0 ps (0 endpoints), slew 72, capacitance 0

The kit's clock gates, with their test enable held at 1 in shift, leave every
register behind them untimed in OpenSTA; the session reads a run-time copy of
the sequential library without the gate's enable condition, as sign-off does.
It added 427 hold buffers, most of them on the west inputs to the lane
registers, which lay within the 10 ps margin.

The second session, in the flow constraints, added a port buffer on
``scan_in[1]`` (the other three bare ports now drive shift hold buffers),
swapped 11,194 cells on failing paths to SLVT (about 20% of the cells
against the 32% limit), buffered 25 slew violations by hand and repaired
setup by sizing and hold by 8 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 11 extracted
     - After the sessions (changed nets on global routes)
   * - Setup at SS, eth / otn
     - -132.3 ps (2,775) / -73.3 ps (889)
     - -74.8 ps in the flow constraints, 366 endpoints
   * - Hold in shift, SS / FF
     - -33.8 ps / -38.0 ps
     - +10.0 ps at both corners
   * - Pins over the slew limit, SS / FF
     - 72 / 29
     - 0
   * - Bare ports
     - ``scan_in[1]``, ``[4]``, ``[8]``, ``[9]``
     - none

Three tool traps were met: ``repair_design`` judged the routed nets by its
own estimate (222 ps where the extracted route gave 362 ps) and buffered
nothing, so slew is buffered by the script; ``repair_timing`` stops with
RSZ-0074 when it buffers on a routed block, so setup repair sizes only; and
threshold swaps made inside ``global_route -start_incremental`` cost 22,804
nets their wires, so they are made before it.

Incremental route
-----------------

About 3,500 nets had to be routed again. The detailed router still works
over the whole block in batches:

* with every other wire kept, 23.4 GB on 12 threads and 22.6 GB on 8 within
  nine minutes, at about nine minutes for each tenth of the first iteration;
* with every untouched net handed to it as a fixed special net, the first
  iteration took 14.9 minutes, peaked at 38.1 GB and left 37,361 violations.

Both were stopped. No routed ECO database, GDS or sign-off run exists, and
``make final`` does not run the stage. Figures in the table come from the
sessions and were not signed off.

What follows
------------

The shift hold repair and the slew buffers need new wires, so they belong
ahead of detailed routing, after global routing, where the flow does not yet
run them; the stage on the routed database would then only close a residue.
Its route needs a way to limit the router to the changed region, or the
memory of a whole route. The port buffers are now made when the chains are
stitched, and trial 13's netlist meets setup after the tree step without
threshold swaps.
