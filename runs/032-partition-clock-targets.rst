========================================================
Run 032: clk_rpt aimed at the history macro, shift views
========================================================

``make signoff`` on a clean checkout of commit ``dc0166d``, 8 threads, beside other runs on the same 15-core machine, so its wall times are not comparable with earlier runs.
Its driving shell stopped after the top's finish, so the top's sign-off and the project's checks were run by hand in the same build (``signoff run signoff/bpd_top.toml`` and ``make -k checks``).

Run 031, ``make signoff`` at ``fa47017`` (run 030's flow), was stopped in the top's detailed route once run 032 had started; only its partition was read.

What changed
============

* The partition's ``clk_rpt`` registers aim at the history macro's clock pin instead of the ``clk_smp`` registers' mean (``rpt_reference``).
  Run 031's routed partition, timed alone with its pins at 0 (``8_final.v``, ``7_route_slow.spef``)::

      slow clk_smp macro u_history/u_sram/u_macro/A_CLK 2.419
      slow clk_smp regs 2173 min 2.342 max 2.551 mean 2.494
      slow clk_rpt regs 80 min 2.617 max 2.685 mean 2.632

  so the readout registers stood 0.20 to 0.27 ns after the macro with aligned pins, and the top's clock step found every ``clk_rpt`` pin of partitions 1 to 3 0.215 ns later than it wanted, which a delay buffer can't mend (``5_cts.log``: ``u_part3/clk_rpt, 0 delay buffers, -0.215 ns short``).
* Shift-mode views of the partition (``bpd_part_CORNER_shift.lib`` and its budget copy) for the top's shift hold sessions, which before timed no partition input in ``shift``.
* Flat timing writes its worst paths and each clock's earliest and latest register to ``paths_MODE_CORNER.rpt``.

Partition
=========

The clock step put 5 delay buffers behind the ``clk_rpt`` mux (6 before); the routed partition alone::

    slow clk_smp macro u_history/u_sram/u_macro/A_CLK 2.416
    slow clk_rpt regs 80 min 2.466 max 2.503 mean 2.481
    fast clk_smp macro u_history/u_sram/u_macro/A_CLK 0.979
    fast clk_rpt regs 80 min 0.975 max 1.045 mean 0.984

Sign-off: 28 checks pass and ``record`` fails on the changed layout (648 excepted endpoints against 652 recorded); setup +0.143 ns, hold +0.095 ns.

Top
===

27 checks pass; ``slack``, ``levels`` (the partition's record) and ``record`` fail::

    FAIL  slack        38 of 39 items passed, 199 s
            fail setup/func/slow_1p08V_125C: -0.078005 ns (at least 0), u_matcher/g_lane[0].h1_carrier[2]_reg/Q to u_matcher/g_lane[0].h2_count_late[16]_reg/D; 2 of 15045 endpoints miss, by 0.1424 ns in all

The path is the matcher's own logic in the column (an 8 ns chain of ``nand3_1`` and ``nand4_1`` cells), not a partition boundary.
Finishing's timing ECO had read it at -0.904 ns and sized it to +0.143 ns on its own parasitics; sign-off read -0.078 ns after the reroute.

Flat timing
===========

::

    6 misses (1 setup, 1 offset, 1 insertion, 1 skew, 2 budget)
    miss: setup func slow WNS -0.359
    miss: offset u_part3 slow 0.396 ns
    miss: insertion scan_clk 5.161 ns
    miss: skew scan_clk block shift slow 1.014 ns
    miss: budget u_part0 smp_data[7] input min shift fast -0.108 against -0.1
    miss: budget u_part0 smp_data[0] input min shift fast -0.120 against -0.1

* The shift views took partition 0's ``shift`` minimums from -0.318 ns (run 030) to -0.120 ns at worst, and from six misses to two.
* The offsets at partitions 0 to 2 came to 0.192 to 0.223 ns, and partition 3 to 0.396 ns: the top adds about 0.3 ns there, where its ``clk_smp`` and ``clk_rpt`` lines differ.
* The setup miss is the same matcher path as the top's sign-off, 0.28 ns worse flat; run 030 showed the same gap (+0.028 against -0.241 ns), which is not yet explained.
* ``scan_clk`` skew runs from the ``clk_ncr`` registers (4.147 ns) to a lock-up latch in partition 0 (5.161 ns).

Not run: the hold-buffer report and a release run.
The stricter antenna deck (``signoff help closing``) was run on this top's GDS (1,490 s): 9 gates at cumulative ratios of 200.0 to 264.7 against 200 (Ant.b up to TopMetal2), three of them over 220; the kit's own deck passes them (sign-off ``antenna``).
