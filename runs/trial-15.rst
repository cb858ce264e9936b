=====================================================
Trial 15: line modes repaired last on the global routes
=====================================================

Trial 14 signed off at -885 ps in ``eth`` because the shift session routed
the block globally again after the line modes had been repaired, and
detoured their worst nets. This trial moves the setup session behind the
shift session, so that the line modes are repaired on the routes that
detailed routing follows, and tried a new clock tree script on the way.

Changes
-------

* ``make route`` runs the shift session first, on the global-route step's
  own database (kept as ``5_1_grt_flow.odb``), and the setup session last.
  The setup session buffers slew and capacitance at the shift session's
  margins (four fifths of the limits) ahead of its setup and hold repair.
* Tried and taken out again: a clock tree script with SLVT ``ICGx3`` gates,
  ``BUFx16f`` below them and on the branches, the register tree's last
  branch level removed, stray registers moved onto leaves, and every leaf
  whose registers spanned more than 45 um (half perimeter) split into
  copies of its buffer, one for every 35 um (trial 15a below).
* Synthesis now maps register arrays word by word (see the RTL comparison
  below). This trial's netlist is trial 14's and predates that change.

Trial 15a: the clock script, stopped at global routing
------------------------------------------------------

Trial 15a ran the tree step from trial 14's placement with the new clock
script, on 12 threads. The script split 127 leaves (154 buffers), removed
64 branch buffers and resized 790 buffers and 84 clock gates. The tree step
took 17.5 minutes and ended with 2,326 hold buffers and setup at +0.86 ps.
On placement estimates (``flow/check_final.tcl``, no derates):

.. code-block:: text

   eth: core clock insertion 354.2 ps, skew 104.1 ps over 19053 clock pins
   otn: core clock insertion 355.3 ps, skew 102.8 ps over 19053 clock pins

Trial 14 read 383.7 and 104.3 ps on the same placement. The latest sinks are
still context residence registers in the south-west corner, about 180 um of
Manhattan distance from the mux at the core's centre. The earliest are the
register file clock pins (266 ps) and one leaf next to the mux (278 ps).

Global routing then needed 30 extra iterations and 15 more of a second pass
(23 min 43 s, against 9 min for trial 14), and disabled the non-default
rule of a gated subtree's root net (GRT-0273). On its routes, hold read
-216.9 ps on 2,933 endpoints (TNS -259.0 ns), into the context residence
registers and the register file write data, against -85.2 ps on 495
endpoints in trial 14. The step's hold repair had placed 1,799 buffers
without moving the worst endpoint when the run was stopped.

The same tree step's database, routed globally without extra iterations
(``global_route -allow_congestion -congestion_iterations 0``) and timed on
those routes at SS in ``eth``, reads the clock well and hold met:

.. list-table::
   :header-rows: 1

   * - Global routes, no extra iterations
     - Trial 14's tree step
     - Trial 15a's tree step
   * - Bulk of the register clock arrivals (ps)
     - 340 to 370
     - 300 to 330
   * - Latest register clock arrival (ps)
     - 403.3
     - 371.8
   * - Worst hold, flow constraints (ps)
     - -1.5
     - +4.0

So the new tree is faster on short routes, and the misses came from the
congestion iterations, which detoured clock nets. The script is kept out of
the flow until the clock nets are held on their short routes through the
congestion iterations.

Trial 15b: the new session order on trial 14's routes
-----------------------------------------------------

Trial 15b reuses trial 14's databases through its shift session (tree step,
first global routes, trial 14's setup session, and the shift session with
its full second global route), and runs the new setup session on them, then
detailed routing and the finish. In the repository's order the global-route
step's own routes go to the shift session directly; trial 14's earlier setup
session added 56 cells to them.

.. code-block:: text

   line modes before: setup -773.0 ps (629 endpoints), hold -70.6 ps (149 endpoints), slew 210, capacitance 4
   line modes after slew: setup -187.8 ps (39 endpoints), hold -70.6 ps (150 endpoints), slew 1, capacitance 0
   line modes after setup: setup 0.4 ps (0 endpoints), hold -70.6 ps (150 endpoints), slew 10, capacitance 0
   line modes after: setup -1.8 ps (1 endpoints), hold 7.7 ps (0 endpoints), slew 1, capacitance 0
   cells added: 1088

The second global route had left the line modes at -773 ps, as sign-off
later found. Buffering the 146 nets over the slew margin (288 buffers) took
most of it back, to -187.8 ps; setup repair took the rest, and hold repair
added 796 buffers. The incremental global route after the repair ended with
congestion (GRT-0115); its overflow is not printed.

The RTL comparison
------------------

Trial 14's sign-off failed the comparison of the final netlist with the RTL
on 7,771 registers. The cause is in synthesis, not in the function. Inside
``synth -run :fine``, Yosys widened the release path's ``pick`` array (four
words of four bits, written whole by one process) into one word:

.. code-block:: text

   Widening base width of memory release_path.pick in module stonecrop_fts by factor 4.

