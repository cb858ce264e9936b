===================
Interface reference
===================

Everything seen at the ports and registers of ``stonecrop_fts`` is given
here, fully enough to verify from. Times are in cycles of the clock named.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_eth``
     - in
     - 1
     - 
     - west
     - Ethernet line clock, 1,062.5 MHz
   * - ``clk_otn``
     - in
     - 1
     - 
     - west
     - OTN line clock, 1,000 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``west_valid``
     - in
     - 1
     - core
     - west
     - a row is present
   * - ``west_round_start``
     - in
     - 1
     - core
     - west
     - the row is row 0 of a round
   * - ``west_block``
     - in
     - 264
     - core
     - west
     - lane i at bits 66i to 66i+65: sync header in bits 1:0, payload above
   * - ``west_slot``
     - in
     - 24
     - core
     - west
     - lane i at bits 6i to 6i+5
   * - ``west_stamp``
     - in
     - 64
     - core
     - west
     - PCS timestamp of the cycle, units of 2^-16 ns; bits 55:0 are used
   * - ``east_valid``
     - out
     - 4
     - core
     - east
     - lane i carries a block
   * - ``east_block``
     - out
     - 264
     - core
     - east
     - as ``west_block``
   * - ``east_client``
     - out
     - 24
     - core
     - east
     - lane i at bits 6i to 6i+5
   * - ``clk_ring``
     - in
     - 1
     - 
     - north
     - ring clock, 200 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     - a word is present
   * - ``ring_in_data``
     - in
     - 49
     - ring
     - north
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     - a word is present
   * - ``ring_out_data``
     - out
     - 49
     - ring
     - north
     - ring word
   * - ``clk_scan``
     - in
     - 1
     - 
     - south
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan
     - south
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - south
     - chain outputs, low until the chains are stitched

East port
=========

The east port cannot be stalled. Each block of an accepted row leaves exactly
10D + 14 cycles after it was on the west pins, in the row's cycle, sorted by
client and then by slot onto lanes 0 upwards. Lanes above the last assigned
position of the row have ``east_valid`` low. ``east_block`` and
``east_client`` are zero on a lane whose ``east_valid`` is low. A block of an
assigned slot leaves unchanged except for the correctionField and FCS of a
patched PTP event message (see the block specification).

The west port accepts a row only while the core is out of reset and
``ENABLE`` is set. Acceptance starts at the first ``west_round_start`` after
``ENABLE`` is set, and stops when ``west_valid`` falls or ``ENABLE`` is
cleared. Rows already accepted still leave at their time.

Ring word
=========

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - op
     - 0 write, 1 read, 2 reply, 3 passed on unchanged
   * - 5:2
     - hop
     - decremented by each shim; the shim that sees zero takes the word
   * - 14:6
     - address
     - register address
   * - 46:15
     - data
     - write data, or read data in a reply
   * - 48:47
     - status
     - in a reply: 0 OK, 1 BUSY, 2 REFUSED, 3 RESET_ERROR

A word takes one ``clk_ring`` cycle through the node. Words with op 2 or 3
pass every shim unchanged, whatever their hop field. A reply carries the
address and op bits of its access in fields it does not use: the address in
the address field, and the original op in hop bits 1:0. Hop bits 3:2 of every
reply, and the data field of every reply other than a read answered OK, are
free. Replies to accepted accesses leave in the order the accesses arrived. A
BUSY answer replaces the access in its own word, so it can overtake replies
still in the FIFOs.

Registers
=========

