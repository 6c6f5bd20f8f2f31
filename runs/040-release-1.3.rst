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
