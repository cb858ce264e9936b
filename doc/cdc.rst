======================
Clock-domain crossings
======================

Stonecrop-FTS has two functional domains, the core (``clk_core``, the output
of the core clock mux) and the ring (``clk_ring_root``). The two line clocks
``clk_eth`` and ``clk_otn`` clock only the flops of the core clock mux, and
``clk_scan`` is used for shift alone. Register accesses cross between ring and
core through two asynchronous FIFOs, and the two resets cross as levels. No
other signal crosses between the functional domains.

Synchronizers
=============

Every synchronizer is an ``fts_sync_bit`` or ``fts_sync_reset`` of two stages.
Each is fed straight from a flop of the source domain, or from a pin.

.. list-table::
   :header-rows: 1

   * - Instance
     - Source
     - Destination
     - Carries
   * - ``core_reset_sync``
     - ``rst_core_n`` pin
     - core
     - core reset
   * - ``ring_reset_sync``
     - ``rst_ring_n`` pin
     - ring
     - ring reset
   * - ``core_reset_to_ring``
     - core
     - ring
     - core reset as a level (``core_up_in_ring``)
   * - ``ring_reset_to_core``
     - ring
     - core
     - ring reset as a level (``ring_up_in_core``)
   * - ``request_fifo.pointer_sync_gen[0..2].write_pointer_sync``
     - ring
     - core
     - write pointer of the ring-to-core FIFO, Gray
   * - ``request_fifo.pointer_sync_gen[0..2].read_pointer_sync``
     - core
     - ring
     - read pointer of the ring-to-core FIFO, Gray
   * - ``reply_fifo.pointer_sync_gen[0..2].write_pointer_sync``
     - core
     - ring
     - write pointer of the core-to-ring FIFO, Gray
   * - ``reply_fifo.pointer_sync_gen[0..2].read_pointer_sync``
     - ring
     - core
     - read pointer of the core-to-ring FIFO, Gray
   * - ``core_clock_mux.eth_clock_select_reset``
     - ``rst_core_n`` pin
     - ``clk_eth``
     - core reset for the Ethernet branch
   * - ``core_clock_mux.otn_clock_select_reset``
     - ``rst_core_n`` pin
     - ``clk_otn``
     - core reset for the OTN branch
   * - ``core_clock_mux.eth_clock_select_sync``
     - core
     - ``clk_eth``
     - ``MODE``
   * - ``core_clock_mux.otn_clock_select_sync``
     - core
     - ``clk_otn``
     - ``MODE``
   * - ``core_clock_mux.otn_clock_select_grant_sync``
     - ``clk_eth``
     - ``clk_otn``
     - grant of the core clock to the OTN branch
   * - ``core_clock_mux.eth_clock_select_ack_sync``
     - ``clk_otn``
     - ``clk_eth``
     - acknowledge of the grant

The ring clock mux is selected by ``scan_mode`` alone, which is static, and
has no synchronizer.

Asynchronous FIFOs
==================

``request_fifo`` carries accesses from the ring node to the registers (43-bit
words) and ``reply_fifo`` carries the replies back (45-bit words). Both are
``fts_async_fifo`` with four entries. The pointers are three bits wide, one
bit more than the index, and are kept in binary and Gray form in flops of
their own side. Only the Gray flops cross, one synchronizer per bit. The write
side is full when its Gray pointer equals the synchronized read pointer with
the two upper bits inverted, and the read side is empty when the two Gray
pointers are equal. ``write_ready`` is the inverse of full and ``read_valid``
the inverse of empty, and both are held low while their side is in reset.

The words stay in flops written on the write clock and are read through a
multiplexer addressed by the read pointer, so the head is presented without a
read cycle. A word is written in the same edge that advances the write
pointer, and the read side sees the new pointer at least two of its own edges
later, so the word is stable when it is first used. An entry is not written
again until the read pointer has passed it and has crossed back. The storage
has no reset, because the far side may still read valid entries in the cycle
or two before it sees the reset of the writing side.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are sampled like data by one synchronizer
in each domain that they reset, and every flop resets synchronously. This is
the project's rule, so assertion also needs running clocks and each reset must
be held low for at least 16 ``clk_ring`` cycles with all clocks running. The
core reset has three synchronizers, one for the core and one in each line
domain of the clock mux.

