=================
Integration notes
=================

Stonecrop-FTS is placed once for every 200G FlexE group of the line chip,
eight times in all. Each instance is one flat hard block, ``stonecrop_fts``,
built at ``CLIENTS`` = 20 in ASAP7 for 1,062.5 MHz at SS (0.63 V, 100 C), with
eight ``fakeregfile_128x64`` macros. It takes four 66b blocks a cycle on its
west edge from the PCS of the line side that feeds it and hands them out on
its east edge, tagged with their client, 10D + 14 cycles later.
It is configured over the register ring on its north edge and tested from its
south edge. Its ports and registers are specified in the interface reference,
and its crossings in the clock-domain crossings document.

The block is not signed off yet (see `Known limits`_), and figures that come
from placement are marked so.

Hand-off views
==============

``make views`` writes the views from the flow's final database, after
``make final``, into the views folder of the build. Every view is written by
OpenROAD on two threads. A view that fails or comes out empty is removed, so
the next run writes it again.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - Layout
     - ``stonecrop_fts.gds``
     - Copy of the flow's final GDS
   * - Abstract
     - ``stonecrop_fts.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, which blocks every layer
       that the block uses over the whole outline
   * - Logical netlist
     - ``stonecrop_fts.v``
     - ``write_verilog`` without the cells that carry no signal (fill, taps,
       decap), for simulation and timing
   * - Power-aware netlist
     - ``stonecrop_fts.supplies.v``
     - ``write_verilog -include_pwr_gnd`` with every cell and its supply pins,
       for layout versus schematic at the chip top
   * - Parasitics
     - ``stonecrop_fts_SS.spef``, ``_TT``, ``_FF``
     - One extraction of the detailed routes, written once for each corner
   * - Timing models
     - ``stonecrop_fts_<mode>_<corner>.lib`` for ``eth``, ``otn`` and
       ``shift`` at SS, TT and FF
     - ``write_timing_model``, one OpenROAD session for each mode and corner
   * - Constraints
     - ``constraints/eth.sdc``, ``otn.sdc``, ``shift.sdc``, ``line.sdc``
     - Copies of the block's own constraints

Parasitics
----------

Extraction needs the detailed routes, so the step stops if any signal net has
none. ASAP7 has one set of extraction rules. The three SPEF files therefore
hold the same parasitics, and the corners differ only in their cell libraries.

Timing models
-------------

Each model is written in an OpenROAD session of its own, because with several
corners loaded the fast model was given slow delays. The session reads the
kit's cells of its corner and the register file's typical view, which stands
for every corner. It then reads the parasitics of that corner. Where none are
given, wires are estimated from placement and the model is an estimate.

The mode's constraints are read with propagated clocks and without port
drivers, since ``write_timing_model`` would count a driving cell into every
arc. The generated core clock is removed, so the line clock of the mode
reaches the core registers through its open branch of the clock mux and every
arc is related to a clock pin and includes the block's own clock tree. The
branches that the mode closes are stopped by clock sense. The kit's
sequential libraries are read without the condition on ENA and SE under which
their clock gates pass GCLK, as sign-off reads them, since OpenSTA does not
meet it while ``shift`` holds SE at 1 and would leave every register behind a
gate untimed. The step fails if the model lacks a setup or hold arc on any
bit of a data input, or a clock-to-output arc on any bit of a data output, of
the following. Input bits that drive nothing in the block are listed in the
step's log instead: ``west_stamp[63:56]``, since the block stores
``west_stamp[55:0]``.

.. list-table::
   :header-rows: 1

   * - Model
     - Ports
     - Related clock
   * - ``eth``
     - ``west_*``, ``east_*``
     - ``clk_eth``
   * - ``eth``
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
   * - ``otn``
     - ``west_*``, ``east_*``
     - ``clk_otn``
   * - ``otn``
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
   * - ``shift``
     - ``scan_in``, ``scan_out``
     - ``clk_scan``

``write_timing_model`` sets the port delays, the port loads and the derates of
the constraints aside while it times the block. The models therefore carry no
derates and no port budgets, and the chip applies its own. The block is timed
with derates of 5% early and late, and of 10% on the register file's own
delays because the macro has only a typical view. The chip should apply the
same to the models and to any flat timing of the netlist. Each session also
writes the constraints that it timed with beside its model, with ``.sdc``
added to the model's name, as a record.

Constraints
-----------

