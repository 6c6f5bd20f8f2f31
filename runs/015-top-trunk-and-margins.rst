=========================================
015 Top trunk, shift balance and margins
=========================================

Five trial runs of the top's later stages, each from the current scripts at the time and the partition views of run 010, in scratch folders and at 4 to 6 threads.
Each one took a fix from the one before (commits ``73dc750`` and ``5e4753f``; trial E had the global-route margins of the second).
None of them went beyond global routing; run 016 is the full run that follows from them.

Clock tree
==========

Trial A took the placement of run 013 through the tree and the shift session with two changes:

* The root mux net is a trunk of ``sg13g2_buf_16`` built by the script, a line to the west and one to the east along the strip's top row, 600 um apart, with each region's tap on the segment over it (``trunk_lines`` in ``flow/clock_procs.tcl``).
  The tree builder had put the trunk's root buffer at the taps' centroid, a millimetre from the mux, and the path from the pin to the column's tap took 3.8 ns, 1.0 ns of it ahead of the mux and 0.9 ns in the mux itself.
* In the shift session ``scan_clk`` is delayed on the scan input of the ``pclk`` and ``clk_ncr`` muxes, up to the registers behind the ``clk_smp`` mux, instead of delaying ``pclk`` and ``clk_ncr`` behind their muxes in ``func``.

From ``5_cts_arrivals.txt`` and the logs (slow corner)::

    clock trunk smp_root: 12 buffers
    clk_smp registers    7063    4.254    4.511    4.340    1.984
    u_part0/clk_smp         1    2.474    2.474    2.474    1.204
    clock balance: u_apb_mux/u_mux/A1, 31 delay buffers, 1.653 ns short before, -0.022 ns after
    shift mode hold cells 329

==========================================  ==============  ==============
Figure                                      Run 013         Trial A
==========================================  ==============  ==============
top registers, mean / worst (ns)            5.43 / 5.61     4.34 / 4.51
partition pins (ns)                         3.50 to 3.67    2.42 to 2.52
shift hold cells                            878             329
setup after the tree (ns)                   -2.474          -2.460
==========================================  ==============  ==============

The setup misses left were of two kinds:

* Chain steps out of the partitions, timed in ``func`` as half-cycle paths from the lock-up latch at each partition's scan output: -2.46 ns from ``u_part3`` to the top's chain in the column, -1.36 ns between partitions.
  No flop takes them while ``scan_en`` is 0, and the ``func`` SDC now bounds them to one sample period (Timing constraints, "Exceptions").
* -0.49 ns from the strip above partition 2 into the column (``u_matcher/g_lane[3].h2_power[10]_reg`` to ``h2_best[9]_reg``): the launch clock took a 0.70 ns edge from the ``clk_smp`` mux, whose scan input had a slew of 1.08 ns after 5 mm of ``scan_clk``, and a 5 mm data wire had one buffer (3.1 ns).
  Each centre mux's scan input now gets a buffer, ``scan_mode`` is freed for repair at placement (its net had a slew of 29 ns), and repair at the top keeps wires under 1,000 um.

Trial C took these fixes on trial B's placement: setup and hold after the tree met at both corners, with hold cells at 0.43% of the cell area and 240 in ``shift``.

Global route
============

Trial B placed the top from the floorplan with each readout pin right under its partition pin (commit ``21cfd33``).
Global routing still overflowed, 1,794 in all:

===================================  ========  ===================================
Place                                Overflow  Nets
===================================  ========  ===================================
over the partitions, east-west       1,470     ``rdK_addr``, ``scan_head``
over the partitions, north-south     250       the same
north strip                          62        relay chain nets, at partition 0
under the partitions                 12        readout nets
===================================  ========  ===================================

The readout nets are straight 3 um drops, but the first row of 7.2 um routing cells under the partitions was 3.78 um of margin and 3.42 um of partition, and had no capacity left.
The router then sent the nets over the partitions, where only TopMetal1 is free.
Trial D widened the die's margin to 15.12 um and lowered the top's Metal3 reduction from 0.3 to 0.15, since the strip carries the block's only east-west wires on Metal3 and Metal5: its first global route passed.
After repair the incremental route overflowed by 84 at the die's east edge, on ``scan_head[1]`` and ``scan_head[2]``, which leave partition 3's east edge into a margin of 4.8 um.
Trial E widened that margin to 15.36 um.
Its global route ended with no overflow, before and after the repair's incremental route, with 640 diodes beside the partitions' pins and 8 from antenna repair.
Before repair, setup read -0.366 ns (261 endpoints) and hold -0.333 ns at the fast corner (5 endpoints); after it, both met at both corners.
The global-route stage took 1,227 s at 6 threads.

Next steps
==========

* Route the top in full from the floorplan with these scripts (run 016).
