===============================================
Run 025: budget views and the clock line rule
===============================================

Run 023's flat timing left two causes that the top's flow could reach:

* The top padded the segments into the partitions only up to what the plain views asked, so 966 budget minimums were missed at the four placements, down to -0.701 ns against -0.1 ns.
* Coupling on the clock lines differed from line to line.
  On the routed layout of run 023 it made up 45 to 80% of a line stage's capacitance (``7_route_slow.spef``)::

      line stage                 total (pF)  coupling (pF)
      line_clk_smp_u_part3_1     0.1212      0.0715
      line_clk_rpt_u_part3_1     0.1279      0.0836
      line_clk_smp_u_part3_3     0.1737      0.1410
      line_clk_rpt_u_part3_3     0.1096      0.0588

  The ``clk_smp`` line to partition 3 thus came in 0.28 ns after its ``clk_rpt`` line at the fast corner, and the ``clk_rpt`` to ``clk_smp`` hand-offs inside the partition missed hold by up to 0.16 ns (``u_part3/u_cfar/noise[17]_reg/SCD`` from the lock-up latch ``scan_lockup_1_0``).

The flow was changed to time the partitions with budget views (Timing constraints, "Functional budgets") and to route every line net at twice the width and spacing (Back end, "Top clock distribution").
This run tried both on a copy of run 023's placed top, from the clock tree step to GDS, at 6 threads beside other runs, with the views of run 022's partition written again by the new ``flow/views.tcl``.

Stage times: clock tree 623 s, shift hold 164 s, global route 846 s, detailed route 6,403 s, extraction 25 s, shift ECO 77 s, finishing 1,978 s.
Global routing had no overflow.
Detailed routing reached 0 markers after the seventh pass, and its antenna round found 93 nets, against which finishing needed one more round for 6.

========================================  ==========  ==========
Hold cells inserted                       Run 023     Run 025
========================================  ==========  ==========
clock tree step                           307         662
shift hold session                        258         258
global route                              230         123
========================================  ==========  ==========

With the line rule, the same line stages carry no coupling above the extractor's 0.1 fF threshold::

    line stage                 total (pF)  coupling (pF)
    line_clk_smp_u_part3_1     0.0914      0
    line_clk_rpt_u_part3_1     0.1031      0
    line_clk_smp_u_part3_3     0.0852      0
    line_clk_rpt_u_part3_3     0.0838      0

The sign-off command's slack, electrical and clock checks on the finished top (views of the partition, ``--only``) all pass, but for the pending row of run 023's shift output hold, which nothing fails under any more::

    FAIL  slack        39 of 40 items passed, 201 s
            fail pending/*: nothing fails under the pending row bpd_top:slack: remove the row
    figures: period_ns=8.68 setup_slack_ns=0.10883 hold_slack_ns=0.1189

Flat timing of the finished top with the partition's netlist at the four placements (``checks/flat_timing.tcl``, top parasitics from the hand-off extraction scaled as sign-off scales them, the partition's from its sign-off run), on parasitics that later proved split on 102 clock line nets (see the end of this record)::

    33 misses (3 offset, 26 budget, 1 hold, 2 hand-off, 1 skew)
    CHECK flat_timing: FAIL (33 misses, first offset u_part0 slow 0.315 ns)

=========================================  ==================  ===================
Flat figure                                Run 023             Run 025
=========================================  ==================  ===================
misses                                     974                 33
budget misses                              966                 26
setup, func slow / shift slow              +0.097 / +0.285     +0.122 / +0.074
hold, func fast                            -0.202              -0.108
hold, shift fast                           -0.052              +0.103
insertion slow, clk_smp / clk_rpt          4.024 / 3.807       3.570 / 3.400
insertion slow, scan_clk                   5.184               3.984
block skew slow, clk_smp / clk_rpt         0.671 / 0.487       0.718 / 0.621
block skew slow, scan_clk                  0.899               0.943
offset slow, partitions 0 to 3             0.326 / 0.236 /     0.315 / 0.302 /
                                           0.240 / 0.324       0.313 / 0.181
offset fast, partitions 0 to 3             0.150 to 0.203      0.088 to 0.193
=========================================  ==================  ===================

Insertion read about 0.45 ns lower on every clock at the slow corner, and ``scan_clk`` read under 5.1 ns, but the split line nets account for at least part of that.
Every ``cfg`` and ``det`` budget is met now, and of ``smp`` only ``smp_data[5]`` of partition 0 is left (-0.176 ns at the slow corner, -0.042 ns at the fast one), where the budget view's padding at the fast corner leaves the slow corner short.
The other 24 budget misses are the ``scan_in`` maximums in ``func`` (up to 5.579 ns against 2.2), which the chain steps between partitions set, and which carry nothing while ``scan_en`` holds every scan flop on D.
The hand-off holds still miss at the fast corner, and the offsets at partitions 0 to 2 are 0.002 to 0.015 ns over at the slow one.
``scan_clk``'s block skew rose to 0.943 ns, so its trims need another look.

Not checked on this run: DRC, LVS, the rest of the sign-off checks and the project's other checks.

Run 026 then built the same layout from an empty build, byte for byte (``8_final.def``), and its sign-off found 102 of the 176 line nets open after finishing (run 026).
The flat figures above and the ``--only`` checks read parasitics in which those nets are split, and OpenSTA timed them without an error, so the clock figures of this run do not stand.
The line rule has been taken out of the flow again; the budget views stay.