The copied constraints are not standalone. ``eth.sdc`` and ``otn.sdc`` set the
line mode and source ``constraints/line.sdc``, which holds the clocks, derates,
port budgets and crossing bounds of both line modes and sources the SDC
helper of the sign-off command. ``shift.sdc`` sources that helper itself. The
files must be read with the views folder as working directory, on a machine
where the sign-off command is installed. They find the core clock mux by
query in the block's netlist and define ``clk_core`` at the output of its
root inverter, so they apply to the netlist and not to a model. Setting the
Tcl variable ``clock_tree_built`` to 1 before they are read gives propagated
clocks.

Read-back
---------

``make readback`` uses the views as the chip will, from the views folder, and
writes nothing into it. A small top is generated in the build, with the
block placed from its abstract at (40, 40) um in a 320 by 240 um die, and
``DFFHQNx1_ASAP7_75t_R`` registers a few microns off the pins that they drive
or capture. Each register that drives a block input does so through a
``BUFx4_ASAP7_75t_R``, and every clock pin of the block has a
``BUFx8_ASAP7_75t_R`` of its own, the weakest drivers that the port timing
above allows. The top is timed in OpenROAD with wires estimated from
placement, one session for each mode and corner, each reading the kit's cells
of its corner and the model of that mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Data input
     - Data output
     - Ring input
     - Ring output
   * - ``eth``
     - ``west_block[0]``
     - ``east_block[0]``
     - ``ring_in_data[0]``
     - ``ring_out_data[0]``
   * - ``otn``
     - ``west_block[1]``
     - ``east_block[1]``
     - ``ring_in_data[0]``
     - ``ring_out_data[0]``
   * - ``shift``
     - ``scan_in[0]``
     - ``scan_out[0]``
     -
     -

The Liberty arcs are read from the top's paths: the setup and hold time at
each input pin, and the clock-to-output delay at each output pin at the load
that the top hangs on it. They are compared with the block's own timing of the
same pins, read in OpenSTA from the netlist and parasitics views with the
mode's constraints, as the model was written, except that the core clock stays
generated at the mux output. For an input, the block's figure is the data
delay from the pin to the register plus the register's check, less the clock
latency to that register, and for an output it is the latest arrival after the
clock edge at the pin. Each is taken twice, once with sharp edges at the block's
pins and once with the edges that the top's drivers give (19 to 22 ps at the
data pins, about 40 ps at the core clock pins, at SS), both at the top's
load. Note that the edge at ``clk_eth`` does not reach the block's figures
for the core registers, which came out the same with 43 ps and with 111 ps
there, while the edge at ``clk_ring`` does reach the ring registers.

The read-back fails when a view is missing, when a report cannot be read, or
when an arc differs from the block's own figure by more than 5 ps with sharp
edges or by more than 10 ps with the top's edges. With sharp edges the
setup and hold arcs agree to 0.1 ps. The clock-to-output arcs come out up to
3.7 ps late, because the model scales them along the output cell's own load
table and not along the extracted net. The 5 ps lie above this and below the
25 ps that a driving cell adds to every arc when a model is written with one.
A model with another corner's delays is off by more than 100 ps. The top's
edges slow the block's first input stage, which a single-valued check cannot
show, by up to 7.4 ps at SS on trial 21 (8.3 ps on trial 14), so 10 ps are
allowed there.

The views of trial 21's routed block after its fix ECO pass in every mode
and corner (``make views readback``, 90 of 90 comparisons). The largest
differences are given below in ps, with the top's edges and, in
parentheses, with sharp edges. A positive figure means that the arc is
larger than the block's own.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Data input setup
     - Data input hold
     - Data output
     - Ring input setup
     - Ring input hold
     - Ring output
   * - ``eth`` SS
     - -7.0 (0.0)
     - 7.0 (0.0)
     - 3.3 (3.3)
     - -0.3 (0.0)
     - 0.3 (0.0)
     - -2.7 (3.7)
   * - ``eth`` TT
     - -4.3 (0.0)
     - 4.3 (0.0)
     - 2.2 (2.2)
     - -0.3 (0.0)
     - 0.3 (0.0)
     - -1.4 (2.5)
   * - ``eth`` FF
     - -2.9 (0.0)
     - 2.9 (0.0)
     - 1.6 (1.6)
     - 0.2 (0.0)
     - -0.2 (0.0)
     - -0.9 (1.9)
   * - ``otn`` SS
     - -7.4 (0.0)
     - 7.4 (0.0)
     - 4.1 (4.1)
     - -0.3 (0.0)
     - 0.3 (0.0)
     - -2.7 (3.7)
   * - ``otn`` TT
     - -4.6 (0.0)
     - 4.6 (0.0)
     - 2.7 (2.7)
     - -0.3 (0.0)
     - 0.3 (0.0)
     - -1.4 (2.5)
   * - ``otn`` FF
     - -3.0 (0.0)
     - 3.0 (0.0)
     - 2.0 (2.0)
     - 0.2 (0.0)
     - -0.2 (0.0)
     - -0.9 (1.9)
   * - ``shift`` SS
     - 1.7 (0.0)
     - -1.6 (0.0)
     - -4.9 (2.7)
     -
     -
     -
   * - ``shift`` TT
     - 0.8 (0.0)
     - -0.7 (0.0)
     - -2.7 (1.8)
     -
     -
     -
   * - ``shift`` FF
     - 0.4 (0.0)
     - -0.4 (0.0)
     - -1.5 (1.3)
     -
     -
     -

