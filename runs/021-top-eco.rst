========================================
021 Top, timing ECO on the routed layout
========================================

Run 020's routed layout was signed off first as it came from finish without the ECO.
It failed on three items, all small::

    OPEN  slack   fail setup/func/slow_1p08V_125C: -0.28006 ns, u_matcher/load_carrier[4]_reg/Q to u_matcher/demod[38]_reg/D; 8 of 15045 endpoints miss
                  fail recovery/shift/slow_1p08V_125C: -0.39709 ns, rst_n to u_matcher/g_lane[3].h1_power[6]_reg/RESET_B; 10 of 7241 endpoints miss
    OPEN  electrical  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place14314/X 306.6 fF (at most 300), place14310/X 302.4 fF

Hold passed in both modes at every corner (+0.005 ns), and so did the shift port skew, so the ``bpd_top:clocks`` row was closed.
LVS, IR drop, power and the other checks passed.

The ECO was then made to work.
This run is the finishing stage of run 020 done again with it, from the same routed database.

Why the ECO's detailed route stopped
====================================

The ECO's detailed route had stopped at once with DRT-1010 on run 016 and run 020.
Three one-iteration detailed routes from the routed database, each in a fresh session, found the cause:

============================================================  ================
Session before ``detailed_route -droute_end_iter 1``          Result
============================================================  ================
nothing                                                       no error
``global_route -start_incremental`` and ``-end_incremental``  no error
``extract_parasitics``                                        DRT-1010 at once
============================================================  ================

After an extraction in the same session, the router reads some routed wires as diagonal, all on nets that start at an SRAM, partition or port pin.
A decoder of our own walked every wire before and after extraction and found no diagonal segment in the database, so what extraction leaves behind for the router is not known.
The nets that the ECO had changed were not among them.
Extraction now runs in a session of its own (``flow/extract.tcl``), which writes one SPEF per corner, scaled by 1.12 and 0.88 as sign-off scales the nominal rules.

Further changes
===============

* ``flow/eco_shift.tcl``: setup in mode ``shift`` is repaired in a session of its own, since the raw resets reach the registers through the synchronizers' bypass only in that mode.
  Reading the shift SDC on top of the functional one stopped on an input delay with a reference pin, which OpenSTA can't replace.
  It sized up 3 cells and met the ECO's own timing with +0.089 ns.
* Buffers are no longer removed by the ECO, since every port needs its own.
* Every net whose pins changed loses its wires, besides the nets of new and resized cells.

The first ECO (a) and its correction (b)
========================================

ECO (a) repaired with ``repair_design`` and the full move set of ``repair_timing``.
Its detailed route converged in four passes (666, 99, 110, 0 markers), and two antenna rounds (11 and 3 nets) routed clean; finishing took 1,943 s.
Sign-off then found setup worse, -0.433 ns on 10 endpoints, and the two capacitance misses unchanged::

    8 0.114 0.593 0.611 10.764 v fanout27363/X (sg13g2_buf_1)

``repair_design`` had put a ``buf_1`` on a matcher net for fanout.
Changed nets lose their extracted parasitics, and with no estimate set they fall back to a wire-load model, so the buffer looked fast, and after legalization and routing it took 0.61 ns.
The same blindness left the two port buffers alone: ``repair_design`` estimates every net afresh and did not see the 1 mm of wire behind them.

ECO (b), this run:

* no ``repair_design``; each buffer over its capacitance limit in the extracted timing is resized to the next size that drives it (``buf_1`` to ``buf_4``),
* setup mended by sizing only,
* changed nets estimated from placement (``estimate_parasitics -placement`` ahead of the SPEFs).

::

    [INFO RSZ-0094] Found 45 endpoints with setup violations.
        final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    0.061 |      -34.5 |        0.0 |      0 | u_matcher/best_power\[408\]_reg/D
    [INFO RSZ-0046] Found 28 endpoints with hold violations.
        final |       0 |      27 |            0 |    +0.0% |   0.103 |   0.000 | u_ingest/next_tag[175]_reg/SCD
    ECO: 2 overloaded buffers resized

