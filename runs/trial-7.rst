===================================================
Trial 7: first clock tree, on the trial 6 placement
===================================================

The clock tree step of the flow (``make cts``) on the trial 6 placement, and
two probes of the tree alone in OpenROAD with the same arguments
(``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets`` with
SLVT x4, x8 and x12 buffers and M5 clock wires), timed at SS with placement
parasitics. None of these runs was completed; each decided something.

Repair after the tree
---------------------

The first run repaired setup on the worst 30% of the failing endpoints. It
took WNS from -97.7 ps at iteration 170 to -90.3 ps at iteration 200, about
3.6 s an iteration with 1,128 endpoints failing, and was stopped. The second
run gave repair_timing ``-max_iterations 150``, which did not bound it: at
iteration 341 WNS stood at -93.8 ps on the R0 client match. The flag does not
count what the repair table counts, so the bound of the flow's own repair
hooks is still open.

Its hold repair then added 5,300 buffers with the worst
hold slack unchanged:

.. code-block:: text

   5380 |  137 | 5297 | 0 | +1.8% | -238.898 | -5184.231 | release_path.line.slot_low[406]$_DFFE_PP_/SI

The probe showed the cause. The flow's constraints timed ``scan_in``,
``scan_en`` and ``scan_mode`` from the clock's source, so after the tree
they arrived about 270 ps ahead of the registers they reach:

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by clk_core)
   Endpoint: release_path.line.slot_low[406]$_DFFE_PP_
                         231.5  231.5   clock network delay (propagated)
                           0.0  231.5 v input external delay
                                236.4   data arrival time
                         508.5  508.5   clock network delay (propagated)
                                -255.8   slack (VIOLATED)

The flow's constraints now count these ports from the mean clock arrival at
the registers, as the signed-off modes count the data ports. Counting the
reset pins the same way made their bounded paths fail by 355 ps, so those
stay at the clock's source. With the change the worst hold slack after the
tree, before repair, is -50.7 ps, at the register file data and address pins
that need about 50 ps of hold.

The tree
--------

.. code-block:: text

   Clock clk_core  rise -> rise
       min     max
    231.50  262.50 source latency
    429.20         network latency release_path.contexts.residence[359]$_DFFE_PP_/CLK
            602.35 network latency lane_gen[3].bank.payload_ram.macro/rclk
    660.69  864.86 latency
            204.16 skew

The insertion from ``clk_eth`` reaches 865 ps (892 ps on the falling edge)
against the budget of 350 ps, and the skew is 204 ps against 80 ps. The clock
path to a register shows where the time goes:

.. code-block:: text

    24.1   24.1 ^ clk_eth (in)
    29.3   53.4 ^ clkbuf_0_clk_eth/Y (BUFx8_ASAP7_75t_SL)
    22.2   75.6 ^ clkbuf_1_0__f_clk_eth/Y (BUFx8_ASAP7_75t_SL)
   108.0  183.6 ^ core_clock_mux.eth_branch.gate/GCLK (ICGx1_ASAP7_75t_R)   slew 217.5
    78.9  262.5 ^ _243980_/Y (OR3x1_ASAP7_75t_R)
    ...          nine SLVT buffer levels
          523.4 ^ release_path.r0_row[0][0]$_DFF_P_/CLK

The register tree below the mux takes about 260 ps, as planned. The mux
takes about 190 ps against its 60 ps, because an ICGx1 drives the wire to a
synthesized OR3x1. The RTL now instantiates ICGx4 gates and an OR3x4 there
(trial 8). The skew comes from the clock-gated branches, whose trees are
three levels shallower, and from the register file clock pins, which load
the leaf they are hung on. A second probe with ``-balance_levels`` gave the
same latencies to the picosecond. Neither skew cause is fixed yet.