Each model was written in a session of its own and without port drivers, and
the read-back shows both. The FF models give ``east_block[0]`` 303.4 ps
against 485.6 ps at SS, each within 3.3 ps of the block's own figure at that
corner, and no input arc carries a driver's delay.

The read-back leaves the following to the chip:

* The models hold only the latest clock-to-output delay, which the top also
  uses for hold. The earliest arrival is up to 24.4 ps earlier at SS
  (``east_block[0]``, 457.8 against 482.2 ps) and 13.6 ps at FF, so hold at the
  chip's capturing registers must be checked with that much less, or on the
  netlist and parasitics views.
* With ``BUFx4`` edges at the west pins the setup arcs at SS are optimistic
  by the differences in the table above. A weaker driver makes this worse.
* The top has no clock tree, so its registers clock about 300 ps ahead of the
  block's and its hold at the west pins fails by up to 160 ps. The chip's tree
  must balance against the block's insertion, as given in `Clocks`_.

Outline and pins
================

The die is 238.750 by 159.895 um (38,174.9 um2), long side west to east.
Banks 0 and 1 stand against the north edge and banks 2 and 3 against the
south edge, two macros to a bank, all between x 40.5 and 104.1 um. Signals
route on M2 to M7 and clock wires on M5 to M7, and the abstract blocks M1 to
M7 over the whole outline.

Pins are placed in order within each group below. The west and east pins are
on M4, the north and south pins on M5, and the floorplan check in CI holds
every pin to its edge and layer. Positions are measured from the south-west
corner of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - West
     - M4
     - ``west_block`` and ``west_slot`` of lanes 0 and 1
     - 144
     - 92.7 to 158.9
   * - West
     - M4
     - ``west_valid``, ``west_round_start``, ``clk_eth``, ``rst_core_n``,
       ``clk_otn``, ``west_stamp``
     - 69
     - 67.2 to 92.7
   * - West
     - M4
     - ``west_block`` and ``west_slot`` of lanes 2 and 3
     - 144
     - 1.0 to 67.2
   * - East
     - M4
     - ``east_valid``, ``east_block`` and ``east_client`` of lanes 0 and 1
     - 146
     - 79.9 to 158.9
   * - East
     - M4
     - the same of lanes 2 and 3
     - 146
     - 1.0 to 79.9
   * - North
     - M5
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - 102
     - 179.1 to 236.8
   * - South
     - M5
     - ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - 107.4 to 236.8

Supply pins
-----------

The supply pins are the M7 straps of the block's grid. They run south to
north in VSS and VDD pairs, 0.544 um wide and 0.544 um apart, every 5 um
across the width, and are connected to the M6 mesh below. One pair is
centred on the middle of the core (x 119.367 um), so the east and west edges
lie equally far from the last strap. No signal of the block crosses them.

The chip's M8 straps must cross the block at y 25, 75 and 125 um and connect
to every M7 strap at each of these rows. Sign-off feeds the grid at exactly
these crossings, 141 on each rail, and the block's IR drop holds only for a
chip grid that feeds it there.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres, x (um)
     - Crossings, y (um)
   * - VSS
     - 3.823 + 5k, k = 0 to 46
     - 25, 75, 125
   * - VDD
     - 4.911 + 5k, k = 0 to 46
     - 25, 75, 125

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Clocks
   * - ``clk_eth``
     - 941 ps
     - Ethernet PLL
     - core clock mux, branch 0
   * - ``clk_otn``
     - 1,000 ps
     - OTN PLL
     - core clock mux, branch 1
   * - ``clk_ring``
     - 5 ns
     - ring
     - ring clock mux
   * - ``clk_scan``
     - 10 ns
     - test
     - scan branches of both muxes, shift only

