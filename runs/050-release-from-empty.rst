=====================================
Run 050: release 1.4 from empty
=====================================

Run 050 is ``make signoff`` from an empty ``build/`` at commit ``48c45f6``, at 8 threads, alone on the 15-core, 48 GB machine.
Release 1.4 had been made by run 049, whose partition and top stages up to the detailed route were kept from earlier runs (``runs/048-column-spread.rst``).
The commits after run 049's ``7d96d7d`` change only ``runs/``, the README and ``signoff/``, so run 050 builds the same RTL with the same flow and limits.

Result
======

``make signoff`` exited 0 after 11,022 s (3 h 3 min).
Both levels passed in the run itself, ``record`` included:

::

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    figures: ... cell_area_um2=9.3838e+05 ... power_mw=210.93 period_ns=8.68 setup_slack_ns=0.46184 hold_slack_ns=0.12203 ...

Every one of the project's checks passed:

::

    CHECK antenna_bpd_part: PASS no gate flagged, 31 rules read
    CHECK antenna_bpd_top: PASS no gate flagged, 31 rules read
    CHECK xprop: PASS
    CHECK scan_shift: PASS
    CHECK flat_timing: PASS
    CHECK lib_clocks: PASS (128 clock tree paths within 0.050 ns at slow and fast, typ not compared)
    CHECK hold_buffers: PASS
    CHECK targets_top: PASS

The finished databases and netlists of both levels have the same MD5 as run 049's, and so do the top's ``6_grt.odb`` and ``7_route.odb``:

====================  ====================================  =============
File                  MD5 (runs 049 and 050)                Note
====================  ====================================  =============
``bpd_part/8_final``  ``3152eabe80bf0c68dd544a4387c74075``  as in run 045
``bpd_top/6_grt``     ``40e89419abeae9a1043e85525a27a70d``
``bpd_top/7_route``   ``20f94233bc9545d43c6f38f54e039cb6``
``bpd_top/8_final``   ``cc2252550e575bd7f6b69b2d51c65b9c``
====================  ====================================  =============

The top's GDS files are of the same length and differ in 2,484 bytes, all of them inside the date fields of the library and structure headers.
Run 049's top stages ran at 6 threads, run 050's at 8, and the detailed router's marker counts were the same pass for pass:

::

    first route:   21045 13177 12705 732 155 146 145 111 66 0
    antenna round: 2106 280 144 2 2 0

Finishing routed three times: after the timing ECO and the stricter deck's Metal2 obstructions (370, 86, 67, 0), after the kit's antenna repair placed 3 diodes (33, 7, 1, 0), and after the stricter deck's 5 gates got 8 diodes (47, 1, 0).
The deck then flagged no gate.

Stage times
===========

=========  ===================================================================================================
Level      Seconds
=========  ===================================================================================================
partition  synthesis 287, floorplan to placement 41, clock tree 72, global route 95, detailed route 514,
           extraction and ECOs 47, finishing 829, views 55; sign-off done at 2,677 s into the run
top        synthesis 32, floorplan to placement 370, clock tree 384, global route 274, detailed route 2,483,
           extraction and ECOs 118, finishing 3,877; sign-off done at 10,163 s, checks at 11,021 s
=========  ===================================================================================================

The top's finishing took 65 minutes, of which the stricter deck's three runs took 49 (938, 1,084 and 900 s).

Release runs and views
======================

After the run, ``make release -j2``, ``make handoff``, ``make hold-report`` and ``make pictures`` ran on its build.

::

    bpd_part 321 s: SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    bpd_top 701 s: SIGNOFF PASS bpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    bpd_top: antenna figures on 481 pins, largest gate area 1.4508 um2 (scan_clk), 130 inputs without a diode

The hold report (``runs/hold_report_050.txt``: partition 2.19%, top 2.10%, 2.15% as placed) has the same lines as run 049's, and the four pictures have the same bytes as run 049's (``runs/pictures/bpd_top*_049.png``), so no new pictures were committed.
The integration notes now give release 1.4's views and figures from this build.

Not run
=======

* The typical corner is not compared by ``checks/lib_clocks.py``, since flat timing has no typical corner.
* The top's DRC ran without the kit's extra rules, as in every release (README).
