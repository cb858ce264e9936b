================================================
Trial 3: placement after the release re-timing
================================================

``CLIENTS`` = 20, after the release path was re-timed (LA3 FCS word, packed
contexts) and before the write stage's subtract was changed. The same figures
came from an earlier run on the same RTL, so the flow repeats exactly at
8 threads.

.. code-block:: text

   133185 1.98E+04 cells
   outline 237.16 x 158.84 um, 58.9% utilized, 8 macros, 4 soft blockages
   floorplan check: clean
   eth: wns max -170.59   tns max -160212.98   worst slack min -0.52
   otn: wns max -111.59   tns max -81686.99    worst slack min -0.52

The worst ``eth`` path ran from ``lane_gen[0].writer.row_index[0]`` to
``lane_gen[2].bank.metadata_ram.write_data[61]``, 1,053 ps. The 56-bit
subtract of the stored stamp was mapped as a chain of 13 ``MAJx2`` cells, a
ripple. It now goes through the project's Kogge-Stone adder. The next groups
are the context residue store, ``la3_fetched_residue`` and ``la3_residence``,
at about -165 ps.

The picture of this placement (doc/layout_placed.png) shows the contexts
spread over the west half and the south-east corner, west of the banks,
although the line and the PTP lanes sit east of them as planned. Region
constraints for the contexts have not been tried.

Hold at -0.52 ps is with ideal clocks before the clock tree and is left to
the repair after it.