The four clocks are asynchronous to one another. The core clock is the output
of one glitch-free mux of the two line clocks and the scan clock. The three
clock gates of the mux meet in a three-input NOR
(``core_clock_mux.branch_nor``) followed by an x8 inverter
(``core_clock_mux.root_inverter``), both SLVT, whose rising and falling
delays match within about 3 ps at SS and FF. ``clk_core`` is defined at the
inverter's output. The mux stands at the core's centre, where the roots of
the tree are placed, and the line clocks reach it on their port nets
through an x12 SLVT repeater for every 80 um of the path.

The core tree below was measured on the routed and extracted layout of
trial 21 after its fix ECO, at SS and without derates (``make
final-checks``, run record *Trial 21: the line reads the release path's
stay flag*). It misses both targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - From ``clk_eth``
     - From ``clk_otn``
   * - Core clock insertion from the pin
     - 350 ps
     - 423.4 ps
     - 401.9 ps
   * - Core clock skew
     - 80 ps
     - 109.5 ps
     - 107.9 ps

The ``clk_eth`` branch ahead of the mux arrives about 21 ps later than the
``clk_otn`` branch, because its two nets carry detours in this route. At
sign-off every clock pin is within the clock slew limit of 60 ps at TT (the
worst at 59.6 ps, on a context register), and the clock of every port
register is within 5% of the period of the mean arrival (the worst 29.3 ps
from it at SS, on a context register).

The chip's clock tree should allow for this latency inside the block. The west
and east budgets are counted from the mean arrival of the core clock at the
block's registers, not from the clock pin, so the chip's registers at the far
end of those paths should be balanced against that arrival.

Mode select
-----------

The core clock follows the ``MODE`` bit of ``CONTROL`` (interface reference,
section *Registers*). A core reset returns the block to Ethernet mode, and the
core clock then runs from ``clk_eth`` within about nineteen ``clk_eth`` cycles
of the reset being asserted. Both line clocks must be running while
``rst_core_n`` is low and during a switch, because the two mux branches hand
over through a handshake clocked by both. If ``clk_otn`` is stopped, the core
clock does not start.

A switch is made with ``ENABLE`` cleared and ``STATUS`` showing the block
drained, and a ``MODE`` change is refused otherwise. The core clock stops for
about eight cycles on a switch to OTN and about twenty on a switch back.
Traffic resumes at the programmed latency from the first
``west_round_start`` after ``ENABLE`` is set again. In either line mode the
west port must be driven, and the east port taken, on the clock of the
selected line side.

Port timing
===========

The block is constrained with the following budgets, with a minimum delay of
zero on every port. In the line modes the budgets are counted from the mean
arrival of the core clock, or of ``clk_ring`` for the ring ports. In shift
every port is timed against ``clk_scan`` at half its period.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``eth`` (ps)
     - ``otn`` (ps)
     - ``shift`` (ps)
   * - ``west_*`` and ``scan_in``, input delay
     - 424
     - 550
     - 5,000
   * - ``east_*`` and ``scan_out``, output delay
     - 376
     - 400
     - 5,000
   * - ``ring_in_*``, input delay
     - 2,500
     - 2,500
     - 5,000
   * - ``ring_out_*``, output delay
     - 2,500
     - 2,500
     - 5,000

The inputs are driven by ``BUFx8_ASAP7_75t_R`` on the clock pins and
``BUFx4_ASAP7_75t_R`` on the others, and every output is loaded with 10 fF.
The chip's drivers and loads should be no weaker and no heavier than these.

Resets
======

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at the pins.
Each passes one two-stage synchronizer in every domain that it reaches, and
every flop resets synchronously, so a reset takes effect only while the clocks
run. Either reset must be held low for at least 16 ``clk_ring`` cycles with
all clocks running. The constraints bound ``rst_core_n`` to one core period
and ``rst_ring_n`` to 2,500 ps from the pin, without clock latency and without
a hold check. What each reset does alone is given in the interface reference,
section *Resets*.

Configuration ring
==================

The shims are chained on the ring, ``ring_out_valid`` and ``ring_out_data`` of
one shim feeding ``ring_in_valid`` and ``ring_in_data`` of the next. A word is
49 bits and takes one ``clk_ring`` cycle through a shim. Each shim decrements
the hop count, and the shim that sees zero takes the word. The ring master
must expect BUSY answers and repeat the access, since a shim answers BUSY
while either domain is in reset or just leaving it, and to an access that
finds four outstanding unless the oldest reply can leave in its word. A
repeated access is answered in a bounded time even when the master leaves no
word empty. A reply waits for an empty word or for an access to its own shim,
so a master that fills every word with accesses to other shims holds back
this shim's replies.

The crossing between ring and core lies inside the block, through two
asynchronous FIFOs on Gray pointers (clock-domain crossings document, section
*Asynchronous FIFOs*). At the chip the ring ports therefore relate to
``clk_ring`` alone.

