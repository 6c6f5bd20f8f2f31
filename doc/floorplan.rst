=========================
Floorplan and power grid
=========================

These notes derive the outlines, macro and pin placement and the power grids of both levels.
The scripts in ``flow/`` recompute every size from the synthesized netlist, so the figures below are those of the current RTL (``NUM_BINS`` = 4) and move with it.
Settings are in ``flow/settings/bpd_part.tcl`` and ``flow/settings/bpd_top.tcl``.

Partition
=========

Data flow
---------

Samples and settings enter on the north edge, detection beats leave there, and the readout port is on the south edge.
Inside, every sample is written to the window and to the history.
The three window macros are read side by side as one 192-bit row, which feeds the segment correlators, the transform and the CFAR, and the beats go back north.
The history is read only by the readout port.

The SRAMs have all their signal pins (about 345 on Metal2) on one long edge, and no vertical routing layer (Metal2, Metal4) can cross them.
The four macros therefore stand in the corners of the partition, two on the south edge with their pins up and two on the north edge with their pins down.
All four face one band of logic across the full width, so the window's write bus, its 192-bit read row and the history's write data never have to pass a macro.
The gap between the two macros of each edge holds that edge's pins.

Macros
------

Positions are in um from the die origin, for the current core of 1,679.04 x 578.34 um.

==========================  ===========  ====================  ===========  ===========
Macro                       Size (um)    Lower left            Orientation  Pins face
==========================  ===========  ====================  ===========  ===========
history (512x64)            784.48 x     4.80, 3.78            MX           up
                            191.34
window 0 (64x64)            784.48 x     899.04, 3.78          MX           up
                            64.36
window 1 (64x64)            784.48 x     4.80, 514.08          R0           down
                            64.36
window 2 (64x64)            784.48 x     899.04, 514.08        R0           down
                            64.36
==========================  ===========  ====================  ===========  ===========

* The windows are found by master name and taken in the order of their instance names.
* No macro is turned by 90 degrees, because their supply pins run upright on Metal4 and are crossed by Metal5 straps.
* Every macro keeps a halo of 10 um.
  The rows are cut a halo away from each macro, and a hard placement blockage over each macro and its halo keeps the global placer out as well.
  A 10 um halo gives 23 Metal3 tracks along the pin edge, enough to turn the Metal2 pins into the band.
* Macro corners lie on the site grid (0.48 um) and on a row boundary.

Why not 1,200 um wide
---------------------

A 784 um macro leaves only 416 um beside it in a 1,200 um partition, so two macros never fit side by side there.
Two windows then have to lie back to back across the middle, which splits the logic into two bands joined only by a 400 um corridor beside them.
That version was placed at B = 8 and routed globally after a first clock tree, with capacity reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and so was the wider outline:

==============================  ======================  ======================
Figure                          1,200 x 956 um, bands   1,679 x 677 um, one band
==============================  ======================  ======================
overflow Metal2 / Metal4        1,181 / 2,133           0 / 0
wire length                     2.24 m                  1.75 m
clk_smp slack after the tree    -2.49 ns                -0.38 ns
==============================  ======================  ======================

The bands version sends most of the window traffic through the corridor or over the macros, so the wider outline was taken.
The block stays well above 5:1 (see Top).

Core size
---------

The core width is set by the two macros of an edge and the pin gap between them.
The height follows from the synthesized cell area, with ABC's buffers removed.

=========================================  ===============
Item                                       Value
=========================================  ===============
cell area after synthesis                  254,300 um2
growth for scan, clock tree and repair     1.345
target utilization                         52%
free core needed                           658,000 um2
history with halo                          794.48 x 201.34 um, 160,000 um2
windows with halos                         794.48 x 74.36 um each, 177,000 um2 for three
core width                                 784.48 + 784.48 + 110 (gap) = 1,679.04 um
core height                                593.46 um
die (margins 4.80 and 3.78 um)             1,688.64 x 601.02 um, 1,014,900 um2
=========================================  ===============

Halos count on two sides only, since each macro lies in a corner of the core.

