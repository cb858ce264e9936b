=====================================
Stonecrop-FTS block specification
=====================================

Stonecrop-FTS is the FlexE client demultiplexer and PTP timestamp shim of one
200G FlexE group. Blocks arrive on the west port in calendar order, four a
cycle, wait in four SRAM banks for a programmed dwell of D rounds, and leave on
the east port tagged with their client. IEEE 1588 event messages get their
residence time added to the correctionField on the way, and their FCS is
patched incrementally. The block is one flat level, ``stonecrop_fts``, in ASAP7
at 1,062.5 MHz (SS, 0.63 V, 100 C), with eight ``fakeregfile_128x64`` macros.

Figures in this document name the run that made them in the project's run
records, or are marked as estimates.

Data flow
=========

A round is 40 slots and arrives as ten consecutive valid cycles (rows). Row k
carries slots 4k to 4k+3 on lanes 0 to 3. ``west_round_start`` marks row 0.
``west_valid`` stays high while traffic runs and falls only between rounds.
A lane whose slot field differs from 4k plus its lane number is counted in
``SLOT_ERRORS`` and its block is written to the bank as invalid, so it never
leaves and is not counted in ``DROPPED_BLOCKS``.

Every block leaves the east pins exactly L = 10D + 14 cycles after it was on
the west pins, for D from 1 to 10. The latency is the same for every block,
every client, every calendar and both modes. A fixed latency replaces the
per-client hold of earlier plans, because a hold adds the gap to the client's
next block (up to 19 cycles across a calendar swap), which does not fit in the
14-cycle window above the dwell, and because a client removed by a swap never
released its held block.

Pipeline
--------

Cycles count from the cycle in which a block is on the west pins (cycle 0).
Each stage is named by the register that holds the row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle (D = 1)
     - Cycle (D >= 2)
     - Work
   * - W1
     - 1
     - 1
     - West port registers, row counter, slot check, row stamp
   * - W2
     - 2
     - 2
     - Correction lookup, stored stamp, entry packing, bank write
   * - R0
     - 3
     - 10D - 17
     - Row register: from W2 at D = 1 and 2, from the bank read data at
       D >= 3; interval less stored stamp of each lane
   * - LA1
     - 4
     - 10D - 16
     - Lane crossbar with the sort selects registered from R0, context
       fetch, frame state, parse and role of each block
   * - LA2
     - 5
     - 10D - 15
     - Residence of start blocks, correctionField add of block B, residue
       fetch
   * - LA3
     - 6
     - 10D - 14
     - CRC residue of the field change and its advance, residence store, FCS
       word for a write-back into an earlier row
   * - LA4
     - 7
     - 10D - 13
     - FCS word of the terminate block, write-back masks, all registered;
       residue store
   * - Line
     - 8 to 23
     - 10D - 12 to 10D + 13
     - Look-ahead line, a stay of 26 cycles, or 16 at D = 1; its first
       cycle places the FCS bytes into T and into a P of the same row and
       merges write-backs aimed at the row
   * - E
     - 24
     - 10D + 14
     - East registers

At D = 1 and 2 the bank is written as usual but the row is taken from W2,
because the line's stay leaves no time for a read. At D >= 3 the bank is read
with the address presented in cycle 10D - 19. A row therefore waits at most 79
rows in a bank at D = 10, against 128 entries. The macro holds its last read
data while reads are disabled, so after a change from D = 1 or 2 the first
cycle of read data is discarded.

Look-ahead line
---------------

The correctionField of a PTP header spans two consecutive blocks of its
client (the earlier block A and the later block B), and the carry of the
addition runs from B into A. When the terminate block carries fewer than four
data bytes, the FCS also spans two blocks (the last full block P and the
terminate block T). In both cases the earlier block must be changed with
information from the later one. The line holds every row after LA4 until its
exit, and the later block writes an XOR mask into the earlier block's slot.

* The line's first cycle is the entry register, where the FCS bytes are
  placed and write-backs inside the row are applied. Behind it, the line is
  a shift register of 25 places of four slots, and every row moves one place
  a cycle. A slot holds the 66-bit block, the 6-bit client and a valid bit.
  A row leaves from place 14 at D = 1 and from place 24 otherwise, so it
  stays 16 or 26 cycles in the line, not counting LA4.
