==========================================
001 First synthesis and the number of bins
==========================================

The first synthesis of both levels ran with ``NUM_BINS`` = 8, as planned, at commit ``a96105d``.
The partition was then synthesized at 4 and 16 bins in a copy of the tree with only the package value changed, to choose the legal value nearest to 17,000 cells per partition.

Counts
======

Logic cells exclude ABC's buffers and tie cells (``build/<level>/1_synth_cells.txt``).

=====  ==============  =========  ==============  ================
B      Partition       Flops      Logic area      Top (own logic)
=====  ==============  =========  ==============  ================
4      17,443          2,248      256,229 um2
8      23,365          2,931      343,944 um2     33,897
16     48,679          4,957      685,442 um2
=====  ==============  =========  ==============  ================

From ``1_synth_cells.txt`` at B = 8::

    logic             23365
    flops             2931
    buffers           1243
    ties              18
    macros            4

A flat synthesis with Yosys's default area mapping, run while the RTL was written, gave 12,451, 18,107 and 41,903 cells at 4, 8 and 16 bins.
The flow maps for delay (``dch; map -B 0.9`` with upsizing), which duplicates logic on long paths, hence about 29% more cells.

Decision
========

``NUM_BINS`` was set to 4 (commit ``0f17471``), because the flow's own synthesis is the netlist that is placed and 17,443 cells lie 3% from the estimate, against 37% at 8 bins.
With the flat area mapping 8 bins would have been nearest.
That count is not the implementation's, so it did not decide.

At B = 4 each detection beat carries one bin and the north strip carries about 165 wires west of partition 0.
Both testbenches pass at 4 bins, the top's with its vectors regenerated (512 of 512 planned bursts reported).

The top is about twice its estimate of 15,000 cells.
Its matcher holds 2,960 flops and the report queue 1,503, against 1,900 and 1,536 planned, and the delay mapping adds the rest.
Function is not cut to reach the estimate.