``memory_map`` then named its registers ``pick[0][0..15]``, while the check
reads the RTL without widening and expects ``pick[0..3][0..3]``. The twelve
select registers without a partner feed the row crossbar, so every register
behind them, among them the 190 that "differed", was left unproved.
Trial 14's netlist with only those twelve instance names restored passes the
check (19,190 registers proved, 364 on random runs with no difference, 1,168
of 1,168 register file inputs). ``flow/synth.tcl`` now maps register arrays
word by word before synthesis, and a new synthesis passes the check on its
own (19,192 proved, 361 on random runs, no difference) at 142,359 cells and
21,001.8 um2, against 142,100 and 20,997.6. Placed on 3 threads, it reads
eth -47.4 ps (TNS -471.3 ps) and otn met, against -25.1 ps for trial 14's
placement. Trial 15's layout still carries trial 14's synthesis.

Mode switch on the routed netlist
---------------------------------

The mode-switch run of trial 14's routed netlist in Icarus, with SDF at SS,
was started again with line-buffered output. After 2 h 7 min of CPU it had
printed only its seed line, so it had not finished the first of its three
phases, and it was stopped to leave memory for detailed routing. The
simulation of the whole netlist in this form is too slow to be read in a
session; the mux's pulse widths on the routed netlist stay unjudged.

Detailed routing and finish (trial 15b)
---------------------------------------

``make final`` on 12 threads routed the block in 3 h 8 min with a peak of
43.9 GB resident (ORFS's log), and converged in eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75724.
   [INFO DRT-0199]   Number of violations = 20866.
   [INFO DRT-0199]   Number of violations = 18753.
   [INFO DRT-0199]   Number of violations = 976.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1380114 um.

The first iterations took 42 and 58 minutes, against 26 and 35 in trial 14,
with other jobs on the machine during the first. The finish took 14 minutes.
doc/layout.png is this routed block.

The own checks on the routed database (``flow/check_final.tcl``, no
derates; ``flow/check_floorplan.tcl``):

.. code-block:: text

   slvt: 24826 of 143103 cells, 17.3%
   eth: core clock insertion 453.2 ps, skew 176.7 ps over 19053 clock pins
   otn: core clock insertion 455.0 ps, skew 175.3 ps over 19053 clock pins
   floorplan check: clean

The tree is trial 14's, so the clock misses as it did (462.5 and 186.6 ps).

Sign-off's slack and electrical groups were run alone on this layout
(``signoff run signoff/stonecrop_fts.toml --only slack,electrical -j 10``,
19 minutes); the whole recorded run was not made, so runs/signoff.csv still
holds trial 14's figures:

.. code-block:: text

   fail setup/eth/SS: -0.065779 ns (at least 0), release_path.contexts.la1_client[23]$_DFF_P_/QN
        to release_path.contexts.la2_client_residence[202]$_DFF_P_/D; 297 of 39428 endpoints miss, by 3.66 ns in all
   fail setup/otn/SS: -0.006779 ns (at least 0), ... 2 of 39428 endpoints miss, by 0.00814 ns in all
   fail hold/eth/FF: -0.004113 ns (at least 0), release_path.contexts.residence[1009]$_DFFE_PP_/QN
        to release_path.contexts.residence[1056]$_DFFE_PP_/SI; 1 of 39406 endpoints miss
   fail slew/eth/SS: 51 pins over; worst _187805_/A3 0.3453 ns (at most 0.32)
   fail slew/eth/FF: 66 pins over; worst _182853_/B 0.3587 ns (at most 0.32)
   slack: 49 of 54 items passed; electrical: 10 of 20 items passed

Setup at TT and FF and hold at SS and TT pass in every mode, and no pin is
over the capacitance limit. The worst setup family is the one that read
-239 ps on trial 14's first global routes (the context read's client match
into the held residence); on global routes the setup session had left it at
-1.8 ps, so detailed routing cost it about 64 ps. The slew misses are
within 12% of the limit, on nets that the repair judged within four fifths
of it on global routes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Trial 14
     - Trial 15b
   * - Setup eth / otn at SS (ps)
     - -885.4 / -826.4
     - -65.8 / -6.8
   * - Endpoints missing setup, eth SS
     - 950
     - 297
   * - Setup at TT / FF, eth (ps)
     - -460.9 / -272.6
     - met / met
   * - Worst hold (ps)
     - -49.9 (FF, 64 endpoints)
     - -4.1 (FF, 1 endpoint)
   * - Pins over the slew limit, SS / FF
     - 359 / not read
     - 51 / 66
   * - Pins over the capacitance limit
     - 5
     - 0
   * - Insertion / skew, eth, own check (ps)
     - 462.5 / 186.6
     - 453.2 / 176.7

Not run on this layout: the rest of sign-off (LVS, DRC, routing rules,
clocks, IR, power, the function checks and the RTL comparison), the scan
shift simulation and the mode-switch simulation.