All registers are in the core domain and are 32 bits wide; unused bits read
zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``; 1 ``MODE`` (0 Ethernet, 1 OTN)
   * - 0x001
     - ``DWELL``
     - RW
     - 1
     - 3:0 D, 1 to 10
   * - 0x002
     - ``SWAP``
     - RW
     - 0
     - write 1 to bit 0 to request, a write with bit 0 clear gives OK and
       changes nothing; read: 0 pending (until the release side has taken
       the swap), 1 write-side select, 2 release-side select
   * - 0x003
     - ``STATUS``
     - RO
     - 0
     - 0 drained, set from cycle 130 after the last accepted row was on the
       west pins or after ``rst_core_n`` rose
   * - 0x004
     - ``SLOT_ERRORS``
     - RO, write clears
     - 0
     - 15:0 saturating count
   * - 0x005
     - ``DROPPED_BLOCKS``
     - RO, write clears
     - 0
     - 15:0 saturating count
   * - 0x006
     - ``LATE_PATCHES``
     - RO, write clears
     - 0
     - 15:0 saturating count
   * - 0x040 to 0x067
     - ``CALENDAR_A[0..39]``
     - RW
     - 63
     - 5:0 client of the slot, 63 unassigned
   * - 0x080 to 0x0A7
     - ``CALENDAR_B[0..39]``
     - RW
     - 63
     - as calendar A
   * - 0x100 to 0x127
     - ``CORRECTION_ETH[0..39]``
     - RW
     - 0
     - signed correction of the slot, 2^-16 ns
   * - 0x180 to 0x1A7
     - ``CORRECTION_OTN[0..39]``
     - RW
     - 0
     - as above, OTN mode

An address not in the table gives REFUSED, and so does a write to
``STATUS``. A calendar value that is neither 63 nor below ``CLIENTS``, and a
``DWELL`` value outside 1 to 10, give REFUSED and change nothing.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to the calendar that the write-side or the release-side select
       of ``SWAP`` names
     - REFUSED, nothing changes. Each side uses the calendar that its select
       names, also with traffic stopped. After a core reset both name
       calendar A, so calendar B is programmed and swapped in
   * - Swap request while a swap is pending
     - REFUSED; the pending swap goes on
   * - Swap request with traffic stopped
     - Pending until the release side has taken it, in LA1 of the next
       accepted row 0 (block specification, *Calendar swap*); a second
       request is refused until then
   * - ``DWELL`` write while ``ENABLE`` is set or not drained
     - REFUSED
   * - ``CONTROL`` write that changes ``MODE`` while ``ENABLE`` is set or not
       drained
     - REFUSED. The refusal looks at ``ENABLE`` and the drained state before
       the write, so one write may change ``MODE`` and set ``ENABLE``
   * - Correction table write under traffic
     - Accepted; start blocks in W2 from the third cycle after the register
       changes use it; which row is the first is free to the implementation
   * - Ring access while the core or the ring node is in reset
     - BUSY
   * - Access while four are outstanding
     - Taken into the freed record when the oldest reply or RESET_ERROR
       leaves in its word, otherwise BUSY
   * - Access outstanding when a core reset reaches the ring node, two
       ``clk_ring`` cycles after the pin falls
     - RESET_ERROR; a reply already in the core-to-ring FIFO before that may
       still leave with its own status
   * - Access in the core pipeline when a ring reset reaches the core
     - No reply. It may or may not have taken effect, since one that the
       core had already carried out loses only its reply
   * - One client on several lanes of a row
     - Leave in slot order on adjacent east lanes
   * - Slot field that disagrees with its row and lane
     - Block dropped, ``SLOT_ERRORS`` counts it
   * - ``west_valid`` high without ``west_round_start`` when a round is due
     - Rows are counted from the last row 0 modulo 10, so the row after
       row 9 is row 0 of a new round and a pending swap takes effect there;
       a new ``west_round_start`` restarts the count

Resets
======

A core reset alone returns every core register to the reset values above,
empties the line and the contexts and drops every accepted row; ``east_valid``
is low from the third core cycle after ``rst_core_n`` falls until rows
accepted after it leave.
A ring reset alone clears the ring node and both FIFOs; the core keeps its
registers and traffic. Either reset must last at least 16 ``clk_ring``
cycles. The first ring access after a reset ends is answered BUSY until both
halves of the FIFOs are out of reset, at most 4 ``clk_ring`` cycles after
the later reset ends. The ring node keeps passing words and answering BUSY
while it is itself in reset. The core drops an access in flight, and its
reply, while its half of the FIFOs is in reset, since the node's records are
cleared by the same reset.
