==========================================
Run 027: budget views on a whole top
==========================================

The top's flow of the current main, from global route to GDS, on a copy of run 026's clock tree database (``5_cts.odb``, which the line rule did not touch yet), at 8 threads, with run 026's partition.
Stage times: global route 688 s, detailed route 5,303 s (no marker after the ninth pass, then one antenna round), extraction 32 s, shift ECO 94 s, finishing 1,559 s.
Global routing had no overflow and added 365 hold cells.

The sign-off command's checks on routing, parasitics and timing (``--only``) pass::

    PASS  antenna      1 of 1 items passed, 82 s
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  routing      6 of 6 items passed, 287 s
    PASS  clocks       16 of 16 items passed, 289 s
    figures: wire_length_um=3.7517e+06 period_ns=8.68 setup_slack_ns=0.37105 hold_slack_ns=0.12528

Flat timing (``checks/flat_timing.tcl`` of the current main, top parasitics from the hand-off extraction, the partition's from its sign-off run), with every driver's RC tree whole (``parasitics: 686 drivers unannotated, 0 partly`` in each mode and corner)::

    33 misses (1 offset, 27 budget, 1 hold, 2 hand-off, 1 insertion, 1 skew)
    CHECK flat_timing: FAIL (33 misses, first offset u_part3 slow 0.322 ns)

=======================================  ======================  ======================
Flat figure                              Run 023                 Run 027
=======================================  ======================  ======================
misses                                   974                     33
budget misses                            966                     27
worst input minimum, cfg (func slow)     -0.545 against -0.1     met
worst input minimum, smp (func slow)     -0.316 against -0.1     met (+0.237)
det output maximum (func slow)           5.078 against 4.6       4.876 at partition 3
scan_in maximum in func (slow)           5.492 against 2.2       5.448 against 2.2
setup, func slow / shift slow            +0.097 / +0.285         +0.166 / +0.338
hold, func fast / shift fast             -0.202 / -0.052         -0.201 / +0.104
insertion slow, clk_smp / clk_rpt        4.024 / 3.807           4.008 / 3.909
insertion slow, scan_clk                 5.184                   5.192
block skew slow, clk_smp / clk_rpt       0.671 / 0.487           0.646 / 0.591
block skew slow, scan_clk                0.899                   0.917
offset slow, partitions 0 to 3           0.326 / 0.236 / 0.240   0.182 / 0.233 / 0.237
                                         / 0.324                 / 0.322
=======================================  ======================  ======================

The budget views did what they were for: every ``cfg`` and ``smp`` minimum is met at the four placements in both modes and at both corners, at the cost of more hold cells at the partitions' ports (358 in run 026, whose clock tree step this run shares, against 76 in run 023).
What is left is the same set of clock figures as in run 023 (the ``clk_rpt`` to ``clk_smp`` hand-off hold at the fast corner, one offset, ``scan_clk`` insertion and skew at the slow corner), the ``scan_in`` maximums in ``func``, whose budget must be derived again, and three ``det_carrier`` outputs of partition 3 up to 0.276 ns over their maximum, where the new padding on the strip's segments may have lengthened the way back.

Not run on this layout: DRC, LVS and the sign-off's other checks.