* Row indices count modulo 26 and advance every cycle. The client context
  keeps the index of the row that holds each client's previous block, its
  lane, and a live bit. A write-back from block B names the slot of the
  previous block A by its place and lane, with a 48-bit mask over bytes 2 to
  7 of the block. The place is (i_B - i_A - 2) mod 26, where i_B and i_A are
  the indices of the rows of B and A, and it is registered into LA4 from
  LA3. Place 25 stands for the row in the entry register, which left LA4
  one cycle before B, and its mask is merged as that row moves into place 0.
  A mask for a slot that is leaving in the same cycle is applied on its way
  to the east registers. A previous block in B's own row uses no place, as
  its write-back is made within the row.
* A write-back reaches its target only if the target has not left, so the
  reach is the line's stay: 26 cycles at D >= 2 and 16 at D = 1. The live
  bit is cleared when the row index of the fetching row comes round to the
  stored index once the reach is spent (26 or 16 cycles after A's LA1), and
  a write-back whose context is not live counts as late.

The gap between two blocks of one client is 10 cycles, plus the rows that a
calendar swap moves the client later, plus the cycles that ``west_valid`` is
low between its rounds. At 200G a round of ten rows arrives every 13.6 cycles
on average (781.25 M rows/s at 1,062.5 MHz), so ``west_valid`` is low for 3 or
4 cycles between rounds. The reach of 26 is the longest stay that the latency
allows at D = 2, with LA4 in cycle 7 and the east registers in cycle 34. It
covers a swap of nine rows with a pause of up to seven cycles. A frame whose
gap is larger than the reach is handled as in `Late patches`_.

Release order and pick
----------------------

Each bank has one read port and the east port carries four blocks a cycle, so
every bank is read in every cycle and rows leave in calendar order. Within a
row the four positions are sorted by client, ties by slot, onto east lanes 0
to 3, so the blocks of one client always leave in slot order. Positions of
unassigned slots are dropped and the valid lanes are packed from lane 0.
Non-idle blocks dropped this way are counted in ``DROPPED_BLOCKS``. An idle
block is a control block of type 0x1E whose eight 7-bit control codes are all
zero. The client
of each position comes from the calendar that was in force when the row was
written; the calendar select and the row-in-round index travel with the row.
The sort decision is made one cycle ahead from the calendar alone, so the pick
in LA1 is a crossbar with registered selects and completes in one cycle.

Because the latency is fixed, the east rate equals the west rate for every
calendar. The sustained workload measures this as ``FIGURE throughput_pct``.

Correction and FCS patch
========================

Entry format
------------

A west lane carries the sync header in bits 1:0 (value 1 for a data block, 2
for a control block) and the payload in bits 65:2, with payload byte j in lane
bits 8j + 9 to 8j + 2. Byte 0 of a control block is its block type.

A bank is two macros at the same address. The payload macro holds the 64-bit
block payload. The metadata macro holds, from bit 0 upwards:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - sync header
   * - 2
     - valid (the row was accepted and the slot field matched)
   * - 6:3
     - row in round
   * - 7
     - calendar select of the row
   * - 63:8
     - stored stamp, zero on blocks other than start blocks (control type
       0x78)

The slot of an entry is four times its row plus its lane, so it is not
stored. The row address is a 7-bit counter that advances in every cycle, and
every bank is written in every cycle, with valid low when no row was
accepted. A stale entry therefore never reaches the release side. At D >= 3
the release reads the address written 10D - 21 cycles earlier.

The block is drained when 128 cycles have passed without an accepted row,
which also holds for 128 cycles after a core reset. By then every accepted
row has left and every bank entry has been overwritten with an invalid one,
so a new dwell cannot read an old row.

The stored stamp is ``west_stamp[55:0]`` minus the sign-extended correction of
the slot, taken from the table of the current mode, modulo 2^56. Units are
2^-16 ns.

Frame parsing
-------------

The start block carries the preamble and the start of frame delimiter. Frame
byte n lies in block 1 + n/8 after the start block, at byte n mod 8. A
terminate block of type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF
(/T0/ to /T7/) carries k = 0 to 7 data bytes in its bytes 1 to k. The last
four bytes of the frame are the FCS. An error block is a control block of
type 0x1E with any of its eight 7-bit control codes equal to 0x1E. An
event message has EtherType 0x88F7 after v = 0, 1 or 2 tags (TPID 0x8100 or
0x88A8) and messageType 0 to 3. Its correctionField occupies frame bytes
22 + 4v to 29 + 4v.

.. list-table::
   :header-rows: 1

   * - Tags v
     - A (bytes)
     - B (bytes)
   * - 0
     - block 3, bytes 6 and 7
     - block 4, bytes 0 to 5
   * - 1
     - block 4, bytes 2 to 7
     - block 5, bytes 0 and 1
   * - 2
     - block 4, bytes 6 and 7
     - block 5, bytes 0 to 5

Residence
---------

The residence is computed in the start block's own lane in LA2 as
``(stamp - stored) mod 2^56``, sign-extended from bit 55 to 64 bits. The stamp
is the registered ``west_stamp[55:0]`` seen in the LA2 cycle, which was on the
pins one cycle earlier, plus the fixed interval from that pin cycle to the
east pin at the nominal period of the current mode, rounded once. The interval
is 20 cycles at D = 1 and 30 cycles at D >= 2.

.. list-table::
   :header-rows: 1

   * - Mode
     - Units a cycle
     - D = 1
     - D >= 2
   * - Ethernet
     - 2^16 / 1.0625 = 61,680.94
     - 1,233,619
     - 1,850,428
   * - OTN
     - 65,536
     - 1,310,720
     - 1,966,080

A wrap of the 56-bit stamp between arrival and departure is therefore removed.
The constant stands for stamp values that the block cannot see yet. A
frequency offset of 100 ppm makes it wrong by up to 3.0 ps (30 ns at D >= 2
in OTN mode). The interval less the stored stamp is formed in R0, ahead of
the lane crossbar, so that LA2 adds only the stamp to it.

The sum ``correctionField + residence`` is formed in LA2 of block B, from the
high bytes of A kept in the client context (or in the adjacent lane of the
same row) and the low bytes of B. B leaves with its new low bytes. The XOR of
A's old and new high bytes is written back into A's slot.

A frame is patched only when all of these hold:

* it is an event message with at most two tags,
* no control block other than the terminate block came inside the frame
  before B,
* B is a data block and not a terminate block,
* B followed A by no more than the reach.

Otherwise the frame leaves unmodified. Every control block inside a frame
other than the terminate block is handled as an error block, so an idle or an
ordered set before B also stops the patch. One after B does not stop it, and
the frame's blocks from that control block to the terminate block, and
whether ``LATE_PATCHES`` counts the frame, are then free.

FCS residue
-----------

The change of the CRC-32 caused by the new field bytes is a 32-bit residue.
It is formed from the 64-bit XOR of old and new field bytes in LA3 of B and is
advanced by x^64 for each later full block of the frame (by x^(64m) for the
m-th block of the client in a row). At T, with k data bytes, the FCS lies in
the last 4 bytes of the frame, so the residue is advanced by 8k - 32 bits
(negative for k < 4) and XORed into the FCS bytes. For k < 4 part of the mask
is written back into P. A frame shorter than 34 + 4v bytes, whose FCS overlaps
the correctionField, gets the field patch and then the residue XORed into its
last four bytes. Such frames are below the minimum frame size.

Late patches
------------

A write-back to a block that has left is not made. This happens when two
blocks of a client are further apart than the reach, more than 16 cycles at
D = 1 or 26 cycles at D >= 2. Every frame still leaves with a correct FCS or
explicitly marked as errored:

* If A has left when B reaches LA4, the frame is not patched. B leaves with
  its own low bytes, no residue is formed, and the frame leaves unmodified
  with its original FCS. Its correction is lost.
* If P has left when T reaches LA4, A and B have left patched and P has left
  with its old FCS bytes, so the frame can no longer be made correct. T then
  leaves as an error block (sync header 2, block type 0x1E and all eight
  control codes 0x1E), so the frame ends in error and the receiving MAC
  discards it. T is replaced in the first cycle of the line, where its FCS
  bytes would otherwise be placed.

``LATE_PATCHES`` counts both. At D = 1 a swap that moves a client four rows
later with the normal pause of three cycles already makes a gap of 17, and a
client with one slot reaches it when ``west_valid`` is low for seven cycles.
At D >= 2 it takes, for example, a swap of nine rows with a pause of eight
cycles, or a pause of 17 cycles for a client with one slot. A lost correction
stands as a listed miss.

Client context
==============

``CLIENTS`` contexts (32 planned, 20 to 40 accepted) hold, for each client:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - frame state (in frame, block index, tags, event, error)
     - 12
   * - slot of the previous block in the line (row index, lane) and its
       live bit
     - 8
   * - slot of block A
     - 7
   * - residence
     - 57
   * - high bytes of A
     - 48
   * - CRC residue and its valid bit
     - 33

That is 165 bits. Up to four lanes of a row fetch contexts in LA1. Adjacent
lanes of one client chain their state in the cycle, and the last lane of each
client writes the context back. The fetch for the next row sees that
write-back through forwarding from the previous row, so every earlier row's
update is visible. The client match of each lane is decoded in R0 and
registered. The residence is stored from LA3 and the CRC residue from LA4, so
their fetches (in LA1 and LA2) forward from every row between the fetch and
the store. A start block in the row one ahead is still in LA2 when the
residence is fetched, and its residence is taken from its adder into the
fetching lane's register at the end of LA1, so that the sum of block B in LA2
starts from a register. Block B follows its start block by four or five
blocks, so such a start block lies in a lane whose number is at most that of
B's lane, and only those lanes are forwarded.

Configuration ring
==================

The ring runs on ``clk_ring`` at 200 MHz. The ring word format, the register
map and the outcome of colliding requests are in the interface
specification. The ring node registers each word once. An access for this
shim (op 0 or 1, hop count zero on arrival) is taken off the ring, entered
into the ring-to-core FIFO and recorded in the node. The reply returns through
the core-to-ring FIFO and leaves, oldest first, in the next word that is
empty or that carries an access the node takes. The node holds four records.
A record is freed by the word that carries its reply or RESET_ERROR, and an
access in that same word may be taken into it. An access that arrives while
four are recorded is taken only when the oldest reply leaves in its word, and
is otherwise answered BUSY in its own word. A master that repeats each BUSY
access therefore gets every reply, even when it leaves no word empty.

Calendar swap
-------------

A swap request takes effect at the next round start on the write side. The
release side takes it in LA1 of that round's row 0, in cycle 4 at D = 1 and 2
and 10D - 16 at D >= 3 after the row was on the west pins. From then the
release-side select (bit 2 of ``SWAP``) and the refusal of calendar writes
follow the new calendar. A row 0 none of whose four lanes passed the slot
check does not count. A second
request is refused while one is pending, which closes the case where two quick
swaps let a calendar be rewritten while rows in flight still use it. A calendar
write is refused while either side uses that calendar.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - Ethernet line
     - ``clk_eth``
     - 941 ps
     - core mux branch 0
   * - OTN line
     - ``clk_otn``
     - 1,000 ps
     - core mux branch 1
   * - Ring
     - ``clk_ring``
     - 5 ns
     - ring mux
   * - Scan
     - ``clk_scan``
     - 10 ns
     - core and ring muxes, shift only

The core root is one glitch-free mux of three ICG branches ORed together. The
line branches follow the ``MODE`` bit, synchronized in each source domain, and
a branch opens only after it has seen the other branch closed. ``scan_mode``
closes both line branches and opens the scan branch directly. During shift the
line clocks must be held low or keep running. The ring root is a two-branch
mux selected by ``scan_mode`` alone.

A mode switch is made with traffic disabled and the release side drained. The
core clock stops while the mux changes branch and traffic resumes at the
programmed latency.

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins. Each passes
through one synchronizer into its domain, and every flop resets synchronously.
A core reset returns the core to Ethernet mode, cleared tables, traffic
disabled, D = 1 and empty contexts. A ring reset clears the ring node. Each
domain's reset reaches the other as a level through a bit synchronizer, and
either reset clears both halves of both FIFOs. The ring node answers BUSY to
accesses while either half is in reset. An access that was accepted and is
still recorded when a core reset clears the FIFOs gets a reply with status
RESET_ERROR. A reset must be held low for at least 16 cycles of
``clk_ring`` with all clocks running, long enough for the other domain to see
it.

Floorplan, power and clock tree
===============================

The outline is a 1.5:1 rectangle, long side west to east, of 238.750 by
159.895 um (1.49:1), set from the synthesis of the frozen RTL at 54% starting
utilization (see Sizes). The core lies 1.08 um inside the die and holds 584
rows of 0.27 um (236.574 by 157.680 um). The units stand in data-flow order
from west to east: the write side, the four banks with the release pipeline
between their two rows, the client contexts and the PTP lanes, and the
look-ahead line with the east registers. Signals route on M2 to M7.

Banks
-----

Banks 0 and 1 stand against the north edge and banks 2 and 3 against the
south edge, between 0.17 and 0.44 of the width (x 40.5 to 104.1 um), just
east of the write side. In each bank the payload macro faces the metadata
macro across a 14 um channel. The two banks of a row stand 2.17 um apart,
just over their two halos of 1.08 um, so no cell row lies between them.
The south banks are mirrored about the x axis, so in all four banks the read
data pins lie at the end of the channel that opens onto the band between the
rows, and the clock, enable and mask pins at the die edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Orientation
   * - payload 0 / metadata 0
     - 40.500 / 62.856
     - 125.010
     - MY / R0
   * - payload 1 / metadata 1
     - 73.386 / 95.742
     - 125.010
     - MY / R0
   * - payload 2 / metadata 2
     - 40.500 / 62.856
     - 1.080
     - R180 / MX
   * - payload 3 / metadata 3
     - 73.386 / 95.742
     - 1.080
     - R180 / MX

The figures are the lower left corners that the floorplan script asks for.
x is rounded to the 0.054 um site from the core origin, and y lies on a row
boundary: the south banks on the core bottom, the north banks 459 rows above
it, the most that leaves 33.6 um below the core top (floor((157.680 - 33.6) /
0.27) = 459). ``place_macro`` then aligns the macro pins with the M4 tracks
and can raise y by up to one 0.048 um pitch, as it did in trial 11 (125.040
and 1.104 um). The halos of the north and south macros reach past the core
edge, where they cover no row.

The write side is small (3,300 um2 of cells), so the banks stand just east of
it. With the banks in the middle of the width (trial 11) the west third was
left to the client contexts, whose storage then lay 120 um west of the PTP
lanes. A single column of four banks was rejected because all 1,015 read and
bypass wires would then have to cross the macros on M6. Rotated macros were
rejected as well, because their M4 pins would then be reached in the
non-preferred direction.

Regions
-------

Cell areas are measured on trial 11's placement. A combinational cell counts
for the unit whose registers it feeds, and a cell that feeds two units is
split between them.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Units
     - Cells (um2)
     - Free core (um2)
     - Density
   * - Write side
     - x 1.1 to 39.4
     - west registers, lane writers, correction tables and registers
     - 3,300
     - 6,040
     - 55%
   * - Release band
     - x 39.4 to 104.1, y 35.8 to 124.0
     - W2 entry registers beside the channel mouths, R0, the calendar and
       the LA1 fetch selects in the middle, west part of the context storage
     - 1,170 + 2,240
     - 5,470
     - 62%
   * - Contexts and PTP
     - x 104.1 to 172
     - rest of the contexts (3,030), LA2 to LA4 stage registers (1,520),
       PTP lanes (2,000)
     - 6,550
     - 10,530
     - 62%
   * - Line and east
     - x 172 to 237.7
     - line (5,000), exit multiplexer and east registers (820), ring node
       (250)
     - 6,070
     - 10,350
     - 59%

R0 of all four lanes, the calendar and the LA1 fetch selects stand together
in the middle of the band, about x 50 to 100 um and y 50 to 110 um. The LA1
crossbar reads every R0 lane, and R0 looks the client of each lane up in the
calendar. The context storage follows east of them, from the band's east part
into the next region, and the PTP lanes lie at its east side, position 0 to 3
from north to south like the east lanes. In trial 11 the calendar and R0 lay
in the north-east, 139 um on average from the LA1 client registers, and the
context storage lay at x 2 to 52 um, 157 um from the PTP lane that it feeds
two cycles later.

The first placement run of this floorplan uses no region constraints. The
bank positions and the pins alone set the order, since each group of units is
bounded by macros or by its neighbours in the data flow. If that run still
splits the contexts from the PTP lanes, a later run gives their registers an
inclusive region each, found by name:

.. list-table::
   :header-rows: 1

   * - Region
     - Boxes (um)
     - Registers
     - Box area / register area
   * - contexts (``release_path.contexts.*``)
     - x 64 to 104, y 36 to 124, and x 104 to 140, y 15 to 145
     - 4,167 flops, 1,519 um2
     - 5.4
   * - PTP lanes (``release_path.la[234]_*``,
       ``release_path.lane_gen[*].ptp.*``)
     - x 130 to 172, y 5 to 155
     - 2,756 flops, 1,005 um2
     - 6.3

The boxes overlap between x 130 and 140 um. They bind only the registers,
because the flat netlist gives the combinational cells no hierarchy names.
The global placer of this OpenROAD keeps region members strictly inside
their region and leaves buffers it inserts outside of them, so a region acts
as a fence for the registers and has to be proved on a placement run before
it is kept. No exclusive region is used. Only soft keep-outs apply to every
cell: the channels and their mouths. The south-east corner has no blockage in
this floorplan, because with one it held 40 to 50% cell area while the bins
beside it reached 76%, and the hold buffers of the tree step then left 80
look-ahead flops with no legal site (trial 13).

Critical wires
--------------

Distances are Manhattan, from register to register, and averaged over every
connected pair. Trial 11 figures are measured on its placement. The figures
for this plan are estimates from cells spread evenly over their boxes, with
the R0 registers of each lane in its own quarter of the middle box. On
trial 11's own boxes this model gives 76.0 um for contexts to PTP lanes,
against 76.1 um measured.

.. list-table::
   :header-rows: 1

   * - Interface
     - Wires
     - Trial 11 (um)
     - Plan (um)
   * - context storage to the PTP lane, centroids
     - 916
     - 157
     - 70
   * - ``la2_residence_near`` to ``la3_block``
     - 16 registers
     - 106, at most 173
     - 64
   * - contexts to PTP lanes, every pair
     - 916
     - 76
     - 90
   * - R0 row to LA1 client match
     - 16 registers
     - 139
     - 37
   * - calendar to R0 / to contexts
     - 481 / 480
     - 147 / 171
     - 37 / 65
   * - LA1 loop, context storage through the fetch select and the lane
       chain back to the storage
     - 4 x 165
     - not measured
     - 180, nine in ten below 260
   * - bank read data to R0, from the macro pin
     - 512
     - 33
     - 44
   * - row stamp, west pins to the residence adders at LA2, through the
       release copy
     - 56
     - not measured
     - 157
   * - line to east registers
     - 5,863
     - 67
     - 82
   * - east registers to east pins
     - 292
     - 27
     - 27

Every context feeds every lane, so the mean over all pairs does not shrink.
The gain is on the chain from the storage through LA2 to the PTP lane, which
holds the worst paths in both line modes. The line keeps trial 11's place.
The bank read data run further than in trial 11, from the mouths to R0 in the
middle of the band, in return for R0 standing with LA1.

The LA1 loop is the path to watch at placement. The fetch select, the chain
over up to four lanes of one client and the write-back select share one cycle
with its wire, which reaches about 360 um for a register at the far corner of
the storage.

The row stamp is registered in W1 five times, once for each lane writer and
once for the release path, all from the same pins in the same cycle. One
shared register would stand between the stored-stamp subtracts in the west
and the residence adders at LA2 in the east, and both paths would carry the
long wire. Each copy is placed at its own adders instead, so the long wire
runs from the west pins to the release copy, with the cycle less the input
delay to cross the block. The copies are marked to be kept, because
synthesis otherwise merges registers of equal input into one.

Pins and channels
-----------------

Lanes 0 and 1 enter the north half of the west edge, lanes 2 and 3 the south
half, and the stamp, the row controls, ``clk_eth``, ``clk_otn`` and
``rst_core_n`` the middle. The east lanes leave in the same order. The ring
pins stand on the north edge from 0.50 to 0.74 of the width, between the
register unit and the ring node, and clear of the north-east corner, where the
east lanes leave. The test pins spread over
the south edge from 0.45 of the width, which is just east of the south banks.
That gives 3.7 um a pin, against 2.1 um when they started at 0.68 of the width.

A channel carries 292 signal pins (64 read data, 64 write data, 16 address and
enable bits and the clock of each macro) and the 128 mask pins, which are tied
by cells inside the channel. Its 14 um hold about 380 M3 and 270 M5 tracks clear
of the grid, so the signals leaving the mouth use 45% of the vertical tracks.
The read data pins are the first 9.1 um of the edge, at the mouth. Trial 11
routed this channel clean, with the read data at the far end in its south
banks. The channels and their mouths are soft keep-outs that admit only
buffers, so the W2 entry registers of each lane stand in the band just
outside its mouth. The bypass from W2 to R0 (503 wires) and the calendar
lookups cross the band with no macro in the way.

Routing risks
-------------

Trial 11 used 68% of M2, of which half is reserved, and 60% of M3. Most of
the vertical traffic in the band comes from the four mouths, the read data
running to R0 in the middle and the write data leaving W2 beside each mouth,
so the band is not filled beyond 62%. The south-east corner, which crowded in
trial 10, now holds the south part of the line and about half the test pins
per micron. It is left without a blockage, since one kept it well below the
core average and crowded the bins around it (see Regions).

Supply
------

The mesh is on M5 and M6 and reaches the macros' M4 supply pins through M5
straps over them. M7 supply straps, 0.544 um wide, stand in VSS and VDD pairs
every 5 um, with a pair on the middle of the core. They are connected to the
M6 mesh and are the block's supply pins, so that no signal crosses them and
the chip's M8 straps can land on them. The chip grid is assumed to cross them
every 50 um, at y 25, 75 and 125 um. Sign-off is given those crossings as the
supply sources. The grid is sized for 3% static drop per rail at 3 mW per
SRAM. The 3% is the block's own drop, counted from the crossings, and the
chip grid's drop up to them belongs to the chip (Integration notes, section
Power).

