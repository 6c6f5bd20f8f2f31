=========================================
012 Top clock tree by regions
=========================================

The top was placed again with the partition's views from its finished database (run 010), which carry the partition's own tree (clock tree paths of 1.74 to 1.97 ns at the slow corner), and the clock tree step was tried three ways in ``build/`` (6 threads).
None of them is yet good enough to route, and the top was not routed in this run.

First tree
==========

With the stock H-tree over all 7,063 ``clk_smp`` registers, the registers saw 5.12 to 8.93 ns of latency (``5_cts_clocks.rpt``).
The placer had pulled the root mux ``u_smp_mux/u_mux`` to the column's registers, 4 mm west of the clock pin, and the tree's root then stood at the middle of the sinks.
The floorplan now places both root muxes in the strip under their pins (commit ``f4bc9e0``).

The second tree still gave 6.17 to 10.52 ns.
A trace of the latest register (``g_part[3].u_relay/carrier_en[1]_reg``, 7.89 ns with 600 um between trunk buffers) showed the cause::

    clkbuf_leaf_774_smp_root_regs   sg13g2_buf_16   8144.4  648.8  arr=7.879
    wire24904 ... wire24907                         6787 to 3004   arr=6.870 to 5.099
    clkbuf_7_88__f_smp_root_regs    sg13g2_buf_16   1873.6  523.1  arr=4.591
    clkbuf_3_5_1_smp_root_regs      sg13g2_buf_16   1242.8  511.2  arr=4.056
    clkbuf_0_smp_root_regs          sg13g2_buf_16   4144.4  595.9  arr=2.686
    u_smp_mux/u_mux                 sg13g2_mux2_2   5581.0  672.8  arr=1.565

The builder's H-tree spans a sink region of 439 by 35 of its units, and it hung a cluster at the east end of the strip from a branch in the column, so the clock ran 3 mm west and 7 mm back east.

Trees by region
===============

The mux net now feeds one tap buffer per region (the column and the strip above each partition), the builder makes one tree below each tap and buffers the mux net as a trunk to the five taps, and the taps are balanced by delay buffers at their inputs.

From ``5_cts.log``::

    clock region 0: 5873 sinks
    clock region 1: 535 sinks ... clock region 4: 149 sinks
    clock balance: clock_tap_1/A, 9 delay buffers, 1.429 ns short before, 0.247 ns after
    clock balance: u_part2/clk_smp, 15 delay buffers, 2.686 ns short before, 0.717 ns after

=================================  ==================  ==================  ==================
Figure (slow corner)               Single tree         Mux under the pin   Trees by region
=================================  ==================  ==================  ==================
``clk_smp`` register latency (ns)  5.12 to 8.93        6.17 to 10.52       5.34 to 5.61
partition ``clk_smp`` pins (ns)    -                   -                   3.55 to 3.67
partition ``clk_rpt`` pins (ns)    -                   -                   3.50 to 3.65
``clk_rpt`` register latency (ns)  -                   -                   5.32 to 5.39
=================================  ==================  ==================  ==================

The top's registers now lie within 0.27 ns of each other, and each partition pin is 1.85 ns (its view's mean tree latency) ahead of their mean, so the partitions' registers fall at the same mean.
The insertion delay is then about 5.4 ns at the registers and up to 5.6 ns, over the specification's 5.1 ns: the column's tree (5,873 registers in 2.1 by 0.68 mm) and the 3.4 mm trunk to it set it, and every other region and partition pin is padded up to it (about 1.1 to 1.5 ns at each strip tap and 2.4 ns at each partition pin).

Shift mode
==========

The ``pclk`` and ``clk_ncr`` trees are short (``A_CLK`` of the time plan at 0.89 ns), and in ``shift`` all four trees carry ``scan_clk``.
The shift hold repair then saw the functional paths between ``pclk`` and ``clk_smp`` registers with about 4.5 ns of skew and padded them with chains of up to 40 delay cells, although in ``shift`` those flops take their scan input.
After the tree, ``func`` setup reads -2.46 ns at the slow corner on 31 endpoints, nearly all on those padded paths (``u_apb/uw[31]_reg/D``, -18.4 ns against its 8.68 ns bound; ``u_apb/carrier_en[5]_reg/D``, -4.8 ns).

Global route
============

Global routing was tried on this tree anyway and stopped with congestion (``GRT-0116``)::

    Metal2          331324        122183           36.88%             0 /  1 / 251
    Metal3          429806        244944           56.99%             5 /  0 / 1471
    Metal5          546223        117607           21.53%             4 /  0 / 52
    Total          1746659        511969           29.31%            10 /  2 / 1780

The strip check (``checks/targets_top.py``) reads 70 of the 1,780 overflows in the north strip, over 44 gcells near x = 2,890 to 2,970 um above partition 0, where the beat streams of all four partitions arrive at the column.
The rest lies in the column, which also holds the delay chains that the shift hold repair added.

Next steps
==========

* Bring the ``pclk`` and ``clk_ncr`` trees to the ``clk_smp`` mean behind their muxes, as ``clk_rpt`` already is, so that ``scan_clk`` arrives alike at every register, and pad the partitions' ``scan_clk`` pins like their functional pins.
* Shorten the column's tree: a tap per half of the column and a trunk on the upper layers, to bring insertion under 5.1 ns.
* Route the top again once the chains are gone, look at the column's congestion map, and widen the strip's entry to the column if its 70 overflows remain; then finish and run the top's sign-off and flat timing.