Each domain's reset reaches the other domain as a level through a bit
synchronizer, and the FIFO halves of each domain are reset by the AND of the
domain's own reset and the level from the other side. Either reset therefore
clears both halves of both FIFOs. The pointer of a side that enters reset
jumps to zero, which can change more than one Gray bit at once. The side that
sees such a jump is already in reset when it sees it, because the reset level
leaves its flop at least one source cycle before the pointer flop is reset and
both travel through synchronizers of the same depth. A ring reset reaches the
core after two core cycles, well before the ring pointer is reset at the next
``clk_ring`` edge.

The ring node answers BUSY while it is itself in reset, while its FIFO half
is in reset (``fifo_up`` low) or while the core is in reset as seen in the
ring domain (``core_up`` low), and it takes accesses again as soon as all
three are high. The register unit drops a reply that it holds while its FIFO
half is in reset, so no reply outlives a reset of either side and the node
never receives a reply that no record owns. The interface specification
allows BUSY answers for at most four ``clk_ring`` cycles after the later
reset ends at the pin. In the resets run the pin rises just after a ring
edge, and after either reset the accesses of the first two ring cycles are
answered BUSY and the access of the third is taken.

An access that the node has recorded when ``core_up`` falls is marked, and
each marked access gets a RESET_ERROR reply at a free ring word in arrival
order. Nothing from the reply FIFO is used for a marked access, since its
request or its reply was cleared with the FIFOs.

Core clock mux
==============

The core clock is the OR of three ``fts_clock_gate`` branches on
``clk_eth``, ``clk_otn`` and ``clk_scan``. The enable of each line branch is
a flop in the branch's own clock domain, and the clock gate latches it while
the clock is low, so a branch opens and closes only on whole pulses of its
own clock. ``scan_mode`` closes both line branches and opens the scan branch
directly. It is static, and its own edges are not glitch-free.

The two line branches exchange a four-phase handshake, so that at most one of
them is open at any time:

* The Ethernet side holds a grant. The grant rises only when ``MODE`` (as
  synchronized on ``clk_eth``) selects OTN, the Ethernet branch is already
  closed and the acknowledge is low. It falls only when ``MODE`` selects
  Ethernet and the acknowledge is high.
* The OTN side registers the synchronized grant as its acknowledge. In the same
  edge it opens its branch only if ``MODE`` (as synchronized on ``clk_otn``)
  also selects OTN. A low acknowledge therefore means a closed OTN branch.
* The Ethernet branch opens only when ``MODE`` selects Ethernet and grant and
  acknowledge have both been low for eight ``clk_eth`` cycles.

A grant is never withdrawn before it has been acknowledged, so a stale
acknowledge cannot open both branches however fast ``MODE`` changes. A switch
from Ethernet to OTN stops the core clock for about eight cycles and a switch
back for about twenty.

In reset the Ethernet side ignores ``MODE``, which is unknown until the core
has been reset on this clock, drops its grant at once and opens its branch
after the eight-cycle wait. The wait is longer than a grant needs to come back
as an acknowledge (two OTN cycles and up to three Ethernet cycles), so a
grant that was dropped before it was acknowledged cannot leave the OTN branch
open. The core clock therefore runs from ``clk_eth`` within about nineteen
``clk_eth`` cycles of reset assertion, also when the OTN branch was open. This
relies on both line clocks running in reset. If ``clk_otn`` is stopped, the
acknowledge never settles and the core clock does not start.

Every flop of the mux carries ``clock_select`` in its name, so that it stays
off the scan chains. They run on the raw line clocks, which shift does not use.

FIFO test points
================

The ring FIFOs are tested against the test points of question 1 of *2021
Espressif Campus Recruitment, Chip Positions, Early Round: Questions
Explained (Revised)* (title translated from Chinese). Its points are
numbered here as in the answer to the question, 1.1 to 1.8 for the basic
function and 2.1 to 2.3 for the asynchronous handling. The question describes
a FIFO with write and read strobes and full and empty flags. In
``fts_async_fifo`` the strobes are the valid and ready handshakes,
``write_ready`` is the inverse of full and ``read_valid`` the inverse of
empty.

