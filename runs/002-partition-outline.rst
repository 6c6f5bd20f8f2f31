================================
002 Partition outline: two bands
================================

The plan's partition was about 1,200 x 920 um.
A 784 um SRAM leaves only 416 um beside it at that width, so no two macros fit side by side, and two of the window macros had to lie back to back across the middle.
That split the logic into two bands, joined by a corridor of about 400 um beside the macros.
That outline was placed at ``NUM_BINS`` = 8, given a first clock tree and routed globally, and so was an outline of 1,679 um that puts one macro in each corner, all four facing one band of logic.

Global routing used capacity reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

==============================  ======================  ======================
Figure                          1,200 x 956 um, bands   1,679 x 677 um, one band
==============================  ======================  ======================
overflow Metal2 / Metal4        1,181 / 2,133           0 / 0
wire length                     2.24 m                  1.75 m
clk_smp slack after the tree    -2.49 ns                -0.38 ns
==============================  ======================  ======================

Cause
=====

Metal2 and Metal4 cannot cross an SRAM, and every window access (a 36-bit masked write, a 192-bit read row) had to pass through the corridor or around a macro.
The overflow sat at the corridor's mouths, and the detours cost the 2 ns of slack.

Fix
===

The one-band outline was taken.
At ``NUM_BINS`` = 4 the partition is 1,688.64 x 585.90 um, so the block grows to 8,920 x 684 um (13:1), which still meets the outline target of at least 5:1.
The floorplan notes derive the sizes.

Not checked: the two-band outline was not taken to detailed routing, and the comparison was made at 8 bins, before the bin count was set to 4.
