========================================================
Trial 6: parallel stamp adders and a registered exit row
========================================================

Placement of the RTL with two stored-stamp adders in the lane writer, the
look-ahead exit row decoded one cycle ahead, abc aiming at 650 ps, both
corners read from the floorplan on, and every flop but the clock mux select
registers on a scan chain. Run by ``make place`` (synthesis and floorplan on
6 threads, placement on 8) and ``make placed-timing``.

.. code-block:: text

   134203 2.01E+04 cells
   scan: 18801 core and 304 ring flops
   scan: 19105 flops in 16 chains of 1194 or 1195
   outline 238.68 x 159.85 um, 58.4% utilized, 8 macros, 4 soft blockages
   floorplan check: clean
   eth: wns max -169.21   tns max -32605.87   worst slack min -4.14
   otn: wns max -110.21   tns max -6940.17    worst slack min -4.14

Worst eth slack by start and end register group (placed, SS):

.. code-block:: text

   -169.2  release_path.r0_row          -> contexts.la1_client_match
   -153.3  release_path.r0_select       -> contexts.la1_client_match
    -89.8  contexts.la2_residence_near  -> ptp.field_residue.difference
    -88.7  release_path.r0_select       -> contexts.la1_client
    -72.6  ptp.field_residue.difference -> contexts.la3_fetched_residue
    -50.1  row stamp register           -> bank metadata write data

An intermediate placement of the same netlist before the exit row was
registered had bypass to ``east_block`` as its worst path (-158.5 ps), and the
stamp adder at -100.4 ps. Both fixes worked: the bypass path is gone and the
adder is at -50.1 ps. The new worst path is the R0 stage of the release side,
which looks up the client of each lane in the calendar, ranks the four
lanes by client, picks them in order and decodes the picked client into a
one-hot match, all in one cycle. It was not among the 20 worst endpoints of
trial 5. The next fix is to decode each lane's client into its one-hot match
in parallel with the ranking and select the picked match, which takes the
mux and the decode off the serial path.

The hold figure (-4.1 ps with ideal clocks) is before any hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 5
     - Trial 6
   * - eth WNS / TNS (ps)
     - -95.8 / -23,528
     - -169.2 / -32,606
   * - otn WNS / TNS (ps)
     - -36.8 / -1,528
     - -110.2 / -6,940
   * - Cells after synthesis
     - 132,883
     - 134,203
   * - Scan flops
     - 19,082 (synchronizers off the chains)
     - 19,105

A probe of the clock tree step on the intermediate placement showed the
repair after the tree taking WNS from -231.0 ps (a ring output register,
before repair) to -53.3 ps in 640 iterations and 40 minutes, still on all
1,503 failing endpoints, when it was stopped. The flow now repairs the worst
30% of the failing endpoints after the tree.
