==========================
Run 026: make signoff
==========================

``make signoff`` ran in one piece from an empty ``build/`` on a clean checkout of commit ``d9940e3``, at 8 threads, with scratch runs beside it for most of the time.
The partition's views carry budget views now, and the top's line nets had the double width and spacing rule, which this run showed to be broken.

============================================  ==================
Step (``build/signoff_times.txt``)            Seconds from start
============================================  ==================
partition to GDS                              2,690
partition views                               2,746
partition sign-off, beside the top's flow     4,233
top to GDS                                    11,564
top sign-off                                  13,210
project checks, end of ``make signoff``       14,614
============================================  ==================

``make signoff`` took 14,615 s (4 h 4 min) in all, within its 5.5 hour bound, and failed, on the top's sign-off and on flat timing.

==================  =========  ========
Stage               Partition  Top
==================  =========  ========
synthesis           422        64
global placement    56         506
detailed placement  15         139
clock tree          109        551
shift hold          13         152
global route        154        578
detailed route      1,075      5,055
extraction          8          36
shift ECO           24         89
finishing           810        1,636
==================  =========  ========

Partition
=========

The partition's layout is run 022's, byte for byte (``8_final.def``), since the shift ECO now leaves hold alone there.
Its sign-off passes::

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with setup +0.192 ns, hold +0.072 ns, DRC with the kit's extra rules clean in 1,482 s and LVS clean.
The release run (``make release-bpd_part``, its own folder, beside the top's flow) passes as well, with the extra rules left out as a release of over 10,000 cells does::

    PASS  drc          3 of 3 items passed, 675 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Top
===

Up to global route the top matched run 025 in every count (hold cells 660, 2, 258 and 123, no overflow), and its detailed route and finished layout are run 025's byte for byte.
The sign-off run found the line nets open::

    FAIL  parasitics   0 of 3 items passed, 177 s
            fail slow_1p08V_125C: 102 of 46727 loaded nets have no or partial parasitics (unrouted or open?): line_scan_clk_west_net_4, line_scan_clk_west_net_1, port_buffer_net_79, port_buffer_net_80, line_scan_clk_west_net_2 and 97 more
    FAIL  routing      4 of 11 items passed, 939 s
            fail opens: 102 of 47045 signal nets open: port_buffer_net_79 (line_clk_rpt_u_part3_0_26872/A on Metal1 at 4708.085 754.320 um does not reach u_rpt_mux/u_mux/A0), ...
            fail rules/Min_Area/Metal4: 14 in .../routing/violations.txt: line_scan_clk_u_apb_mux_net_4 at 1175.520 745.500 um, ...

In ``7_route.odb`` and ``7_eco_shift.odb``, ``port_buffer_net_79`` still has its 533 um of Metal5 from x = 4,068 to 4,601 um, and the flow's own extraction of the routed layout gives it a whole RC tree.
In ``8_final.odb`` that wire is gone, and the far line inputs hang on a piece of their own.
Finishing reroutes incrementally after its timing ECO and its antenna rounds, and the nets with the width and spacing rule came out of it broken, while the router reported no marker and finishing's own checks (markers, antennas, supply pins, grid) have no open check.

The whole sign-off run of the top (13,210 s from the start of ``make signoff``)::

    FAIL  lvs          10 of 11 items passed, 1401 s
            fail opens: 102 opens: line_scan_clk_west_net_3 is in 2 pieces, the smallest with line_scan_clk_west_4/A (2311.92, 750.33), ...
    FAIL  drc          3 of 4 items passed, 1637 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (4042.32, 756.26) in bpd_top
    OPEN  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL bpd_top (not signed off): 25 passed; failed: routing, drc, lvs, parasitics; open: record; not applicable: lock, frozen, rebuilt, faults

The one DRC marker is on ``scan_root_net``, one of the line nets, by the root muxes.
Without the kit's extra rules the top's DRC took 1,637 s, against 8,747 s with them in run 021.
Setup (+0.109 ns, ``rst_n`` recovery in ``shift``) and hold (+0.119 ns) passed, on parasitics that are split on the open nets.

The line rule is taken out of ``flow/global_route.tcl`` again.
The top's release run was stopped, since it could only repeat these failures.
The flat timing check now reads OpenSTA's parasitic annotation and counts every partly annotated driver as a miss; on this layout it reports 102 in each mode and corner (``37 misses (4 parasitics, ...)``), where it had passed them before.

Project checks
==============

=====================  ==============================================================================
Check                  Result
=====================  ==============================================================================
four-state simulation  PASS on the RTL, the synthesized and the final netlists
scan shift             PASS, block chains of 4,068, 4,063, 4,068 and 4,063 flops
flat timing            FAIL, 33 misses, as run 025; that version of the check did not count the split
                       line nets, so the figures do not stand
hold buffers           PASS: partition 1.77%, top 2.14% (1,129 cells, 358 at the partitions' ports
                       against 76 in run 023), 1.91% as placed
strip overflow         PASS, no overflow at global route
utilization            PASS, 47.2% placed and 52.6% finished
=====================  ==============================================================================

``make handoff`` and ``make hold-report`` then built every view of both levels from this run, and each hand-off SDC timed its layout as the committed constraints do.
The top's views describe the broken layout and are not used anywhere.

Pictures: ``pictures/bpd_top_groute_026.png`` (global route, clock lines, roots and taps marked) and ``pictures/bpd_top_routed_026.png`` (the finished top, whose line nets are open).
