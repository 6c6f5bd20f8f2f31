====================================================
006 Top with stitched chains, and a first clock tree
====================================================

With scan stitching in the placement stage, the top was placed again (commit ``b7bc597``) and its clock tree built once with the partition's views from placement.
The run was stopped during timing repair after the tree, because the tree itself was unusable.

Placement
=========

From ``4_place_timing.txt``::

    clock         wns_ns     tns_ns  failing
    clk_smp       -0.001     -0.001        1
    clk_rpt        1.771      0.000        0
    clk_ncr       -2.768     -2.768        1
    pclk          -1.450     -1.450        1

``clk_smp`` stays within the placement target.
The ``pclk`` and ``clk_ncr`` misses are scan paths, not functional ones::

    Startpoint: scan_lockup_1_1 (negative level-sensitive latch clocked by clk_rpt)
    Endpoint: u_apb/hs_wdata[8]_reg (rising edge-triggered flip-flop clocked by pclk)
       0.03 1120.39 ^ u_apb/hs_wdata[8]_reg/SCD (sg13g2_sdfrbpq_1)
             -1.45   slack (VIOLATED)

At the top, a chain changes from the ``clk_rpt`` or ``clk_smp`` tree to the ``pclk`` or ``clk_ncr`` tree through a lock-up latch, and in ``func`` the timer sees that as a crossing between asynchronous clocks with no bound.
``scan_en`` is 0 in ``func``, so no flop takes that input, but the constraints must still bound it like the other crossings.
The exception has to name only objects that exist before stitching as well, since the early run reads the same file on the synthesized netlist.
This is open.

Clock tree
==========

From ``5_cts_clocks.rpt`` at the slow corner::

    Clock clk_smp    2.67  network latency u_part0/clk_smp
                    33.08  network latency g_part[3].u_relay/cfg_uw[40]_reg/CLK
    Clock clk_rpt    6.01  network latency u_part3/clk_rpt
                     8.23  network latency scan_lockup_1_1/GATE_N
    Clock pclk       0.85 to 1.11
    Clock clk_ncr    0.94 to 1.19

``5_cts_timing_before.txt`` read -33.7 ns of setup and -28.9 ns of hold at the slow corner.
A 33 ns latency to the relay station registers in the strip means that part of the ``clk_smp`` tree was left with an unbuffered or badly driven net across the 9 mm block, and the ``clk_rpt`` tree to the partition pins (6 ns) is far over the plan's 3.3 ns share.
Neither the trunk across the strip nor the balancing of the partition pins against the view latency has been designed yet.
The cause was not traced further in this run, and nothing after the tree was run.
