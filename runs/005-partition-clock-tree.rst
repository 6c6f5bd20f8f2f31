======================================================
005 Partition scan chains, clock tree and global route
======================================================

The partition was taken from placement through scan stitching, the clock tree and global routing at commit ``3395ed5`` (``NUM_BINS`` = 4), with the stages now in the Makefile (``make part-route``).

Scan chains
===========

Stitching after global placement gives four chains of 562 flops, with a lock-up latch at each change of clock tree and ahead of each scan output::

    chain   flops  latches   trees    length_um
    0         562        1       1         9140
    1         562        3       3        11041
    2         562        2       2        12303
    3         562        1       1         9493

The shift simulation (``checks/scan_shift``) of the placed netlist passes on all four chains, after the lock-up latch nets were renamed apart from their instances (Icarus refused the netlist at first).
Stitching first left the four chain heads unconstrained in ``func``, because a bound alone times no path from a port without an arrival (``ci-flow``: ``FAIL unconstrained: 4 endpoints``).
They now carry the ``clk_smp`` input budget.

Clock tree
==========

From ``5_cts_timing.txt`` and ``5_cts_hold.txt``::

    corner check     wns_ns     tns_ns  failing
    slow   setup     -0.020     -0.020        1
    slow   hold       0.000      0.000        0
    fast   setup      0.000      0.000        0
    fast   hold       0.000      0.000        0
    hold cells 877, 14227 um2 of 348434 um2 standard-cell area (4.08%)

======================================  =============  ==================
Figure                                  Measured       Limit
======================================  =============  ==================
``clk_smp`` register latency, slow      1.96 to 2.20   1.8 ns in the plan
``clk_smp`` skew, slow (rise)           0.49 ns        0.5 ns
``clk_rpt`` skew, slow (rise)           0.30 ns        0.5 ns
history clock pin against clk_rpt mean  0.064 ns       0.3 ns
hold cells                              4.08%          10%
======================================  =============  ==================

The insertion delay is about 0.4 ns over the plan's 1.8 ns share for a partition.
It comes from the root mux (0.31 ns), two root buffers, the gate (0.19 ns) and eight or nine H-tree levels of about 0.12 ns.
The 5.1 ns total still leaves 2.9 ns for the top's tree, and the split is to be settled with the top's clock tree.

Global route
============

Global routing ends with congestion (``GRT-0116``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          114792         46741           40.72%             0 /  2 / 42
    Metal3          144469         70375           48.71%             2 /  0 / 15
    Metal4          138574         13150            9.49%             0 /  3 / 52
    Metal5          178062         25112           14.10%             3 /  0 /  5
    Total           575897        155378           26.98%             5 /  5 / 114

The overflow lies in the north pin gap between the two north macros.
The north ports' minimum budgets (-1.1 ns) need about a nanosecond of delay cells at the fast corner on every north port, and those cells crowd around the 110 um gap.
The next step moves that hold padding to the top's relay strip, where rows are mostly empty, by re-deriving the partition's minimum budgets.
Detailed routing was not run on this database.
