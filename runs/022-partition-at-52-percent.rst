=====================================
022 Partition sized for 52% finished
=====================================

The finished partition of run 018 was measured at 54.6% (342,622 um2 of cells without fill on 627,537 um2 of core less macros and halos), because routing repair, antenna diodes and the finishing ECO add more than the first growth budget of 1.28 allowed.
The core is now sized with the measured growth of 1.345 (commit ``863ebea``), which adds 18.9 um of height:

==========================  ==========================  ==========================
Figure                      Run 018                     Run 022
==========================  ==========================  ==========================
core                        1,679.04 x 574.56 um        1,679.04 x 593.46 um
die                         1,688.64 x 582.12 um        1,688.64 x 601.02 um
die area                    982,991 um2                 1,014,901 um2 (goal 1,030,000)
utilization, placed         48.7%                       47.2%
utilization, finished       54.6%                       52.6%
==========================  ==========================  ==========================

Both utilization figures come from ``flow/check_targets.py``, on ``4_place.odb`` and, with ``--finished``, on ``8_final.odb`` (standard cells without fill over the core less the macros and their 10 um halos).
The finished check holds the partition to 52% within one point, and fails on the placed database (47.2%).

Global route
============

The global route stage took 3,041 s in run 018 and 1,700 s in the first build of this run, although the router itself ran for 2 s.
The log showed where: the hold repair, on the global route's parasitics, legalized and rerouted after every pass, and 49 hold buffers took about 25 minutes.
Hold is now repaired on the placement estimate, inside the incremental route, and the stage took 155 s.
Started after the repair instead, the incremental route crashed in the router's callback on the new cells' nets::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

On the placement estimate the repair found 118 endpoints under its 0.1 ns margin but put in one cell, since setup read -0.15 ns there, and the finishing ECO then repaired both (9 cells sized for setup, 20 hold cells).

Finishing
=========

Run 018's ECO swapped one named hold cell, ``u_input/hold8615``, which the re-placed partition no longer has, and the first finish stopped on it.
The partition now takes the timing ECO of finishing that the top already used (setup by sizing with 0.05 ns margin, hold with 0.1 ns margin, on the routed layout's own extraction).

A first sign-off of that finish (``SIGNOFF FAIL``: 27 checks passed, setup +0.192 ns, hold +0.103 ns, DRC 0 markers in 1,176 s) failed on the electrical check, at pins the ECO had not mended::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_window/g_macro[1].u_sram/u_macro/A_DOUT[44] 74.37 fF (at most 64), u_window/g_macro[1].u_sram/u_macro/A_DOUT[30] 65.36 fF (at most 64)
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_history/u_sram/u_macro/A_BM[47] 0.6476 ns (at most 0.5952)

The ECO's own timing saw all three, but its resizing took only buffers, and the timer prints the macro's name without the escapes of the database, so the lookup missed it silently.
The ECO now mends every pin over its capacitance or slew limit at its net's driver: a buffer or any other cell takes the next drive strength of its kind, and a macro output gets a ``sg13g2_buf_4`` beside its pin.
A name that can't be found is printed.

The partition was then rebuilt from its clock tree with the committed scripts, since the top's build found them newer than the partition's clock tree database.

Sign-off
========

The rebuilt partition (stages from the clock tree on at commit ``1b30e30``, synthesis to placement at ``863ebea``, whose scripts are the same for the partition) signs off: ``signoff run signoff/bpd_part.toml --record`` ended ::

    PASS  electrical   19 of 19 items passed, 69 s
    PASS  slack        39 of 39 items passed, 70 s
    PASS  lvs          11 of 11 items passed, 514 s
    PASS  drc          3 of 3 items passed, 1496 s
    SIGNOFF PASS bpd_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ECO buffered one window SRAM output and sized one driver this time (``ECO: 1 drivers resized, 1 macro outputs buffered``), besides 9 cells sized for setup and 20 hold cells.

====================================  ======================  ======================
Figure                                Run 018                 Run 022
====================================  ======================  ======================
setup slack, func, slow               +0.089 ns               +0.192 ns
hold slack, fast (worst mode)         +0.036 ns               +0.072 ns
clock latency / skew / port skew      2.352 / 0.420 / 0.066   2.418 / 0.333 / 0.151
clock slew                            46.8 ps                 43.1 ps
placed cells                          23,107                  23,140
standard-cell area                    342,622 um2             343,366 um2
wire length                           1.095 m                 1.108 m
DRC / LVS                             0 / pass                0 (1,496 s) / pass (514 s)
power (typical, workload)             33.30 mW                33.52 mW
IR drop                               0.056%                  0.076% (0.91 mV)
====================================  ======================  ======================

Stage times at 8 threads: synthesis 362 s, floorplan 2 s, power grid 2 s, global placement 58 s, scan stitching 1 s, detailed placement 14 s, clock tree 89 s, shift hold 10 s, global route 155 s, detailed route 1,027 s, extraction 10 s, shift ECO 25 s, finish 833 s, views 12 to 19 s each.
The routed picture is ``pictures/bpd_part_routed_022.png``.
DRC density was not checked by the sign-off run.
