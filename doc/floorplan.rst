=========================
Floorplan and power grid
=========================

These notes derive the outlines, macro and pin placement and the power grids of both levels.
The scripts in ``flow/`` recompute every size from the synthesized netlist, so the figures below are those of the current RTL (``NUM_BINS`` = 8) and move with it.
Settings are in ``flow/settings/bpd_part.tcl`` and ``flow/settings/bpd_top.tcl``.

Partition
=========

Data flow
---------

Samples and settings enter on the north edge, detection beats leave there, and the readout port is on the south edge.
Inside, every sample is written to the window and to the history.
The three window macros are read side by side as one 192-bit row, which feeds the segment correlators, the transform and the CFAR, and the beats go back north.
The history is read only by the readout port.

The SRAMs have all their signal pins (about 345 on Metal2) on one long edge, so we place each macro with that edge facing open logic rows.
A 784 um macro leaves only 416 um beside it in a 1,200 um partition, so no two macros fit side by side, and at most two macros can face one band of logic.
We therefore build two bands:

* band A, between the history (south edge, pins up) and window 0 (pins down)
* band B, between window 1 (pins up) and window 2 (north edge, pins down)

Windows 0 and 1 lie back to back in the middle, with their pinless edges 20 um apart.
The macros alternate between the west and east core edges, so two corridors of about 400 um join the bands: west of window 0 and east of window 1.
The north pins lie west of window 2, over the corridor that leads down into band B, and the readout pins lie east of the history.

Macros
------

Positions are in um from the die origin, for the current core of 1,200 x 963.90 um.

==========================  ===========  ====================  ===========  =================
Macro                       Size (um)    Lower left            Orientation  Pins face
==========================  ===========  ====================  ===========  =================
history (512x64)            784.48 x     4.80, 3.78            MX           band A (up)
                            191.34
window 0 (64x64)            784.48 x     420.00, 472.50        R0           band A (down)
                            64.36
window 1 (64x64)            784.48 x     4.80, 555.66          MX           band B (up)
                            64.36
window 2 (64x64)            784.48 x     420.00, 899.64        R0           band B (down)
                            64.36
==========================  ===========  ====================  ===========  =================

* The windows are found by master name and taken in the order of their instance names.
* No macro is turned by 90 degrees, because their supply pins run upright on Metal4 and are crossed by Metal5 straps.
* Every macro keeps a halo of 10 um.
  The rows are cut a halo away from each macro, and a hard placement blockage over each macro and its halo keeps the global placer out as well.
  A 10 um halo gives 23 Metal3 tracks along the pin edge, enough to turn the Metal2 pins into the band.
* Macro corners lie on the site grid (0.48 um) and on a row boundary.

Core size
---------

The core width is held at 1,200 um, so that four partitions and the top column fill a row of at least 5:1.
The height follows from the synthesized cell area, with ABC's buffers removed.

=========================================  ===============
Item                                       Value
=========================================  ===============
cell area after synthesis                  348,000 um2
growth for scan, clock tree and repair     1.2
target utilization                         52%
free core needed                           803,000 um2
history with halo (west and south flush)   794.48 x 201.34 um, 160,000 um2
windows 0 and 1 with halos                 794.48 x 84.36 um each, 134,000 um2
window 2 with halo (east and north flush)  794.48 x 74.36 um, 59,000 um2
core                                       1,200.00 x 963.90 um
die (margins 4.80 and 3.78 um)             1,209.60 x 971.46 um
=========================================  ===============

Halos count only on the sides that face logic, since each macro lies against one or two core edges.
The remaining height, less the four macro heights and six halos, is split evenly between the two bands (260 um each).

Utilization
-----------

Utilization is the standard-cell area, fill excluded, over the core less the macros and their halos.
The target is 52% at the end of the flow.
At placement the netlist already carries the scan flops (2,930 flops grow from 49 to 64 um2) and the placer's buffers, and still lacks the clock tree, hold buffers and later repair.
With the 1.2 growth above, placement should read about 50%.
We hold the placed design to 47% to 56%:

* below 47%, the core was sized for more growth than scan and repair bring, and wastes area
* above 56%, the growth still to come (clock tree and hold buffers, up to 10% of cell area as the plan allows) would take the finished partition past 60%, where the bands next to the SRAM pin edges crowd

Pins
----

================  =========================================================  ====================
Edge              Ports                                                      Span
================  =========================================================  ====================
north             ``clk_smp``, ``clk_rpt``, ``scan_clk``, ``rst_n``,         west of window 2
                  ``scan_en``, ``scan_mode``, ``smp_*``, ``cfg_*``,
                  ``det_*``
south             ``rd_*``                                                   east of the history
west              ``scan_in``                                                full edge
east              ``scan_out``                                               full edge
================  =========================================================  ====================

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
From west to east it holds the top column, then the four partitions in a row on the south edge, each with its readout pins on that edge.
A strip along the north edge, above the partitions, carries samples east and detection beats west through one relay station above each partition.

East-west top wires can only run in the strip, because the partitions use Metal1 to Metal5, TopMetal1 runs north-south and TopMetal2 is power.
The strip is sized for half of the Metal3 and Metal5 tracks, plus rows for the relay registers:

* wires west of partition 0: 30 (samples) + 16 (settings bus) + 4 x (13 + 17 x B/4) (beats), which is 234 at B = 8 and 370 at B = 16
* two layers at 0.42 um pitch, half used: 0.42 um of strip per wire
* relay rows: 20 um

That gives 118 um at B = 8, rounded up to 32 rows (120.96 um), and 176 um at B = 16.
The script reads ``NUM_BINS`` from the package.

Column and outline
------------------

The top column holds the time plan (685.49 x 219.77 um) in its south-west corner, turned MX so that its pins face up into the column, beside the APB pins.
Its width comes from the top's own cell area at 55%.

=====================================  ========================
Item                                   Value
=====================================  ========================
top cell area after synthesis          589,000 um2
growth for scan, tree and repair       1.2
column utilization                     55%
time plan with halo                    695.49 x 229.77 um
core height (partition + strip)        1,092.42 um
column width                           1,323.36 um
channels between partitions            20 um (at most 30)
core                                   6,231.84 x 1,092.42 um
die                                    6,241.44 x 1,099.98 um, 5.7:1
=====================================  ========================

The channels carry only wires.
With a 10 um halo on each side of a partition no row is left in a 20 um channel, so no cell can be placed there.
The west edge of partition 0 keeps a halo of 10 um from the column's cells.

Pins
----

================  ==================================================  ======================================
Edge              Ports                                               Span
================  ==================================================  ======================================
north             ``s_smp_*``, ``clk_smp``, ``clk_rpt``               above the column
south             ``rdK_*``                                           under partition K's own readout pins
south             ``m_rpt_*``                                         under the column, east of the time plan
west              ``apb_*``, ``pclk``, ``presetn``, ``clk_ncr``,      above the time plan
                  ``rst_ncr_n``, ``rst_n``, ``scan_*``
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
