==========================================
Runs 048 and 049: the matcher cells spread
==========================================

Runs 048 and 049 lay out main's RTL (the mends of runs 045 and 046) again.
Run 048 repeats run 046's flow with a restart point after the first detailed route; run 049 changes how the top's placement puts the matcher's cells back into the column, and its first detailed route took 51 minutes where run 046's took 3 h 16 min.
Both used the 15-core, 48 GB machine, run 048 at 8 threads and run 049 at 6.

Run 048
=======

Run 048 is ``make signoff`` at ``33ef84e``, which takes the top's Metal2 reduction back to 0.3 (run 047's 0.65 did not shorten the route) and saves ``7_route_first.odb`` after the first detailed route, since a stop during run 046's antenna round had lost its three-hour route.
Its stages up to global route are run 046's files, given new dates, since their inputs at ``33ef84e`` are the same:
the partition's ``8_final.odb`` has run 045's MD5 (``3152eabe80bf0c68dd544a4387c74075``), its 21 view and clock files are byte for byte those of run 047, and the top's ``4_place.odb`` and ``5_cts.odb`` have the same MD5 in runs 046 and 047.

The partition signed off again beside the top's flow:

::

    CHECK antenna_bpd_part: PASS no gate flagged, 31 rules read
    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... cell_area_um2=3.4225e+05 ... setup_slack_ns=0.19468 hold_slack_ns=0.06858

The top's first detailed route repeated run 046's marker counts pass for pass (28,806, 14,199, 13,112, 1,689, 1,225, 1,181, 1,130, 1,106, 1,093, 895, 556) and was stopped after 2 h 21 min, in its eleventh pass, once run 049 had routed.

Where the crowding came from
============================

Cells were binned in 20 x 20 um over the column's north-east corner after global placement (``4_gplace.odb``) and at global route.
After global placement one column of bins at x 2,060 to 2,080 um, just west of the column's edge, held 459% to 873% of its area from y 660 to 740 um:
the 203 matcher cells that the placer had drawn into the strip all went back to the same place on the edge, at their own height.
Detailed placement spread them into their neighbours, and at global route 43 bins of x 1,700 to 2,700 um and y 500 to 780 um were 90% full or more, with the ingest block's and the matcher's cells both in the strip's entrance (302 and 108 cells in x 2,100 to 2,220 um and y 660 to 760 um).

