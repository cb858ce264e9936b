=======================================
Trial 1: first synthesis and placement
=======================================

The first pass through the flow, at ``CLIENTS`` = 32, on the RTL as it stood
while the release path was still being written. It ran synthesis, floorplan,
power grid, scan replacement and stitching, and placement on 8 threads.

.. code-block:: text

   159531 2.23E+04 cells
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 251.068 168.107 ) um
   [INFO IFP-0104] Effective utilization:                0.541
   eth: wns max -415.7    tns max -1709533
   otn: wns max -356.7    tns max -1228694

The worst path in ``eth`` ran from ``release_path.la4_residue[47]`` to
``east_block[52]``, 1,299 ps against 883 ps required. About 14 levels of XOR
formed the FCS word from the LA4 residue, a net of fanout 40 fed the line's
write-back, and the exit mask of the same cycle was applied on the way to the
east registers. The next groups were the LA2 correctionField add, the
field residue and the context residence store.

The cause is in the RTL, not the settings. The FCS word for a write-back into
an earlier row was then formed in LA3 and registered, the residence add was
made to drive only a register, and the context arrays were packed so that the
fetch stays in one stage. Synthesis without wires went from -198 ps to
+36 ps.

The cell count, three times the planned size, led to the sizing runs.

Not checked in this run: congestion (no global route), hold with a clock
tree, and the scan swap filter, which left the MODE register without scan.