The pin gap is sized for the north edge, which has 145 pins at B = 4 (clocks, reset and scan control, 28 sample, 81 setting and 30 detection pins) and 162 at B = 8.
On Metal2 and Metal4, with two tracks (0.96 um) between pins of one layer, 162 pins take 78 um.
A halo on each side gives 98 um, rounded up to 110 um, so the gap serves both bin counts.
The 75 readout pins take 36 um of the same gap on the south edge.

Utilization
-----------

Utilization is the standard-cell area, fill excluded, over the core less the macros and their halos.
The target is 52% for the finished partition.
The first estimate allowed a fifth on top of synthesis for scan, the clock tree and repair.
The first placements measured more:

==========================================  ==============
Growth over the synthesized cell area       Factor
==========================================  ==============
scan flops (2,248 flops from 49 to 64 um2)  1.13
buffers and sizing at placement             1.05
clock tree, hold buffers, later repair      1.085 (budget)
total, first estimate                       1.28
total, finished partition of run 018        1.345
==========================================  ==============

The core of runs 008 to 018 was sized with 1.28, and the finished partition of run 018 came out at 54.6% (342,600 um2 of cells without fill).
Routing repair, antenna diodes and the finishing ECO add more than the first budget allowed.
The core is now sized with the measured 1.345, so the partition reads about 47% at placement and 52% when finished.
The project's check measures both, the finished figure on ``8_final.odb`` against 52% within one point.
The target check holds the placed design to 44% to 52%:

* above 52%, placement would already have used the room that the clock tree and hold buffers need
* below 44%, the core is more than a tenth larger than the logic needs

Pins
----

================  =========================================================  ==========================
Edge              Ports                                                      Span
================  =========================================================  ==========================
north             ``clk_smp``, ``clk_rpt``, ``scan_clk``, ``rst_n``,         between windows 1 and 2
                  ``scan_en``, ``scan_mode``, ``smp_*``, ``cfg_*``,
                  ``det_*``
south             ``rd_*``                                                   between the history and
                                                                             window 0
west              ``scan_in``                                                full edge
east              ``scan_out``                                               full edge
================  =========================================================  ==========================

Pins are on Metal2 and Metal4 along the north and south edges and on Metal3 along the others, at least two tracks apart.

Routing layers
--------------

Signals use Metal1 to Metal5.
Tracks on Metal1 to Metal5 follow the cells' grid, 0.48 um in x and 0.42 um in y from the die origin, in place of the stock platform's tracks.
TopMetal1 and TopMetal2 keep the technology's pitches.

Power grid
----------

====================  =========  ========  =========  ===============================================
Layer                 Width      Pitch     Offset     Role
====================  =========  ========  =========  ===============================================
Metal1                0.44 um    rows                 rails under the cells
Metal5                2.0 um     20 um     5 um       over each SRAM, across its Metal4 supply pins
TopMetal1             4.0 um     75.6 um   13.6 um    straps over the whole partition, supply pins
====================  =========  ========  =========  ===============================================

* The rails join the TopMetal1 straps by via stacks.
* The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4 over the lower 39 um of the pin edge, and some over the full height.
  A 64 um macro therefore gets at least two Metal5 straps of each net across its pin region, in either orientation.
  The Metal5 straps join TopMetal1 where they cross.
* The TopMetal1 straps are the partition's supply pins.
  TopMetal2 is left free for the chip grid.
* Every supply pin is connected by ``global_connect`` after each step that adds cells, and ``check_power_grid`` passes on both nets.

The TopMetal1 pitch is 20 rows, so every rail is fed at least every 75.6 um from both ends of a 37.8 um half span.
The partition's share of the IR drop limit is 1.5%.
No drop analysis has been run on this grid yet, so the pitch is a starting value for the sign-off run to confirm.

Top
===

Row and strip
-------------

The block is a rectangle with the long edges north and south.
From west to east it holds the top column, then the four partitions in a row near the south edge, each with its readout pins on that edge.
The partitions stand ten rows (37.80 um) above the core's south edge.
Their 10 um halo takes three of those rows, and the seven left under each partition hold the readout ports' buffers.
With the partitions on the edge there was no row for them (run 016), and with two rows the 75 buffers of a partition spread 190 um sideways from its 36 um pin group and overflowed global routing (run 020).
A strip along the north edge, above the partitions, carries samples east and detection beats west through one relay station above each partition.