Two benches cover the points. ``tb/fts_async_fifo_tb.sv`` tests one
``fts_async_fifo`` of the reply width alone at three clock ratios (write and
read periods of 0.941 and 5 ns, 5 and 1 ns, 1 and 0.941 ns) and is run by
``make fifo-bench``. The block testbench ``tb/stonecrop_fts_tb.sv`` reaches
both FIFOs through the ring port, in the runs of sign-off's bench check. Both
see the FIFOs only at their ports, so the pointers and the storage are
judged by the words and flags they produce.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Point
     - Test point
     - Bench case
   * - 1.1
     - Write timing
     - FIFO bench, write process in every task: a word enters at the write
       edge where ``write_valid`` and ``write_ready`` meet, and a refused word
       is held until taken. Block bench, ``ring_burst``, run ``+test=ring``:
       every access enters the request FIFO.
   * - 1.2
     - Read timing
     - FIFO bench, read process with ``fill_and_drain`` and ``traffic``: the
       head word is shown with ``read_valid`` and leaves on ``read_ready``.
   * - 1.3
     - First in, first out
     - FIFO bench, ``traffic``: each word read is compared with the oldest
       word written, over 900 words at each ratio. Block bench,
       ``ring_burst``, run ``+test=ring``: replies leave in the order of their
       accesses, four outstanding.
   * - 1.4
     - Empty flag
     - FIFO bench, ``fill_and_drain`` (``read_valid`` low after the drain),
       ``crossing_delay`` (low until the pointer has crossed) and
       ``reset_both``.
   * - 1.5
     - Full flag
     - FIFO bench, ``fill_and_drain``: with nothing read, ``write_ready``
       falls once the FIFO holds its words and stays low, and fewer than
       four words fail the case. In the block the node's four
       records bound the accesses in flight, so the request FIFO does not
       fill from the ring port.
   * - 1.6
     - No overwrite when full, no read when empty
     - FIFO bench, ``fill_and_drain``: a write held for 20 cycles at full
       enters nothing, and the drain returns every word in order. The read
       process fails on a word read from an empty FIFO.
   * - 1.7
     - Flags stay correct after full and empty
     - Not tested inside the FIFO, because the bench does not read the
       pointers. FIFO bench, ``ratio``: each fill and drain is followed by
       random traffic and a second fill, which stall, repeat or lose words
       on a wrong pointer.
   * - 1.8
     - Reset and the outputs after it
     - FIFO bench, ``reset_both`` (each half released first in turn, empty
       and not full after) and ``reset_in_traffic`` (no stale word after a
       reset with words in flight). Block bench, ``test_resets``, run
       ``+test=resets +dwell=2``: either reset clears both FIFOs, accesses
       are answered BUSY until both halves are out of reset, held reads get
       RESET_ERROR after a core reset and no reply after a ring reset.
   * - 2.1
     - Gray conversion
     - FIFO bench, ``traffic``: the three-bit pointers wrap every eight
       words, over 900 words at each ratio. A wrong conversion shows as a
       lost, repeated or reordered word. The Gray code itself is not read,
       and the crossings check does not judge it.
   * - 2.2
     - Synchronizers and their delay
     - FIFO bench, ``crossing_delay``: a word written into an empty FIFO
       reaches the read side after one to four read cycles. The crossings
       check finds the two-stage pointer synchronizers (trial 14).
   * - 2.3
     - Fast write and slow read, and the reverse
     - FIFO bench, ``ratio`` at the three period pairs above. Block bench,
       ``test_ring``, run ``+test=ring``: the core at 0.941 and 1 ns against
       the 5 ns ring, then at 8 ns, slower than the ring.

Checklist record
================

