=============================
003 Placement of both levels
=============================

Both levels were taken through detailed placement at ``NUM_BINS`` = 4 (commit ``d194bf1``), with scan flops in place, 5% OCV, the specification's uncertainty and ideal clocks, at the slow corner.
The partition's views (abstract LEF and one Liberty per corner, each written in its own session) stand for it at the top.

Results
=======

==================================  ======================  ======================
Figure                              ``bpd_part``            ``bpd_top``
==================================  ======================  ======================
logic cells after synthesis         17,453 (2,248 flops)    33,624 (6,966 flops)
placed cells                        19,222                  41,837
placed cell area                    302,475 um2             753,043 um2
utilization                         48.2%                   column 52%
die                                 1,688.64 x 585.90 um    8,920.32 x 684.18 um
clk_smp WNS / TNS                   +0.875 / 0 ns           -0.039 / -0.152 ns
clk_rpt WNS                         +5.02 ns                +3.60 ns
pclk / clk_ncr WNS                                          +3.87 / +29.56 ns
==================================  ======================  ======================

From ``build/bpd_top/4_place_timing.txt``::

    clock         wns_ns     tns_ns  failing
    clk_smp       -0.039     -0.152        7
    clk_rpt        3.603      0.000        0

The partition's core is sized for 52% when finished, with a growth of 1.28 over synthesis, so it reads 48.2% at placement.
The block holds 4 x 19,222 + 41,837 = 118,725 placed cells and 17 SRAMs.

Paths
=====

* Partition: the worst path is the segment correlator's adder tree (``u_segcorr/unique_word[2]_reg`` to ``block_real[10]_reg``), with 0.875 ns to spare.
* Top: before sizing clk_smp read -1.154 ns.
  The matcher selects a carrier's state with a 32-way multiplexer, compares and writes back in one cycle (``u_matcher/ev_carrier[1]_reg`` to ``close_at[309]_reg``, 31 stages, 8.08 ns).
  The placement stage now runs ``repair_timing``, which sizes the weak drivers and gives -0.039 ns.
  That leaves nothing for the clock tree and routing, so the matcher is being pipelined one stage deeper in the RTL.
* Top reset: the recovery path from the ``clk_smp`` reset synchronizer runs through a chain of ``sg13g2_buf_1`` to 7,000 flops (7.58 ns).
  The reset tree needs proper buffering in a later stage.

Hold at the fast corner was not repaired at this stage.
Before repair the partition reads -1.02 ns and the top -0.38 ns at the fast corner.
The layout pictures are ``pictures/bpd_part_place.png`` and ``pictures/bpd_top_place.png``.
