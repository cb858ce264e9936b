===================
Sizing by CLIENTS
===================

Two syntheses with the flow's settings on the same RTL, differing only in
``CLIENTS`` (``VERILOG_TOP_PARAMS``).

.. list-table::
   :header-rows: 1

   * - CLIENTS
     - Cells
     - Area (um2, with macros)
   * - 32
     - 154,798
     - 22,022
   * - 20
     - 135,158
     - 19,650

Each context costs about 1,640 cells; the rest of the block is about 102,000.
No accepted value comes near the planned 50,000 instances, so ``CLIENTS`` is
set to 20 and the planned size is corrected in the specification. The
``size`` check of sign-off passes 133,180 cells (trial 3's netlist), since it
allows 1.5 times the 100,000 cells of the specification's limits; the
requirement of about 50,000 is missed at every accepted value.
