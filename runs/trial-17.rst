=========================================================
Trial 17: wide clock leaves split, register file buffers
=========================================================

Trial 16b signed off OPEN with only the clock slew items open: 349 clock
pins over 60 ps at TT, all on leaves below the context registers' clock
gates, where a ``BUFx12`` drives 13 to 19 registers over a half perimeter of
45 to 73 um. This trial changes the clock script at that cause and builds
the block again from trial 16b's placement, so that only the clock tree and
what follows it differ.

Cause
-----

A probe on trial 16b's routed and extracted layout at TT (OpenSTA, the
sign-off's extraction, ``eth``) found the 349 pins on 46 leaf nets, every
driver already a ``BUFx12_ASAP7_75t_SL`` with an input slew of 20 to 43 ps.
Moving those drivers and the gates above them to another flavour changes
nothing, since they are SLVT already: the slew is made by the leaf's wire.
The router keeps clock wires on M5 and above (about 19 ohm/um), and a leaf
of 16 registers spread over 60 um carries about 150 um of it. The tree
builder clusters sinks only on clock nets of more than 200 of them, so below
a clock gate its cluster settings (20 sinks within 25 um) never apply.

The same probe read the register file clock pins, which sign-off's count
left out: six of sixteen at 61.5 to 63.0 ps, each on a net of one pin whose
buffer stood at the bank's edge towards the core, 35 um from the pin.

Changes
-------

* ``flow/clock_tree.tcl``, after the builder: every leaf whose net spans
  more than 40 um (half perimeter with its buffer) is split into one buffer
  for each 30 um that its registers span. The registers are grouped by
  k-means from equal slices along the longer side; the first group keeps
  the buffer, moved to its centre, and each other group gets a copy at its
  centre, fed from the leaf's own input. A leaf under the limit only has its
  buffer moved to its registers' centre. The parent of a split leaf becomes
  a ``BUFx16f``, since its load grows. On trial 16b's global routes every
  leaf up to 40 um stayed within 36.7 ps at TT, and the first over 60 ps
  spanned 45.4 um.
* Each register file clock buffer stands in the bank's pin channel level
  with its pin, not at the bank's edge towards the core.

Run
---

Folder ``/var/cache/stonecrop-t17`` (a copy of the repository at 5143866
with the changed ``flow/clock_tree.tcl`` of d413c5e). Trial 16b's results
up to ``3_place.odb`` were copied with their dates, so synthesis, the
floorplan and placement are trial 16b's (142,351 cells, placed ``eth``
-47.4 ps). ``make final FLOW_THREADS=8 ROUTE_THREADS=12``.

Tree step (12 min 38 s): 291 leaves over the limit, 278 of them split with
297 copies and 13 only moved; 80 parents resized. The tree's repair added
2,262 hold buffers (trial 16b: 2,311) and left setup at +0.60 ps and hold at
its 10 ps margin. ``make tree-checks`` on its database (placement
parasitics, derated):

.. code-block:: text

   eth: core clock insertion 364.7 ps, skew 88.0 ps over 19052 clock pins
   otn: core clock insertion 365.8 ps, skew 86.7 ps over 19052 clock pins
   trial 16b:  eth 356.1 ps / 83.9 ps, otn 357.1 ps / 82.6 ps

Insertion rises by 8.6 ps and skew by 4.1 ps against trial 16b: the copies
stand at their registers, so the wire that the leaf had reached out with now
hangs on the net above. The register file buffers came out between 344.6 and
364.8 ps, within the registers' own range (300.6 to 356.5 ps for the free
registers).

Global routing (15 min 37 s): no overflow after 13 extra iterations. Its
hook found 212 hold endpoints and added 505 hold buffers (trial 16b: 183 and
188); setup then read -63.8 ps (trial 16b: -104.1 ps).

Clock slew on global routes at TT, ``eth``, with the probe of the clock
script's study (every clock pin, global-route parasitics):

.. code-block:: text

   trial 17:  19477 clock pins, 0 over 60 ps, worst 36.0 ps at release_path.contexts.residence[9]$_DFFE_PP_/CLK
              register file clock pins 19.1 to 21.1 ps
   trial 16b: 41 leaf nets over 60 ps, worst 81.2 ps; register file clock pins up to 74.5 ps

