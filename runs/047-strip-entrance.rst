==============================================
Run 047: the top's route at the strip entrance
==============================================

Run 047 lays out main's RTL (the mends of runs 045 and 046) with one flow change, and is the layout that the mends' sign-off waits for.
It used the 15-core, 48 GB machine at 8 threads.

Where run 046's route was slow
==============================

Run 046's first detailed route of the top took 3 h 16 min and 25 passes, each pass from the ninth about 20 minutes with one worker busy.
Five passes of the same router on run 046's global route (``-droute_end_iter 4``, 6 threads, a stage run) left 1,225 markers, the same count as run 046's fifth pass; 1,176 of them lay within 100 um of the strip's entrance, x 2,100 to 2,200 um and y 650 to 750 um, where the column meets the strip over partition 0:

::

    markers 1225
    [('Metal2', 655), ('Metal3', 344), ('Metal5', 119), ('Metal4', 107)]
    (2150.0, 700.0) 682
    (2150.0, 650.0) 240
    (2100.0, 650.0) 118
    (2100.0, 700.0) 110

Their nets are the ingest block's (1,570 of the markers' sources) and the matcher's (433).
In the 150 x 115 um box east of the column's edge the cells filled 37% after global placement, 49% after the matcher's cells were moved back to the column and legalized, 63% after the clock tree (107 top cells, most of them clock leaves) and 64% at global route.

Global routing of run 046's global-route database again with other layer reductions (stage runs, 2 threads):

::

    Metal2 0.30, Metal3 0.05, above 0.05 (as run 046): 0 overflow, 4,951,267 um; Metal2 demand 129,212, Metal4 32,139
    Metal2 0.65, Metal3 0.50, above 0.15:               3,193 overflow
    Metal2 0.65, Metal3 0.05, above 0.05:               0 overflow, 4,978,195 um; Metal2 demand 87,798, Metal4 71,347

The top now reduces Metal2 by 0.65 (commit ``832b4bb``); the partition keeps 0.3, the reduction is a per-level setting.

A stage run tried to keep the strip's entrance less full from global placement on: a placement blockage of 40% maximum density over x 1,980 to 2,260 um and y 560 to 764 um, at 6 threads on run 047's power grid.
Global placement put 18% of the cells of run 046's box there (against 37%), but detailed placement took the blockage as a full one and left the box empty, and the cells went into the column's north-east corner: bins of 20 x 20 um filled 90% or more, counted over x 1,700 to 2,700 um and y 500 to 780 um, were 85 against 45 without the blockage.
It was stopped after detailed placement and is not in the flow.
The cells that crowd the entrance are those of the ingest block, the matcher cells that global placement drew east and that go back to the column's edge at their own height, and the clock tree's leaves.

The run
=======

Run 047 is ``make signoff`` at ``832b4bb``, started at 14:12.
Its partition was built from an empty ``build/`` at ``cbb5ffd`` (10:50 to 11:25, ``make part-final part-views``), whose partition inputs differ from ``832b4bb``'s only in the Metal2 reduction, now read from a setting that the partition leaves at 0.3.
The partition's files were given new dates after the pull, so that ``make signoff`` took them as made, and a second build of the partition from its clock tree stage at ``832b4bb``, run beside the top, gave the same ``8_final.odb`` (MD5 ``3152eabe80bf0c68dd544a4387c74075``), the same 15 views and clock files, and SPEF and GDS that differ only in their dates.
That ``8_final.odb`` is also run 045's, built at ``c4663c9``.

Partition
---------

``SIGNOFF PASS bpd_part: 29 passed`` (621 s after the start, beside the top's flow), setup +0.195 ns and hold +0.069 ns as in release 1.3, and ``record`` passed unchanged.
The stricter antenna deck on its GDS:

::

    antenna_bpd_part: deck took 221 s
    CHECK antenna_bpd_part: PASS no gate flagged, 31 rules read

Top
---

Stage times: synthesis 25 s, floorplan 2 s, power grid 2 s, global placement 252 s, scan stitching 14 s, detailed placement 78 s, clock tree 269 s, shift hold 69 s, global route 357 s.
The outline is run 046's: die 8,939.52 x 778.68 um, core 8,908.80 x 748.44 um, partitions 19.68 um apart (origins 1,708.32 um apart).
Global route ended with no overflow, and setup and hold met at both corners in the flow's timing:

::

    Metal2          232295         90178           38.82%             0 /  0 /  0
    Metal3          838794        292489           34.87%             0 /  0 /  0
    Metal4          655404         69273           10.57%             0 /  0 /  0
    Metal5          843799         81522            9.66%             0 /  0 /  0

The first detailed route started at 14:35; its marker counts after each pass, against run 046's:

::

    run 047: 19610 6492 5998 1194 954 780 739 704 623 431 220 193 181 166 165 139 139 733 101 46 44 44 17 17 11 11 11 6
    run 046: 28806 14199 13112 1689 1225 1181 1130 1106 1093 895 556 442 251 231 231 219 201 271 35 4 3 2 2 1 0

Passes 0 to 8 took 5 to 10 minutes each, with CI's run on the same machine during passes 1 to 3, and the passes from the tenth about 10 minutes each.
The reduction cut the markers of the early passes by a third to a half, but not the tail: after 28 passes, at 18:00, 6 markers were left, where run 046 had reached 0 after 25 passes in 3 h 16 min.
So the Metal2 reduction did not shorten the first route as a whole, and the crowded entrance still sets its length.
The session ended the run there, in the first detailed route, so the top has no finishing, sign-off, flat timing or release from run 047, and release 1.3's figures stand for the top.
The column's cells fill 56% of it on average at global route (placement density 0.60), and its north-east corner, where the strip's nets enter, is full; a lasting cure is a placement one there, judged at placement and global route before the next route.