East-west top wires can only run in the strip, because the partitions use Metal1 to Metal5, TopMetal1 runs north-south and TopMetal2 is power.
The strip is sized for 40% of the Metal3 and Metal5 tracks, plus rows for the relay registers:

* wires west of partition 0: 30 (samples) + 15 (settings bus) + 4 x (13 + 17 x B/4) (beats), which is 165 at B = 4 and 233 at B = 8
* two layers at 0.42 um pitch, 40% used: 0.525 um of strip per wire
* relay rows: 20 um

That gives 107 um at B = 4, rounded up to 29 rows (109.62 um), and 142 um at B = 8.
With half of the tracks (90.72 um) the strip's west end, where it meets the column, overflowed global routing by 81 (run 020): the wires that leave the column for the strip all cross there, 274 of them after placement.
The script reads ``NUM_BINS`` from the package.

The relay stations are held in the strip only by their connections.
An inclusive region for each station made the global placer diverge (GPL-0304), so there is none.

Column and outline
------------------

The top column holds the time plan (685.49 x 219.77 um) in its south-west corner, turned MX so that its pins face up into the column, beside the APB pins.
Its width comes from the top's own cell area at 55%, over the full core height.

=====================================  ========================
Item                                   Value
=====================================  ========================
top cell area after synthesis          574,000 um2
growth for scan, tree and repair       1.2
column utilization                     55%
time plan with halo                    695.49 x 229.77 um
core height                            37.80 + 601.02 + 109.62 = 748.44 um
column width                           1,924.80 um
channels between partitions            20 um (at most 30)
core                                   8,749.44 x 748.44 um
die (margins 15.36 and 15.12 um)       8,780.16 x 778.68 um, 11.3:1, 6,836,900 um2
=====================================  ========================

The top is larger than first estimated (6,966 flops against about 4,500), and the low partitions make the column wider: 2.1 mm instead of the 1 mm of the first estimate.
The block is therefore longer than the 5.4:1 first planned.
The strip has room to spare (0.62 mm2 of rows, mostly empty), which could take part of the column's logic if a shorter block is wanted.

The channels carry only wires.
With a 10 um halo on each side of a partition no row is left in a 20 um channel, so no cell can be placed there.
The west edge of partition 0 keeps a halo of 10 um from the column's cells.

Pins
----

================  ==================================================  ======================================
Edge              Ports                                               Span
================  ==================================================  ======================================
north             ``s_smp_*``                                         above the column
north             ``clk_smp``, ``clk_rpt``                            a 40 um span where the clock lines balance (x = 4,038 um)
south             ``rdK_*``                                           under partition K's own readout pins
south             ``m_rpt_*``                                         100 um beside the time plan's halo, under the report queue
west              ``apb_*``, ``pclk``, ``presetn``, ``clk_ncr``,      above the time plan, ``scan_clk`` in the
                  ``rst_ncr_n``, ``rst_n``, ``scan_*``                top 20 um
================  ==================================================  ======================================

Power grid
----------

* TopMetal2 carries chip power over the whole block: 5 um straps at 75.6 um pitch, which are the block's supply pins.
* The column and the strip have Metal1 rails and TopMetal1 straps as in the partition.
  TopMetal1 straps stop at the partitions, whose abstracts obstruct that layer.
* Each partition is joined only by vias from TopMetal2 down to its TopMetal1 pins (a macro grid with ``add_pdn_connect``).
* The time plan gets Metal5 straps across its Metal4 pins, as in the partition.

Scan
====

Flops are replaced by scan flops in the floorplan step, because the kit's ``scan_replace`` crashes once the grid exists.
Until the chains are stitched, each scan flop takes ``scan_en`` on its enable and its own output on its scan input, so no scan pin floats or goes untimed.
The target check reports the chains as not stitched, and fails that item, until stitching with lock-up latches is added.