Two changes were tried at global placement (stage runs on run 048's power grid, 6 threads):

* A region over the column for the matcher's cells: global placement ignored it (``Region: Top-level`` only, and the same 203 cells moved back), so it was dropped.
* The move back spread out: each cell goes to the 10 x 10 um bin nearest to its place on the edge that stays under 70% full, nearest cells first (commit ``328e3f2``).
  After global placement the north-east corner's bins then held 34% to 88%, and at global route 12 bins were 90% full or more, against 43.

The second was taken to global route (0 overflow, 4,879,562 um of wire against 4,943,584, setup and hold met at both corners) and five passes of the detailed router (``-droute_end_iter 4``, 6 threads):

::

    run 046 / 048: 28806 14199 13112 1689 1225
    spread:        28266 13177 12705  732  155

Run 049
=======

Run 049 is ``make signoff`` at ``328e3f2`` at 6 threads.
Its partition is run 048's (the same ``8_final.odb`` and views), and its top stages up to global route are those of the stage run above, made at ``328e3f2``'s content.
Stage times: global placement 230 s, scan stitching 18 s, detailed placement 102 s, clock tree 303 s, shift hold 86 s, global route 305 s, detailed route 3,087 s (both rounds), beside run 048's route and CI's run for most of it.
The first detailed route reached no marker after ten passes, and the round after the antenna diodes after six:

::

    first route:   28266 13177 12705 732 155 146 145 111 66 0
    antenna round: 2849 280 144 2 2 0
    [INFO ANT-0002] Found 2 net violations.

The partition signed off again beside the top's flow (``SIGNOFF PASS bpd_part: 29 passed``).

Finishing
---------

Finishing's first detailed route, after the timing ECO (22 cells added or resized, 68 nets routed again) and the stricter deck's Metal2 obstructions, did not converge.
The deck had flagged seven gates on the routed top, three of them neighbouring inputs of the time-plan SRAM (``A_DIN[8]``, ``A_BIST_DIN[8]`` and ``B_BIST_DIN[8]``, 0.51 um apart on its north edge), and each got an obstruction in its column from beyond the halo to 0.8 um short of the macro's edge.
The router then kept 2 to 4 markers from the fourth pass on, and after 62 passes (40 minutes) it stood at:

::

    violation type: Metal Spacing
        srcs: net:net29155
        bbox = (168.1950, 234.8900) - (168.4050, 235.0550) on Layer Metal2

That is a Metal2 shape of ``A_BIST_DIN[8]``'s own net 0.165 um above its pin, in the 0.8 um left between the obstruction and the macro, where the three nets' vias down from Metal3 have to land side by side.
The run was stopped there.
The same obstructions and a detailed route of run 049's ``7_eco_shift.odb`` (stage runs, 4 threads) repeated it at 0.8 um and ended clean at 1.6 um:

::

    0.8 um: 135 16 15 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1 1 3 3 2 2 2 2
    1.6 um: 132 15 13 0

The gap is now a setting (``approach_gap``, commit ``7d96d7d``): the top takes 1.6 um, and the partition keeps 0.8 um, with which run 042 cleared the window SRAM's ``A_BIST_ADDR[5]``.
The top's finishing was run again from ``7_eco_shift.odb``; the partition's files and the top's earlier stages were kept with new dates, since the setting is read only in finishing and the partition's value is unchanged.
Its first route after the timing ECO ended with no marker after four passes (370, 86, 67, 0).
The deck then flagged five gates at 200.0 to 212.7, which got diodes, and none after them:

::

    round 0: 5 gates
      gate 168.555 219.108 212.7 Ant.b_Metal3
    round 1: 0 gates

The top reached GDS 4,395 s after the restart (with the deck's runs at about 17 minutes each and CI's run beside it).

Sign-off
--------

The partition passed again (``SIGNOFF PASS bpd_part: 29 passed``, 760 s).
The top passed 28 of its 30 checks, DRC (784 s) and LVS (727 s) among them:

::

    FAIL  rtl          6 of 7 items passed, 464 s
            fail pending/*: nothing fails under the pending row bpd_top:rtl: remove the row
    FAIL  record       13 of 19 items passed, 0 s
            fail cell_area_um2: 9.3838e+05, recorded as 8.6197e+05 (within 1.72e+04)
            fail excepted_endpoints: 15581, recorded as 15236 (within 0.02)
            fail setup_slack_ns: 0.46184, recorded as 0.12547 (within 0.174)
            fail synth_cells: 41027, recorded as 37524 (within 750)
    SIGNOFF FAIL bpd_top (not signed off): 28 passed; failed: rtl, record; not applicable: lock, frozen, rebuilt, faults

The row in ``signoff/pending`` had said that release 1.3's top netlist no longer matched main's RTL, which run 049's does; it was removed (commit ``4667904``).
The top's figures had moved with the RTL mends, and were recorded from this build (``signoff run signoff/bpd_top.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,levels --record``, commit ``dd1443a``).
The release runs on the same build then passed:

::

    bpd_part 282 s: SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    bpd_top 725 s: SIGNOFF PASS bpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every one of the project's checks in ``make signoff`` passed:

::

    CHECK antenna_bpd_part: PASS no gate flagged, 31 rules read
    CHECK antenna_bpd_top: PASS no gate flagged, 31 rules read
    CHECK xprop: PASS
    CHECK scan_shift: PASS
    CHECK flat_timing: PASS
    CHECK lib_clocks: PASS (128 clock tree paths within 0.050 ns at slow and fast, typ not compared)
    CHECK hold_buffers: PASS
    CHECK targets_top: PASS

``make signoff`` itself exited 2, on the top's sign-off.

Before and after
================

==========================================  ===================================  ===================================
Figure                                      Release 1.3 (run 041)                Release 1.4 (run 049)
==========================================  ===================================  ===================================
top setup, slow (sign-off)                  +0.125 ns (``shift`` +0.454 ns)      +0.462 ns (``shift`` +0.564 ns)
top hold, fast (sign-off)                   +0.114 ns                            +0.122 ns
flat setup, ``func``, slow                  -0.139 ns, 1 miss                    +0.312 ns, 0 misses
matcher's ``g_lane[0].h2_count_late``       -0.139 ns (``[16]``)                 +0.326 ns (``[17]``; ``[16]`` not
                                                                                 among the reported paths)
flat hold, fast                             +0.104 ns                            +0.102 ns
stricter antenna deck                       1 gate at 237.9 (partition SRAM)     no gate at either level
top placed cells, cell area                 46,713, 861,969 um2                  51,072, 938,382 um2
top die                                     8,780.16 x 778.68 um                 8,939.52 x 778.68 um
top IR drop                                 0.093%                               0.095%
hold buffers, top / as placed               2.29% / 2.23%                        2.10% / 2.15%
top's detailed route (both rounds)          not kept                             3,087 s at 6 threads
==========================================  ===================================  ===================================

The worst flat setup path now ends at ``u_matcher/best_tag[139]_reg`` (+0.312 ns).
The release 1.3 figures are of the RTL before the mends, and its floorplan was narrower by 159.36 um.

Not run
=======

* ``make signoff`` from an empty ``build/`` at the release commit: run 049 kept files of runs 046 and 048 and of the stage run, as described above.
* The integration notes were not brought up to run 049: they keep release 1.3's views and figures. ``make handoff`` and ``make hold-report`` ran on run 049's build (``runs/hold_report_049.txt``).

Run 050 (``runs/050-release-from-empty.rst``) then made both: ``make signoff`` from empty at ``48c45f6`` gave the same finished databases, and the integration notes were brought up to its build.