The shift session repaired shift hold from -50.0 ps (9 endpoints) to
+3.7 ps with 365 buffers (trial 16b: -51.4 ps to +10.0 ps, 361).

Setup session on global routes: the first run stopped at its last
incremental global route with a tool error, after 45 minutes of repair:

.. code-block:: text

   line modes before: setup -129.9 ps (345 endpoints), hold -69.5 ps (92 endpoints), slew 120, capacitance 0
   line modes after slew: setup -45.6 ps (312 endpoints), hold -69.5 ps (94 endpoints), slew 3, capacitance 0
   line modes after setup: setup 32.2 ps (0 endpoints), hold -69.5 ps (94 endpoints), slew 3, capacitance 0
   [ERROR GRT-0183] Net net27819: heap underflow during 3D maze routing.

``net27819`` is the input net of two hold buffers that the session's hold
repair had just added, with an ``OAI22x1`` and an ``INVx1``, at x 36 to
40 um and y 42 to 57 um, in the channel west of the banks. It is a known
fault of this router's 3D maze stage (OpenROAD issues 10156 and 10273; the
recovery that replaces the abort, pull request 11404, is later than the
installed build). Catching the error and routing afresh in the same session
stopped at once with ``GRT-0172 Invalid index for position (70, 99)``: the
failed router's state is not usable again. The session therefore writes the
repaired block and hands it to ``flow/setup_grt_reroute.tcl`` in a session
of its own (the second run of the stage, same figures up to the error).

A fresh global route of the repaired block alone (the first version of that
script) read:

.. code-block:: text

   line modes after (routed afresh): setup -29.6 ps (4 endpoints), hold -25.4 ps (136 endpoints), slew 68

The fresh route moved wires that the repair had been judged on, as in
trial 14, and handing that to detailed routing would have left hold to the
threshold-swap ECO, which can only slow cells by one flavour. The detailed
route that ``make final`` started on it was stopped after ten minutes. The
script now repairs slew, setup and hold again on the fresh route and ends
with an incremental route, and starts another round from its own repaired
block if the router stops again, up to three rounds.

That script ran on the first run's repaired block (17 minutes, 8 threads,
one round; the make stage's own bookkeeping, the copy to ``5_1_grt.odb``,
was then done as its recipe does):

.. code-block:: text

   round 1, routed afresh: setup -29.6 ps (4 endpoints), hold -25.4 ps (136 endpoints), slew 68, capacitance 0
   round 1, line modes after: setup 24.4 ps (0 endpoints), hold 10.0 ps (0 endpoints), slew 3, capacitance 0
   round 1: cells added: 566

The block goes to detailed routing at +24.4 ps with hold at its 10 ps
margin, against trial 16b's +20.1 ps and +2.4 ps. The session and its round
added 2,324 cells (trial 16b: 1,345).

Clock slew on the routes that detailed routing follows (the same probe on
``5_1_setup.odb``, TT, ``eth``):

.. code-block:: text

   probe eth TT grt: 19477 clock pins, 0 over 60 ps on 0 nets, worst 35.0 ps at lane_gen[0].bank.metadata_ram.write_data[10]$_SDFF_PN0_/CLK

A detailed route was then started from that database to see its first
iteration, and stopped at the start of the second:

.. code-block:: text

   trial 17:  0th iteration 73,309 violations, 40 min 48 s, peak 42.4 GB (12 threads)
   trial 16b: 0th iteration 70,581 violations, 35 min 34 s, peak 40.8 GB

No swap was in use at the two samples taken during the iteration (47 GB
machine). The split leaves do not change the router's load much.

Not done in this trial yet: detailed routing, the threshold-swap ECO, the
GDS, the sign-off run and the own checks. A detailed route of about 2 h
48 min, the ECO and the sign-off run do not fit in what was left of the
working session after the setup session's tool fault, so the block stops
at ``5_1_setup.odb`` (global routes, repaired), from which ``make final``
continues. The clock slew items therefore stay open on trial 16b's
figures, and the insertion and skew rise at the tree step is a cost to be
weighed against them on the routed, extracted layout.