The north bank row (y 125.0 to 158.6 um) lies wholly beyond the last row of
sources, so the north band is fed from one side over 33.8 um, against 23.9 um
below the row at y 25. At a 20 um pitch of M7 straps, trial 11's layout
dropped 5.5% on VDD. With pairs every 5 um each strap and crossing carries a
quarter of the current. A gap between the banks of two lanes in one row gets
M5 and M7 pairs at half the mesh pitch; this floorplan has no such gap. The
grid takes 26.5% of the M7 tracks, where trial 11's global routes used 1.9%.

.. list-table::
   :header-rows: 1

   * - Grid, on trial 11's placement and routed power
     - Worst drop VDD / VSS
   * - M7 every 20 um (trial 11)
     - 5.53% / 5.19%
   * - M7 every 5 um, with gap pairs
     - 2.20% / 2.08%

The second row is an estimate by ``analyze_power_grid`` with the sign-off
run's per-instance power of trial 11 and the typical-only SRAM model.

Clock tree
----------

The core clock mux is fixed at the centre of the core, where the tree's roots
are placed. The centroid of the core registers in this floorplan lies at about
x 127 um, so the mux stays there. The line clocks reach it on their port nets,
which run 120 um east at mid-height from the west clock pins through the write
side and the release band, with one x12 SLVT repeater for every 80 um. Insertion
from either pin is budgeted as below, and skew is held within 80 ps. Both are
read from the rising-edge arrivals at the core registers and SRAM clock pins
at SS, without the path derates.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Built from
   * - port net, pin to mux
     - 30
     - one x12 SLVT repeater over 120 um
   * - mux
     - 60
     - x4 SLVT clock gates, a three-input NOR and an x8 inverter, SLVT
   * - tree
     - 260
     - SLVT buffers (x4, x8 and x12) on M5 to M7, leaf clusters of up to
       20 sinks within 25 um
   * - insertion
     - 350
     - from either pin

