=================================
018 Partition signs off
=================================

``flow/finish.tcl`` now makes the in-place swaps that ``flow/eco/LEVEL.tcl`` lists on the routed database, each no wider than the cell it replaces, and a detailed route mends the nets on the swapped pins (commit ``c5cc0d7``).
The partition swaps ``u_input/hold8615`` from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd2_1``.
An OpenROAD session on run 017's database with its nominal SPEF read 0.32 ns more setup slack and 0.25 ns of hold slack at the fast corner for that cell.
The detailed route after the swap ended with no marker; the finish stage took 556 s.

The sign-off run, ``signoff run signoff/bpd_part.toml --record``, ended ``SIGNOFF PASS``: 28 checks passed, and frozen, rebuilt, levels, goals, faults and record had nothing to judge.

====================================  ===================================================
Figure                                Value
====================================  ===================================================
setup slack, func, slow               +0.089 ns
hold slack, fast                      +0.037 ns func, +0.036 ns shift
setup slack, func, typical            +1.734 ns
clock latency / skew / port skew      2.352 ns / 0.420 ns / 0.066 ns
clock slew at typical                 46.8 ps
placed cells                          23,107
standard-cell area                    342,622 um2 (66.8% of the core, macros included)
wire length                           1.095 m, 153,869 vias
DRC                                   0 markers (1,490 s)
LVS                                   pass (600 s)
power                                 33.30 mW
IR drop                               0.056%, 0.68 mV (supplies ideal at the TopMetal1 pins)
mutants                               26 of 30, 17 of 20
====================================  ===================================================

Stage times at 8 threads: floorplan 2 s, power grid 2 s, global placement 49 s, scan stitching 1 s, detailed placement 13 s, clock tree 156 s, shift hold 12 s, global route 3,041 s, detailed route 1,257 s, finish 556 s, views 16 to 21 s each.

The partition's views were written again from this database.
The top of run 016 was placed and routed against the views of run 014, whose pins and outline are the same.