Its detailed route converged in six passes (364, 51, 46, 4, 4, 0 markers), and three antenna rounds (9, 2 and 0 nets) routed clean::

    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    finish: routed clean, fill placed, GDS written

Stage times at 8 threads: extraction 10 s of the partition and about 3 minutes of the top, shift ECO 101 s, finishing 3,211 s.
The routed picture is ``pictures/bpd_top_routed_021.png``.

Sign-off
========

The sign-off run on this GDS without DRC (``--only`` with every other check)::

    PASS  clocks       16 of 16 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row bpd_top:electrical: remove the row
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row bpd_top:slack: remove the row
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL bpd_top (not signed off): 26 passed; failed: slack, electrical, record; open: mutants; not applicable: frozen, rebuilt, faults; not run: drc

The ``slack`` and ``electrical`` rows were then removed from ``signoff/pending``.
The full sign-off run (``--record``), started before that, adds DRC::

    FAIL  drc          3 of 4 items passed, 8747 s
            fail pending/*: nothing fails under the pending row bpd_top:drc: remove the row
            note: density was not checked
    SIGNOFF FAIL bpd_top (not signed off): 26 passed; failed: drc, slack, electrical; open: mutants

Each of the three failures is only a pending row that nothing fails under any more, so the ``bpd_top:drc`` row was removed too, and ``mutants`` is the one open item of the top.

=========================================  ==========================  ==========================
Figure                                     Run 020 without the ECO     Run 021
=========================================  ==========================  ==========================
setup, ``func`` slow                       -0.280 ns (8 endpoints)     +0.191 ns
recovery, ``shift`` slow (``rst_n``)       -0.397 ns (10 endpoints)    +0.114 ns
hold, worst of both modes and corners      +0.005 ns                   +0.114 ns
capacitance misses                         2 (306.6 fF against 300)    0 (worst 289.2 fF)
``shift`` port skew (slow)                 within 1.2 ns               0.378 ns
IR drop                                    passed                      0.094% (VSS), 0.091% (VDD)
power (typical, workload)                  passed                      205.5 mW, partitions 4 x 33.3
LVS                                        pass                        pass, 161,799 instances
=========================================  ==========================  ==========================

The project's own checks on the final netlists and databases, with the sign-off parasitics (``make -k checks``):

* ``xprop`` and ``scan_shift`` pass (chains of 4,068, 4,063, 4,068 and 4,063 flops).
* ``hold_buffers`` passes: partition 1.78%, top 0.87%, 1.43% as placed; hold at the fast corner +0.013 ns in the partition and +0.103 ns at the top.
  This check now times each corner in a session of its own with the clock trees propagated.
  It had left them ideal, and on run 020 without the ECO it read -0.734 ns at the top where sign-off read +0.005 ns.
* ``targets_top`` passes.
* ``flat_timing`` fails with 1,145 misses: hold ``func`` slow -0.169 ns, ``shift`` -0.533 ns (slow) and -0.276 ns (fast); block skew 1.049 ns (``clk_smp``), 1.520 ns (``clk_rpt``) and 2.728 ns (``scan_clk``); ``scan_clk`` insertion 7.99 ns; 1,133 partition budget misses, nearly all input minimums.
  Setup is met in both modes, and the ``clk_smp`` to ``clk_rpt`` offsets are 0.18 to 0.30 ns, within 0.3 ns, against 0.36 to 0.50 ns in run 016.

What was not checked
====================

* DRC density was not checked by the sign-off run.
* ``mutants`` stays open as listed (25 of 30, bar 26).
* The ECO's hold buffers were legalized up to 110 um from where the repair put them; sign-off met hold with them, but their placement was not looked at.
* A stricter copy of the kit's antenna deck, made at run time (a diode protects a gate only at the metal levels that already join it to the gate), was run on the top's GDS outside the project's checks.
  It flags 5 nets of the top, two gates each, at cumulative ratios of 200.3, 200.4, 202.2, 214.1 and 238.7 against 200; the kit's deck in sign-off passes them.
  No diode was added for them.