The port takes about 55 ps on these wires (trial 9), so the budget holds only
if the mux and the tree come in under theirs. The mux's root is a NOR followed
by an inverter, whose rising and falling delays match within about 3 ps at SS
and FF, where the OR it replaced stretched the high phase by about 45 ps at SS.
The inverter is kept from the flow's clock inverter repair, which would clone
it next to its loads.

The SRAM clock pins are taken off the clock net while the tree is built. Each
SRAM clock pin then gets an x12 SLVT clock buffer of its own in its bank's
channel, at the end that faces the core, fed from the tree net whose arrival
meets the median arrival of the registers outside the clock gates, so that
the macro is clocked like the flops around it and its 50 fF of clock pins
load no leaf.

Scan
====

Every flop except the select registers of the core clock mux is a scan flop
(SDFHx1 to SDFHx3, which have only an inverted output, so a chain inverts at
every stage). The select registers run on the raw line clocks and stay off the
chains (R6). The flops are stitched after global placement into 16 chains
(``scan_in[k]`` to ``scan_out[k]``) of equal length. The flops are grouped by
the clock gate or tree net that drives them, and each group is ordered in rows
of 5 um from south to north, so a chain passes between groups, whose clocks can
be skewed, only about a hundred times in all. All core flops come first and the ring flops last, so a
chain passes at most once from the core tree to the much shorter ring tree,
where hold in shift is safe, and never back. No chain ends on the first stage
of a synchronizer.