The crossings are recorded against the *CDC Self-Check List: 15 Items, How to
Judge and Fix Each* (title translated from Chinese), by its item numbers.
Verification of the items falls to four checks. The crossings check of
sign-off finds the structure of each synchronizer on the final netlist, and
judges neither Gray coding, pulse width, data stability, reconvergence nor
reset crossings. The FIFO bench and the ring runs of the testbench cover the
FIFOs (see FIFO test points). The resets run tests each reset alone in
mid-traffic, with an access in every ring cycle of the reset and in each of
the five ring cycles after it. The mode-switch simulation of the core clock
must show no pulse shorter than 470.588 ps (half the ``clk_eth`` period at
1,062.5 MHz).

.. list-table::
   :header-rows: 1
   :widths: 5 20 7 38 30

   * - Item
     - Rule
     - Status
     - How
     - Evidence
   * - 1
     - Two-stage synchronizer on every single-bit control crossing
     - Met
     - The reset levels, ``MODE``, grant and acknowledge each pass one
       two-stage synchronizer, and the logic behind uses only its last stage.
     - ``rtl/fts_sync_bit.sv``, ``rtl/fts_sync_reset.sv``. Crossings check
       on trial 14's final netlist, synchronizer and reset entries.
   * - 2
     - Pulses wide enough for the receiving clock
     - Met
     - No pulse crosses. Resets are levels of at least 16 ``clk_ring``
       cycles, ``MODE`` is a register level, grant and acknowledge are
       four-phase levels, and the FIFO pointers hold each value until the next
       transfer.
     - Run ``+test=resets +dwell=2`` holds each reset for 27 ``clk_ring``
       cycles. ``make clock-mux-sim`` and ``make mode-switch-rtl`` for the mux
       handshake, ``make fifo-bench`` for the pointers.
   * - 3
     - Levels synchronized as well
     - Met
     - Every level in the table above has its synchronizer. ``scan_mode`` is
       the only unsynchronized control and is static.
     - Crossings check on trial 14's final netlist: no crossing without an
       entry in ``eth`` or ``otn``. ``constraints/line.sdc``, test controls.
   * - 4
     - Synchronizer depth for the required MTBF
     - Open
     - Two stages of regular flops everywhere, which leave about 0.8 ns to
       resolve at 941 ps. The kit gives no metastability constants, so no
       MTBF figure is claimed. ``fts_sync_bit`` and ``fts_sync_reset`` take a
       ``STAGES`` parameter if a third stage is needed.
     - None. No MTBF can be computed without the kit's constants.
   * - 5
     - No combinational logic between source flop and synchronizer
     - Met
     - Every synchronizer input is a flop output or a pin. The reset levels
       pass the OR with ``scan_mode`` inside ``fts_sync_reset``, which is
       constant in functional modes.
     - Crossings check on trial 14's final netlist, which takes a crossing
       as a synchronizer only with one foreign signal into its first stage.
       ``rtl/fts_sync_reset.sv``.
   * - 6
     - A synchronized signal leaves for a third domain only from a flop
     - Met
     - The grant and the acknowledge that cross between the line domains are
       flops. ``fifo_up`` and the FIFO resets combine signals of one domain
       and stay in it.
     - ``rtl/fts_clock_mux.sv``, ``rtl/stonecrop_fts.sv``. Crossings check on
       trial 14's final netlist, clock mux entry.
   * - 7
     - No reconvergence of separately synchronized copies
     - Met
     - Each reset level is synchronized once per domain and fanned out after
       the last stage. ``MODE`` reaches the OTN side both directly and
       through the grant. The direct copy can only keep the branch closed, so
       a disagreement delays a switch and never opens two branches.
     - ``rtl/stonecrop_fts.sv``, ``rtl/fts_clock_mux.sv``. The crossings
       check does not judge reconvergence. ``make clock-mux-sim`` (20 phase
       seeds) and ``make mode-switch-rtl`` show one branch open at a time.
   * - 8
     - Multi-bit values cross as Gray code, handshake or FIFO
     - Met
     - FIFO pointers cross in Gray code. FIFO words are never synchronized,
       they are read behind the pointer. No other bus crosses.
     - ``rtl/fts_async_fifo.sv``. Crossings check on trial 14's final
       netlist: 12 pointer synchronizer crossings, and 348 FIFO word
       crossings qualified by them. ``make fifo-bench``.
   * - 9
     - Handshake data stable before the request
     - Met
     - A FIFO word is written in the same edge that advances the pointer and
       is first used two or more read edges later. The clock handshake
       carries no data.
     - ``make fifo-bench``, ``crossing_delay`` and ``traffic`` (see FIFO test
       points). The crossings check leaves data stability to the bench.
   * - 10
     - Data held longer than the worst crossing delay, with the path bounded
     - Met
     - An entry is not rewritten before the read pointer has passed it and
       crossed back. The line-mode constraints bound every ring-to-core and
       core-to-ring path, pointers and words, to one core period with clock
       latency ignored, and the mux handshake paths likewise.
     - ``constraints/line.sdc``, ``set_max_delay`` between ``clk_ring`` and
       ``clk_core`` and between the line clocks. Exceptions check on trial
       14: each of the 26 exceptions has its reason and matches a path.
   * - 11
     - Gray code only for values that step by one
     - Met
     - Each pointer advances by at most one per cycle. Its jump to zero in
       reset is seen only by a side that is already in reset (see Resets).
     - ``make fifo-bench``, ``traffic`` and ``reset_in_traffic``. Run
       ``+test=resets +dwell=2``, each reset with accesses held in the FIFOs.
   * - 12
     - One reset synchronizer per domain
     - Met
     - One synchronizer per domain: core, ring, and each line domain of the
       mux. Assertion is synchronous by the project's rule, unlike the
       asynchronous assertion of the list, so resets need running clocks and
       the 16-cycle minimum width.
     - ``rtl/stonecrop_fts.sv`` (``core_reset_sync``, ``ring_reset_sync``),
       ``rtl/fts_clock_mux.sv``. Crossings check on trial 14's final netlist,
       reset entry. Run ``+test=resets +dwell=2``.
   * - 13
     - Clock-gate enables from the gated clock's own domain, through an ICG
       cell
     - Partly met
     - Each line branch enable is a flop on that branch's clock into an ICG
       cell, the scan branch enable is ``scan_mode``, and the three gated
       clocks are ORed only while at most one can be open. Every switch is
       clean on the RTL and on the routed netlist. On the routed netlist the
       steady Ethernet pulses fall short of the pulse floor above, because
       the ``clk_eth`` path to the mux output distorts the source's duty
       cycle by up to 2 ps.
     - ``rtl/fts_clock_mux.sv``, ``rtl/fts_clock_gate.sv``. ``make
       clock-mux-sim`` and ``make mode-switch-rtl``: no core clock pulse
       under the floor. ``make mode-switch`` on trial 16b's routed netlist
       with SDF at SS and FF: both switches clean and traffic back at
       10D + 14 cycles (290 of 290 rows), but steady Ethernet runs low for
       468.675 ps at SS and high for 470.490 ps at FF (run record *Trial 16:
       threshold-swap ECO and the new synthesis routed*, section *Own checks
       on trial 16b*, with the pulses of both corners beside it).
   * - 14
     - Asynchronous clocks and crossing paths in the constraints
     - Met
     - The line-mode constraints set the maximum delays above, false hold
       paths between ring and core and between the line domains, and bounds
       on both reset pins.
     - ``constraints/line.sdc`` (ring and core, line clock handshake,
       resets). The constraint, constrained-endpoint and exceptions checks
       passed on trial 14, and again in the sign-off run of trial 16b (see
       item 15).
   * - 15
     - Structural CDC check clean
     - Met
     - The crossings check of sign-off passed on trial 14's final netlist.
       It found 371 crossings in ``eth`` and ``otn``, each taken by an entry
       of ``signoff/stonecrop_fts.toml``, none without an entry, and no
       register on a clock that the constraints do not define. Shift mode is
       not searched, and the one entry of scheme other (a FIFO word on the
       last flop of a chain) is taken on its reason alone.
     - Sign-off run of trial 14, crossings check. The check passed again in
       the sign-off run of trial 16b, whose only open group is clocks (run
       record *Trial 16: threshold-swap ECO and the new synthesis routed*,
       section *Sign-off of trial 16b*).
