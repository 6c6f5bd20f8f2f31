================
016 Top routed
================

The top was taken from synthesis to GDS by ``make top-final`` at 8 threads with the scripts of commit ``73dc750`` and the global-route margins of ``5e4753f`` (the stage read them when it started), against the partition views of run 014.
Its finish stage was then run again by hand, with the finish script of commit ``c5cc0d7``, so that its GDS holds the partition of run 018; the top's own stages were not run again against run 018's views, whose pins and outline are those of run 014.

Stage times: synthesis 55 s, floorplan 5 s, power grid 5 s, global placement 440 s, scan stitching 2 s, detailed placement 41 s, clock tree 424 s, shift hold 129 s, global route 1,042 s, detailed route 3,160 s, finish 633 s (686 s the second time, with one round of antenna diodes and rerouting).

Placement and clock tree
========================

The floorplan gave a column of 2,141.28 um and a core of 8,965.92 x 672.84 um inside margins of 15.36 and 15.12 um, so the die is 8,996.64 x 703.08 um (12.8:1).
Placement added 128 port buffers.
After the tree, from ``5_cts_arrivals.txt`` and the logs (slow corner)::

    clock trunk smp_root: 13 buffers
    clk_smp registers    7063    4.3 to 4.5 (mean about 4.4)
    u_part0/clk_smp to u_part3/clk_smp: 2.18 to 2.22 ns
    clk_rpt registers      49    4.430    4.509    4.484
    hold cells 235, 3836 um2 of 835626 um2 standard-cell area (0.46%)
    shift mode hold cells 225

The shift session put 63 and 66 delay buffers on the scan inputs of the ``pclk`` and ``clk_ncr`` muxes, and 10 to 38 on each partition's ``scan_clk`` pin.

Routing
=======

Global routing had no overflow (``make check-targets-top`` passes).
Before repair, setup read -0.675 ns (236 endpoints) and hold -0.836 ns at the slow corner and -0.489 ns at the fast one; after it, both met at both corners on the router's estimate.
It placed 640 diodes beside the partitions' pins and 29 more in antenna repair.
Detailed routing ended with no marker.

Sign-off
========

``signoff run signoff/bpd_top.toml`` (with run 018's partition views and GDS):

=============  ======  ==============================================================================
Check          Result  Items
=============  ======  ==============================================================================
slack          fail    setup ``func`` slow -0.596 ns (260 endpoints); hold ``func`` -0.085 to -0.088 ns at every corner (6 or 7 endpoints); hold ``shift`` -3.08 ns slow, -1.78 ns typical, -1.16 ns fast (140 or 141 endpoints)
clocks         fail    ``shift`` port skew 3.86 ns slow, 2.26 ns typical, 1.47 ns fast, against 1.2; ``func`` port skew 0.41 ns at most
electrical     fail    port buffers: 300 readout ports; slew, capacitance and fanout pass
mutants        open    25 of 30 (bar 26), 16 of 20, as listed before
lvs            pass    11 of 11
drc            pass    in a run of its own afterwards (``--only drc``): 0 markers, 7,669 s, density not checked
others         pass    lock, design, size, bench, placement, grid, antenna, parasitics, structure, corners, crossings, equiv, macros, coverage, gatesim, rtl, exceptions, constrained, sdc, routing, power, ir
=============  ======  ==============================================================================

Figures from the run: 46,634 placed cells, 852,485 um2 of standard cells, wire length 3.744 m with 373,826 vias, 73.74 mW, IR drop 0.092% (1.1 mV, supplies ideal at the TopMetal pins).
Setup slack at the typical and fast corners is 3.04 and 3.84 ns, and in ``shift`` at the slow corner 1.13 ns.

What fails, and why
-------------------

* ``slack``, ``func`` setup, -0.596 ns on 260 endpoints: registers of ``u_matcher`` (``g_lane[3].h2_power``) were placed in the strip above partition 2, 5 mm from the rest of the matcher in the column.
  The path runs 2.9 ns of buffered wire before its logic.
  The launch clock also passes a ``clk_smp`` port buffer placed at the centre of its loads, which drives 301 fF with a 0.49 ns edge.
* ``slack``, ``shift`` hold, -3.08 ns at the slow corner and -1.16 ns at the fast one, on 141 endpoints, and ``clocks``, ``shift`` port skew 3.86 ns against 1.2: the ``pclk`` registers take ``scan_clk`` late.
  The shift session balanced them at the fast corner with placement parasitics; routed, the 63-buffer chain came out 1.47 ns longer at the fast corner and 3.86 ns at the slow one, where buffers slow down more than the wire-dominated path through the centre mux.
* ``slack``, ``func`` hold, -0.085 to -0.088 ns on 6 or 7 endpoints at every corner: relay registers of the strip above partition 0 fed from the column (``u_apb/set_field[0]_reg`` to ``g_part[0].u_relay/set_out_field[0]_reg``, and a chain step into ``beat_out[26]_reg/SCD``).
* ``electrical``, port buffers: the 300 readout ports join partition pins with no buffer between, and there is no row under the partitions for one.

The project's own checks on the final netlists and the sign-off parasitics: ``xprop`` passes (19 control outputs watched), ``scan_shift`` passes (block chains of 4,068, 4,063, 4,068 and 4,063 flops), ``hold_buffers`` passes (partition 1.78%, top 1.08%, 1.51% as placed), ``targets_top`` passes (no overflow).
``flat_timing`` fails, with 1,347 misses (1 setup, 4 hold, 11 skew, 4 offset, 1,325 budget, 1 hand-off, 1 insertion); from its log, at the slow corner in ``func``::

    func  slow setup WNS   -0.753 ns  TNS   -125.684 ns
    func  slow hold  WNS   -0.129 ns  TNS     -0.676 ns
    func  slow insertion clk_smp   4.827 ns (15755 registers)
    func  slow skew clk_smp  block    1.053 ns (limit 0.8)
    func  slow insertion clk_rpt   4.794 ns (369 registers)
    func  slow skew clk_rpt  block    1.613 ns (limit 0.8)
    func  slow skew clk_rpt  u_part2  0.585 ns (limit 0.5)
    func  slow offset clk_smp/clk_rpt u_part3  0.503 ns over 80 readout registers
    func  slow budget det  output max    5.194 ns against   4.6, margin -0.594 (u_part3/det_tag[5])
    shift slow budget cfg  input  min   -3.333 ns against  -0.1, margin -3.233 (u_part0/cfg_uw[16])

The block's insertion delay meets its target of 5.1 ns, but its skew does not: the partitions' registers and the top's differ by up to 1.05 ns for ``clk_smp``, and ``clk_rpt`` and ``clk_smp`` stand 0.36 to 0.50 ns apart at the partitions' readout registers against 0.3.
In ``shift`` the partitions' north inputs arrive up to 3.3 ns before their minimum, the same ``scan_clk`` offset that ``clocks`` reports.
At the fast corner the block's skew is 0.39 ns for ``clk_smp`` and 0.50 ns for ``clk_rpt``.

Next steps
==========

* Put a clock port's buffer at its pin, as a strong buffer.
* Give the readout ports a row of cells under each partition for their buffers (partitions a few rows above the core's south edge).
* Feed the ``pclk`` and ``clk_ncr`` muxes' scan inputs from the ``scan_clk`` net at the centre muxes, so that both paths run out and back on buffered lines and scale alike across corners, and judge the remaining offset on routed parasitics at both corners (a trial of the shift session alone: run 019).
* Keep ``u_matcher`` in the column by a region, so that the 5 mm trip from the strip falls on the relay-to-matcher registers, which have a full cycle and no logic.
