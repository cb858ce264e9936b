=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Cases R1
to R13 come from that review and S1 to S6 from a second reading of the plan.
R14 comes from the change to a fixed-latency release that S2 and S4 led to,
and its outcome was changed later, so that a frame whose FCS can no longer be
made correct ends in an error block. Cases P1 to P9 come from a review of the
floorplan that puts the banks west of the release pipeline, made in the same
way from the requirements and the specification alone. Cases C1 to C3 are
faults found at the ports of release 1.0 with legal input. Their fixes change
the look-ahead line, the release pipeline and the ring node, and were worked
through again in the same way. C4 is the layout fault of the longer line that
C1 led to.

The bench cases named for R1 to S6 are part of the testbench. The recorded
sign-off run of trial 16b, the last routed layout of the west floorplan,
listed no failure of them or of the gate-level runs. The scan shift
simulation (R6) passed on that routed netlist, and the floorplan check was
clean on its placed and routed layouts (R11, S5, P1 to P9). Static IR drop
(R10 and S5) passed there at 2.61% on VDD and 2.38% on VSS, and setup at SS
(R9) passed with +5.35 ps after the routed threshold-swap ECO.

One case still fails on trial 16b's routed layout. Core clock insertion (R8)
is 380.4 ps and skew 117.5 ps against 350 and 80 ps, and 349 clock pins are
over the 60 ps clock slew limit at TT, on the widely spread leaves below the
context registers' clock gates. The clock script now splits those leaves;
trial 17's run record gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Latency counted from the bank write gave 26 cycles at D = 1 against
       a bound of 24.
     - Serious
     - Superseded by S4: every block leaves at 10D + 14 cycles, pin to pin.
     - Bench latency check on every block, swap from slot 0 to slot 39 at
       D = 1 and D = 10
   * - R2
     - A held block could be lost, stuck or sent at the wrong time at a swap
       or a stop.
     - Serious
     - Superseded by S2: no block is held, so none can be stuck.
     - Bench: client removed at a swap, stop inside a PTP frame
   * - R3
     - One FCS fold for every terminate type.
     - Serious
     - The residue is advanced by 8k - 32 bits for a terminate with k data
       bytes.
     - Bench: /T0/ to /T7/ with zero, one and two tags, FCS checked over the
       whole frame
   * - R4
     - Context fetched three stages before write-back, forwarded from one row.
     - Serious
     - Fetch in LA1 with forwarding from the previous row's write-back.
     - Bench: clients in rows one, two and three apart
   * - R5
     - A reset of one domain threw the ring FIFOs out of step.
     - Serious
     - Either reset clears both halves; each reset reaches the other domain as
       a held level; minimum width 16 ring cycles.
     - Bench: each reset alone in mid-traffic, ring access in the first cycle
       after it ends
   * - R6
     - Clock-mux select flops on the chains; shift needed the line clocks.
     - Serious
     - Select flops off the chains; ``scan_mode`` opens the scan branch
       directly.
     - Scan shift simulation with only ``clk_scan`` running
   * - R7
     - A dwell write under traffic lost or repeated rows.
     - Serious
     - Refused unless traffic is disabled and the release side has drained.
     - Bench: dwell write under traffic expects REFUSED
   * - R8
     - Two cascaded clock muxes broke the 350 ps insertion budget.
     - Serious
     - One three-input mux, SLVT tree on M5 and above.
     - Insertion and skew script on the routed database (flow/check_final.tcl);
       the first trees missed (trial 7 record)
   * - R9
     - Subtract, four-lane chain, 64-bit add and CRC in one cycle.
     - Serious
     - Residence in LA2, add in LA3, residue in LA4. Block B is always in a
       later row than its start block, so no subtract feeds an add in the
       same cycle.
     - Placed timing at SS with a 40-slot client in the workload
   * - R10
     - IR drop fed over every strap hid a 7% drop.
     - Serious
     - Sources at the chip grid's crossings, every 50 um.
     - ir check of every sign-off run
   * - R11
     - Context logic and outline too small.
     - Serious
     - Sizes re-estimated; first synthesis sets ``CLIENTS`` and the outline.
     - First synthesis cell count, floorplan check in CI
   * - R12
     - Runts that reach past the correctionField cannot be left unmodified.
     - Minor
     - Only frames whose block B is a terminate, or that end before B, leave
       unmodified.
     - Bench runt cases
   * - R13
     - The kit's SRAM model ORs writes and has one address.
     - Minor
     - Own two-port model with the Liberty pin names.
     - Every bench run longer than 128 rows; gate-level simulation
   * - S1
     - Residence off by 2^56 when the stamp wraps: a start block stored at
       2^56 - 65,536 and leaving 90 ns later gave about -1,100 s.
     - Serious
     - Subtract modulo 2^56 and sign-extend from bit 55.
     - Bench case across the wrap, positive and negative correction
   * - S2
     - A client removed by a swap kept its last block held indefinitely.
     - Serious
     - Fixed latency for every block; the hold is removed.
     - Bench: client 2 removed while all 40 slots stay assigned
   * - S3
     - Two quick swaps let calendar B be rewritten while rows carrying B were
       still in the banks.
     - Serious
     - A swap request is refused while one is pending; status shows it.
     - Calendar swap model; bench: second swap refused
   * - S4
     - No fixed point L puts the hold's 0 to 19 cycles inside the 14-cycle
       window above the dwell.
     - Serious
     - Every block leaves at 10D + 14 cycles; a look-ahead line replaces
       the hold.
     - Bench latency check on every block
   * - S5
     - Supply pins on M6 under the block's own M7 signals.
     - Serious
     - M7 supply straps connected to the mesh are the supply pins; sources at
       the chip's crossings.
     - Floorplan check in CI (routing layers, pins); ir check
   * - S6
     - A core reset discarded accepted ring accesses without a reply.
     - Serious
     - The ring node records each accepted access until its reply is sent and
       answers RESET_ERROR for every recorded access that a core reset clears.
     - Bench: core reset with a read outstanding
   * - R14
     - At D = 1 the look-ahead reaches 16 cycles, while a swap that moves a
       client four rows later with a pause of three cycles makes a gap of 17.
     - Serious
     - If A has left when B reaches LA4, the frame leaves unmodified and its
       correction is lost. If P has left when T reaches LA4, T leaves as an
       error block, so the frame ends in error. Both are counted in
       ``LATE_PATCHES``. A lost correction stays a listed miss.
     - Bench: the swap run at D = 1 reaches both cases (four late B, one late
       T) and every frame leaves with a correct FCS or an error block
   * - P1
     - The clock insertion budget adds up to 55 + 60 + 260 = 375 ps against
       350 ps. The plan raised the port to 55 ps and changed nothing else.
     - Serious
     - The budget stays 30 ps for the port, 60 ps for the mux and 260 ps for
       the tree. The mux cells are SLVT (31 ps less at SS) and the register
       file clock buffers hang on the net that meets the median register
       arrival. A wide rule on the port nets was proposed and not built.
     - Tree step on trial 11's placement: 350.0 ps insertion, 59.4 ps skew.
       Routed insertion on this floorplan not run yet
   * - P2
     - The north bank row (y 125.0 to 158.6 um) lies wholly beyond the last
       source row at y 125 um and is fed from one side over 33.8 um, about
       twice the drop of the south row. Its channels hold cells between 3 mW
       macros, the same kind of spot as trial 11's worst drop.
     - Serious
     - More M5, M6 and M7 conduction over the north and south bands, to at
       most about 0.24 ohm/um per rail across each north macro. The sources
       stay at the chip's crossings, every 50 um at y 25, 75 and 125 um.
     - M7 pairs every 5 um: 2.20% / 2.08% by ``analyze_power_grid`` on
       trial 11's routed power (estimate). Sign-off IR on this floorplan not
       run yet
   * - P3
     - The grid takes the whole 3% at block level and leaves nothing for the
       chip grid.
     - Moderate
     - None. The 3% per rail is this block's own figure, with the chip's
       crossings as the sources, because the flat block is the only level of
       this project. The chip grid's drop up to the crossings belongs to the
       chip, as the integration notes state.
     - Integration notes, section Power; sign-off IR with the sources at the
       crossings
   * - P4
     - LA1 had no region. R0 of lanes 0 and 1 at the north mouths and of
       lanes 2 and 3 at the south mouths lay 88 um apart while the LA1
       crossbar reads all four, and the LA1 fetch, lane chain and write-back
       loop (287 to 382 um of wire in one cycle) was missing from the wire
       table.
     - Moderate
     - R0, the calendar and LA1 stand together in the middle of the band,
       with the context storage east of them. The LA1 loop is in the wire
       table as an estimate and is named as the path to watch at placement.
     - Placement of trial 13d: the LA1 loop's worst path, ``la1_client`` to
       ``frame``, at -1.9 ps, with eth WNS -13.6 ps; R0 and the calendar
       were placed in the band, not pinned there
   * - P5
     - The block synthesizes to 2.7 times the required 50,000 instances.
     - Moderate
     - None without another architecture for the line and the contexts. The
       size stays a listed miss, and the sign-off size check, which allows
       1.5 times the limits' 50,000 cells, fails.
     - Synthesis (136,437 cells); the ``instances`` and size entries of the
       pending list
   * - P6
     - Macro corners off the site and row grid (x 62.86, 73.38 and 95.74 um,
       y 125.04 and 1.10 um), and the north and south halos reach past the
       core.
     - Minor
     - Corners given as the floorplan script asks for them, x on the
       0.054 um site and y on a row (north 125.010 um, south 1.080 um). The
       halo past the core edge covers no row.
     - Macro check (flow/check_macros.tcl) and floorplan check of trial 13:
       clean
   * - P7
     - The 56 row stamp wires run about 157 um, to the residence adders at
       LA2, not 80 um.
     - Minor
     - Restated in the wire table. With its adder the path still fits the
       cycle (estimate).
     - Placement of trial 13c and 13d: no stamp path among the failing
       families
   * - P8
     - Region table: line and east hold 5,000 + 820 + 250 = 6,070 um2
       (58.6%), not 6,110. The south-east partial blockage had no box, the
       context region no y range, and its box is 7.7 times its registers'
       area, not three times.
     - Minor
     - Figures corrected. Blockage x 160 to 237.7 um, y 1.1 to 40 um, 70%,
       global placement only. Context region x 64 to 104 um by y 36 to 124 um
       and x 104 to 140 um by y 15 to 145 um, 5.4 times its registers. The
       first placement run uses no regions.
     - Placement of trial 13c: the corner held 39 to 50% beside 76% bins,
       and the blockage was removed in trial 13d
   * - P9
     - The banks span 0.17 to 0.44 of the width, not the west quarter. The
       outline was given as 237.2 by 158.8 um in Sizes and as the frozen
       238.750 by 159.895 um in the floorplan. W2, R0 and the SRAM clock
       buffers were said to stand at the mouths, which are soft keep-outs.
     - Minor
     - Reworded: banks between 0.17 and 0.44 of the width, the frozen outline
       in both sections, W2 just outside the mouths, R0 in the middle of the
       band, and each SRAM clock buffer at its nearest leaf, which a soft
       keep-out admits.
     - Floorplan check of trial 13c and 13d: clean
   * - C1
     - At D = 2 with rounds 21 cycles apart, or at D = 3 with the normal
       pause of 3 or 4 cycles and a swap of seven rows, block B of a client
       came 21 cycles after A, past the 20-row line, so corrections were
       lost at every D from 2 to 10.
     - Serious
     - A row stays 26 cycles in the line, the longest that 10D + 14 allows at
       D = 2 with the row taken from W2. D = 2 now takes its rows from W2,
       and D >= 3 reads the bank 10D - 21 cycles after the write.
     - Bench test ``gap``: D = 2 with rounds 21 cycles apart, D = 3 with
       moves of seven to nine rows; reference model with a reach of 26
   * - C2
     - With four accesses recorded and every ring word an access for this
       shim, a reply could leave only in an empty word, so no access was
       ever answered.
     - Serious
     - An access that finds four recorded is taken when the oldest reply
       leaves in its word, into the record that the reply frees.
     - Bench test ``ring``: eight reads with no empty word, at full and at
       slow core clock
   * - C3
     - The Ethernet residence interval used 61,682 units a cycle, 21 units
       over 20 nominal cycles.
     - Moderate
     - The constants are the interval at 2^16 / 1.0625 units a cycle,
       rounded once.
     - Bench test ``residence`` at D = 1 and 2 with a nominal stamp;
       reference model from the nominal period
   * - C4
     - A circular line of 26 rows sends every entering bit to 26 rows and
       takes every leaving bit from a 26-way select. On the frozen core its
       registers crowded the south-east corner, global routes needed 28 to
       60 extra iterations, and the incremental router failed during repair
       (trial 19).
     - Serious
     - The line is a shift register of 25 places. The place of a
       write-back's target is registered into LA4 from the difference of
       the row indices, and a mask aimed at the row that left LA4 a cycle
       before joins it as it enters.
     - The twelve bench runs and the mutants; global routes of trial 20
