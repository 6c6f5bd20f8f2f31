=====================================
Runs 039 and 040: release 1.3 builds
=====================================

Both are ``make signoff`` on a clean checkout with an empty ``build/``, 8 threads, on the 15-core, 48 GB machine.

Run 039
=======

Run 039 at commit ``479d96a`` stopped at the partition's finishing, 20 minutes in:

::

    ERROR: RuntimeError: Unable to open file: .../build/bpd_part//build/bpd_part/8_antenna_0.lyrdb (errno=2)
    Error: finish.tcl, 108 stricter antenna deck failed on build/bpd_part/8_antenna.gds

KLayout takes a relative report path from the input's folder, and the stage scripts had been tried with an absolute ``BUILD_DIR`` only.
The deck's paths are absolute since commit ``ebc1455``, and ``make check-antenna-bpd_part`` with a relative ``build/`` was run once afterwards.

Run 040
=======

Run 040 is ``make signoff`` at commit ``ebc1455``, started at 12:53.

==============================  ==================
Step (``signoff_times.txt``)    Seconds from start
==============================  ==================
partition to GDS                1,756
partition views                 1,807
partition antenna check         2,078
partition sign-off              2,520
top to GDS                      8,447
==============================  ==================

The partition's stages took as long as run 035's, plus the stricter deck: its finishing ran the deck twice and put four diodes on the window SRAM's address row.

::

    round 0: 1 gates
      gate 402.140 568.370 237.9 Ant.b_Metal2
    round 1: 1 gates
      u_window/g_macro\[1\].u_sram/u_macro/A_BIST_ADDR[5] (net8162) has a diode already

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    CHECK antenna_bpd_part: FAIL 1 gates flagged, worst ratio 237.9

================================  ===================================
Partition                         Run 040
================================  ===================================
setup, slow (``func``)            +0.195 ns
hold, fast (``shift``)            +0.069 ns
placed cells, cell area           22,884, 342,259 um2
IR drop                           0.071%
power at typical, workload        33.5 mW (estimate)
clock tree paths, slow            ``clk_smp`` 2.139 / 2.345 ns, ``clk_rpt`` 2.206 / 2.293 ns (rise)
clock tree paths, fast            ``clk_smp`` 0.859 / 0.966 ns, ``clk_rpt`` 0.878 / 0.930 ns (rise)
stricter antenna deck             1 gate, 237.9 (window SRAM input)
================================  ===================================

The partition's sign-off figures equal run 035's: the diodes change no timing path.
Its ``record`` check passed, so nothing was recorded, and ``make release-bpd_part``, started beside the top's flow, ended ``SIGNOFF PASS`` in 333 s.

The top's stages took 6,640 s after the partition's views, finishing 3,039 s of it (run 035: 1,014 s), since the deck ran twice at about 14 and 18 minutes (8 threads, beside the partition's sign-off and release run) and the diodes' nets were routed again.
Its layout is not run 036's: the timing ECO added or resized 20 cells where run 038's copy of run 036's stages did 15.
The deck flagged four gates in the top's own cell, all on Metal3 up to 205.9, and one round of eight diodes cleared them; only the partition's own gate remains:

::

    round 0: 4 gates
      gate 292.315 219.108 205.9 Ant.b_Metal3      time-plan SRAM, A_DIN[15] row
      gate 618.375 219.108 205.1 Ant.b_Metal3      time-plan SRAM, A_DIN[27] row
      gate 106.765 348.560 202.7 Ant.b_Metal3      hold cells on apb_pwdata[19] and [17]
      gate 104.845 344.995 201.0 Ant.b_Metal3
    round 1: 0 gates
    stricter antenna deck: 0 gates, 1 more in other cells, 1062 s

The top's sign-off then failed ``slack`` and ``record``; the other 28 checks passed, DRC (926 s) and LVS (817 s) among them:

::

    FAIL  slack        38 of 39 items passed, 131 s
            fail setup/func/slow_1p08V_125C: -0.64754 ns (at least 0), u_matcher/g_lane[0].h1_carrier[2]_reg/Q
            to u_matcher/g_lane[0].h2_count_late[16]_reg/D; 16 of 15045 endpoints miss, by 4.347 ns in all
    FAIL  record       17 of 19 items passed
            fail excepted_endpoints: 15236, recorded as 15229 (within 0.02)
    SIGNOFF FAIL bpd_top (not signed off): 28 passed; failed: slack, record

The failing path is the matcher's: 8.6 ns of logic from ``h1_carrier[2]`` through four fanout buffers (two of them ``sg13g2_buf_2``, 0.50 and 0.60 ns each) and some twenty NAND stages, against +0.336 ns on release 1.2's layout.
The RTL is unchanged, but the views that its placement, repair and tree read now carry other clock tree paths, and the tree builder takes those as the partitions' insertion delay, so every stage from placement on moved.
That is our reading of the change, not a measured cause: the stages were not compared one by one.
Run 042 measured the cause afterwards, and it was not this: the path was already -0.661 ns on run 040's routed top, and finishing's sizing, reading the resized nets on placement estimates, made it -0.934 ns in the flow's timing (record of runs 041 to 043).
Release 1.3 is therefore not signed off; the flow's fix to the views stands, and the matcher path needs its own repair (a wider setup margin at placement, or sizing the fanout chain in finishing) before the next release run.
The project's antenna check, beside the top's sign-off, ran the deck on both levels' final GDS (partition 270 s, top 1,444 s):

::

    CHECK antenna_bpd_part: FAIL 1 gates flagged, worst ratio 237.9
    GATE bpd_part 402.140 568.370 237.9 Ant.b_Metal2
    CHECK antenna_bpd_top: FAIL 1 gates flagged, worst ratio 237.9

So the top's GDS went from eight flagged gates (run 036) to one, the partition's own window SRAM input, which stands in all four partitions.
The four-state simulation and the scan shift passed.
Flat timing failed on the same matcher paths (``func`` setup -0.934 ns at the slow corner, TNS -9.028 ns; hold +0.104 ns at the fast corner; insertion 4.00 / 3.95 ns for ``clk_smp`` / ``clk_rpt``, slow).
The Liberty check passed on this run's views: ``CHECK lib_clocks: PASS (128 clock tree paths within 0.050 ns at slow and fast, typ not compared)``.
The hold-buffer and target checks were still running when this record was written.