Test
====

``scan_mode`` and ``scan_en`` must be held low in functional operation, and
both line-mode constraints hold them at zero. ``scan_mode`` is static. Its
edges are not glitch-free at the clock muxes, so it must not change while the
block's state is to be kept.

The block has 16 chains, ``scan_in[k]`` to ``scan_out[k]``, containing every
flop except the select registers of the core clock mux. Shift is made with
``scan_mode`` and ``scan_en`` high and only ``clk_scan`` running, at 10 ns.
Both clock muxes then pass the scan clock. The line clocks may keep running,
because they clock only the select registers, and ``clk_ring`` is held low as
the shift constraints assume. The constraints time shift alone. Every
``scan_in`` and ``scan_out`` pin has a ``BUFx4`` of its own between it and
its chain.

The specification gives the chains equal length, core flops first and ring
flops last. Every scan flop is an SDFH cell, which has only an inverted
output, so a chain inverts at every stage. The polarity at ``scan_out[k]``
depends on the parity of the chain's length, and the test program must take
the length, order and polarity of every chain from the final netlist. On the
routed netlist of trial 21 after its fix ECO the chains hold 20,769 scan
flops, 1,298 or 1,299 to a chain, and shift passes through all 16 of them
(``make scan-sim``).

Power
=====

The grid is sized for a static IR drop of 3% per rail, with each of the eight
SRAMs taken at 3 mW, the figure that the specification's limits assume for
both power and IR drop. The 3% is the block's own share, counted from the
crossings above. The chip grid's drop up to the M7 straps adds to it and
must fit in the chip's share of the supply budget.

Static IR drop and power are measured by the sign-off run, with the supply
sources at the crossings. On the routed layout of trial 21 after its fix
ECO both rails pass, with a static IR drop of 2.61% on VDD and 2.38% on
VSS, and the block draws 130.0 mW (run record *Trial 21: the line reads the
release path's stay flag*). The register file has only a typical view, so
the macros' share of both figures is an estimate.

Known limits
============

* The block is not signed off. Its layout, trial 21 after the fix ECO,
  gives SIGNOFF OPEN, with only the size check open (run record *Trial 21:
  the line reads the release path's stay flag*). The comparison of the
  final netlist with the RTL passes; 362 of its 20,979 register next states
  (the context's ``la3_fetched_residue``) rest on random simulation rather
  than on a proof. The layout misses the core clock insertion and skew
  targets (see `Clocks`_) and the pulse floor of the mode-switch simulation
  (below), and a frame whose two blocks are further apart than the
  look-ahead reach can lose its correction (last item). The block
  synthesizes to 136,461 cells against the planned 50,000 instances.
* The SRAM has only a typical Liberty view, which every corner reads, so
  timing through it is an estimate at SS, TT and FF, in the models too.
* The kit has no layout for the register file, so the GDS carries none for
  the eight macros.
* The residence adds the fixed interval to the east pin at the nominal
  period of the mode, which is off by up to 3.0 ps at 100 ppm.
* The mode-switch simulation on the routed netlist of trial 21 after its
  fix ECO, with SDF, switches cleanly both ways and resumes traffic at
  10D + 14 cycles, but its shortest pulses in steady Ethernet are
  464.875 ps low at SS and 466.627 ps low at FF, under the floor of
  470.588 ps, half the ``clk_eth`` period (``make mode-switch``). The
  ``clk_eth`` path to the mux output falls 5.7 ps slower than it rises at
  SS and 4.0 ps at FF. The floor equals the source's own half period, so
  the chip's clock source must allow for a distortion of up to 6 ps at
  the mux output.
* Two blocks of one client arrive 10 cycles apart, plus the rows that a
  calendar swap moves the client later, plus the cycles that ``west_valid``
  is low between its rounds. The look-ahead reaches 16 cycles at D = 1 and
  26 at D >= 2. Beyond that, if the block that holds the high bytes of a
  correctionField has already left, the frame leaves unmodified with its
  original FCS, and its correction is lost. If the FCS spans two blocks and
  the first of them has already left unpatched, the terminate block leaves
  as an error block (sync header 2, block type 0x1E and all eight control
  codes 0x1E), so the receiving MAC discards the frame. No frame leaves with
  a wrong FCS that is not marked in this way. At D = 1 a swap that moves a
  client four rows later with the normal pause of three cycles already
  does this; at D >= 2 it takes a pause longer than 16 cycles, or a swap of
  nine rows with a pause of eight. ``LATE_PATCHES`` counts both cases
  (design review, case R14).