Shift is made with ``scan_mode`` and ``scan_en`` high and only ``clk_scan``
running; both clock muxes then pass the scan clock. The line clocks may keep
running, since they clock only the select registers.

Sizes
=====

The block synthesizes to 136,461 cells at ``CLIENTS`` = 20 with the flow's
settings (the adders mapped apart, the row stamp copied for each consumer
and the register arrays mapped word by word), so the planned size is about
136,000 cells. ``CLIENTS`` is set to 20, the least accepted value and the
nearest to the planned 50,000 instances. The total is 2.7 times the required 50,000 instances, and it
stands as a listed miss against that figure. The specification's limits give
the planned size as 50,000 cells, and the sign-off size check, which allows
1.5 times that, fails at 119,085 cells counted without buffers and ties.

.. list-table::
   :header-rows: 1

   * - Unit at ``CLIENTS`` = 20
     - Cells
     - Without buffers and ties
   * - Look-ahead line, 100 slots of 73 bits (25 places) and the entry
       register, four write-back sources
     - 31,238
     - 26,497
   * - Client contexts, four fetch ports, without their CRC matrices
     - 38,674
     - 33,066
   * - Registers and correction tables
     - 17,508
     - 13,368
   * - Every other unit (PTP lanes 21,560, lane writers 12,900, release and
       pick 9,368, CRC matrices 2,478, calendars, ring, FIFOs, clocks)
     - 55,935
     - 52,632
   * - Total
     - 143,355
     - 125,563

