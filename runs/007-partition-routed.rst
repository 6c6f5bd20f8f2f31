==========================================================
007 Partition routed after moving the north hold padding
==========================================================

Run 005 left 114 global-route overflows in the partition's north pin gap, and an earlier detailed route of the same floorplan had 776 markers, all north of y = 560 um.
The north ports' minimum budgets (-1.1 ns) made hold repair put about 455 delay cells on the port nets, and they crowded round the 110 um gap between the two north macros.

Fix
===

The minimum budgets of ``smp_*``, ``cfg_*`` and ``det_*`` moved from -1.1 ns to -0.1 ns (-0.5 ns for ``cfg_carrier_en``), so that the top carries the padding in its relay segments, where the strip has empty rows (commit ``045b36b``).
The maximums rose with them, because a delay cell gives about 2.6 times at the slow corner what it gives at the fast one, and the top must fit both.
The timing notes derive the figures and give the top's duty (at least 1.05 ns on each north segment at the fast corner).

Result
======

The partition was rebuilt from synthesis to detailed routing in ``build/`` at commit ``045b36b`` (``make part-route``).

====================================  =====================  =====================
Figure                                run 005                run 007
====================================  =====================  =====================
port delay cells                      455                    25
hold cells, share of cell area        877, 4.08%             311, 1.50%
global route overflow                 114                    0
detailed route markers                -                      0 (3 iterations)
antenna violations                    -                      0
wire length                           -                      1.085 m, 152,245 vias
====================================  =====================  =====================

From ``6_grt.log`` and ``7_route.log``::

    Total           575897        143426           24.90%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

After the clock tree and after global-route repair, setup and hold are met at the slow and fast corners (``5_cts_timing.txt``, ``6_grt_timing.txt``); a scratch build of the same commit read +0.043 ns of setup at the slow corner and +0.051 ns of hold at the fast one.
Run times: clock tree 106 s, global route 283 s, detailed route 1,131 s, 4 threads.

Not checked
===========

* The top's side of the padding: the partition's views are written before its clock tree, so the top's hold repair cannot yet see what the north segments need, and flat timing has not been run.
* Timing on extracted parasitics and the sign-off run of the partition (started after this record).