The unit figures come from a mapping of the same RTL with the hierarchy kept
and the flow's synthesis steps run on each module, which comes out 5.1%
larger than the flat synthesis (one ``abc`` run for each module, no constant
propagation or merging across module ports, and 577 buffers at module
ports). They are each unit's share of that mapping. The line needs, for each
of the 4,992 bits that a write-back can change (in 25 places and the entry
register), a select among four sources and an XOR, and every context bit
has four read ports and a write from four lanes. A smaller block needs
another architecture for these two units, for example fewer write-back
sources per slot or contexts held in a register file macro.

The outline is set from the synthesis of the frozen RTL, 134,490 cells and
20,106 um2, at 54% starting utilization and 1.5:1, and is given in the
section Floorplan, power and clock tree. The specification's limits hold the
die to that outline (at most 38,175 um2). The present synthesis, 20,683 um2,
starts at 55.6% of the core.

Protocol models
===============

Two Murphi models in ``model/`` are run by ``make model`` outside CI.

The calendar swap model holds two calendars, a write side that flips its
select at a round start, a release side that follows when it reads row 0 of
the new round, rows in flight between them, and ring writes and swap requests
with their replies. It checks that no calendar is rewritten while a row in
flight still uses it. With the rule that one swap may be pending, comparing the
write-side and release-side selects is enough to decide whether a calendar is
in use. The same model with two pending swaps allowed fails with a 12-step
counterexample, in which the second swap lets the first calendar be rewritten
under rows that the release side has not yet read. The model has two rows a
round and three rows in flight, and leaves out the data of the calendars.

The release context model has two clients, two lanes and a sequence number
per client that stands for the context. Each cycle a sorted row enters, the
fetch of that row sees the write-back of the row before it in the same cycle,
and adjacent lanes of one client chain. Every block checks that it saw the
context left by the previous block of its client, also across empty rows and
core resets. It passes with the fetch one cycle ahead of the write-back. With
the fetch two cycles ahead and forwarding from one row, it fails when one
client is in two consecutive rows, which is the case that the testbench covers
with clients in rows one, two and three apart. The model leaves out the
frame parsing and the data in the context.
