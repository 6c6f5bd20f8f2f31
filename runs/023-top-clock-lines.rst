=========================================
023 Top with clock lines of one length
=========================================

Flat timing of run 021 failed on the block's clock distribution: block skew of 1.05 ns (``clk_smp``), 1.52 ns (``clk_rpt``) and 2.73 ns (``scan_clk``) at the slow corner, 7.99 ns of ``scan_clk`` insertion, and 1,133 partition budget misses that followed from the ``shift`` offsets.
Its paths to the column, the partitions and the ``scan_clk`` muxes differed in length by up to 5 mm, and delay buffers fitted at one corner balanced them, which the long wires did not follow at the other corner.

This run builds the top against the partition of run 022 with the distribution of the Back-end notes, "Top clock distribution" (commit ``1b30e30``): every region tap, partition clock pin and scan input of a root mux is reached by a line of ``sg13g2_inv_16`` of one length and stage count from clock pins placed where the lines balance, and delay buffers take up only the difference of the trees below.
The distribution was reviewed before its first run (Design review, findings C1 to C7).

Trials before the run
=====================

Four clock tree trials ran in a scratch build against the partition's clock tree views and were judged with ``make top-clocks`` (placement estimate); the fifth line is this run:

============================================================  ==================  =====================  ===============
Trial                                                         ``func`` skew slow  ``shift`` skew slow    ``shift``
                                                                                                         insertion slow
============================================================  ==================  =====================  ===============
buffer lines, clock pins over the row's middle                0.37 ns             0.42 ns                5.46 ns
buffer lines, pins where the lines balance                    0.31 ns             0.38 ns                5.32 ns
inverter lines, clock wire of Metal5's resistance             0.38 ns             1.43 ns                5.60 ns
inverter lines, stock clock wire                              0.30 ns             0.88 ns                6.29 ns
the same, ``pclk`` and ``clk_ncr`` muxes at the column's      (this run)          (this run)             (this run)
west end
============================================================  ==================  =====================  ===============

* A ``sg13g2_buf_16`` stage takes 0.17 ns at the slow corner where a ``sg13g2_inv_16`` stage takes 0.09 ns, so the lines are built of inverters, with an odd stage count so that every path passes an even number.
* With a clock wire of Metal5's resistance for the estimate, the lines to the partitions' pins read 0.6 ns slower than the others, since the timer estimated them as signal nets (``report_dcalc``: Rpi 1.061 kohm against 0.435 kohm on lines of the same length), and the trims followed that error.
  The estimate keeps the stock clock wire, whose delay per length is that of the stock signal wire.
* At the column's north-east corner the ``pclk`` and ``clk_ncr`` trees ran 2 mm back west, and the ``clk_ncr`` registers spread over 0.65 ns in ``shift``, which set the block skew of the fourth trial.
* The ``clk_smp`` root took six trim buffers in one step and came out 0.15 ns over; it is now trimmed one buffer at a time.

Clock tree and global route
===========================

The run's clock tree built 20 lines of 4,015 um in 7 stages (the line to the ``pclk`` mux sets the length), trimmed the strip taps by 4 buffers each against the column, the ``clk_smp`` root by 4 buffers and the ``clk_rpt`` root by 10, and one partition pin by one buffer, which its ``scan_clk`` pin copied::

    clock lines: 20 lines of 4015 um in 7 stages, set by scan_clk u_apb_mux
    clock group: 4 delay buffers behind the clk_smp mux, partitions 0.060 ns later than the top
    clock group: 10 delay buffers, clk_rpt 0.008 ns ahead of clk_smp

Global routing ended with no overflow (4.65 m of wire, 896 diodes beside the partitions' pins, 185 jumpers and 2 diodes from antenna repair), and setup and hold met at both corners on its parasitics.
``make top-clocks`` on the clock tree (placement estimate) and on the global route, with each partition's registers estimated from its pin and the clock tree paths of its view:

===============================  ====================  ====================  ==========
Figure (slow / fast)             Clock tree            Global route          Target
===============================  ====================  ====================  ==========
block skew ``clk_smp``           0.30 / 0.38 ns        0.42 / 0.18 ns        0.8 ns
block skew ``clk_rpt``           0.34 / 0.42 ns        0.24 / 0.16 ns        0.8 ns
block skew ``scan_clk``          0.42 / 0.42 ns        0.53 / 0.28 ns        0.8 ns
insertion ``clk_smp``            4.24 ns               3.41 ns               5.1 ns
insertion ``clk_rpt``            4.30 ns               3.40 ns               5.1 ns
insertion ``scan_clk``           5.94 ns               4.26 ns               5.1 ns
===============================  ====================  ====================  ==========

These are estimates: the partitions' registers are taken from the views' clock tree paths, not timed inside the netlist.
Flat timing on the finished databases is what the targets are judged by.

Floorplan
=========

The larger partition of run 022 makes the die 8,780.16 x 778.68 um (6,836,900 um2, goal 7,000,000; 11.3:1).
The report pins stand on the south edge beside the time plan's halo, under the report queue, where run 021 had put them at the column's east end, 1 mm from their drivers.
The clock pins stand at x = 4,038 um, where the lines to the report queue's ``clk_rpt`` tap and to the last partition's pins are equally long.

Pictures, from the global route (clock lines, roots and taps marked in green):

* ``pictures/bpd_top_groute_023.png``: the block
* ``pictures/bpd_top_column_023.png``: the column with the time plan
* ``pictures/bpd_top_strip_entrance_023.png``: where the strip leaves the column above partition 0
* ``pictures/bpd_top_partition1_023.png``: partition 1 with its neighbours

Stage times at 8 threads: floorplan 3 s, power grid 4 s, global placement 426 s, scan stitching 2 s, detailed placement 139 s, clock tree 493 s, shift hold 138 s, global route 545 s.

Detailed route
==============

Detailed routing converged with no stalled pass: 27,364, 13,469, then 442, 10, 1, 1 and 0 markers after the seventh pass (49 min 44 s), against 4 h 3 min in run 020, whose seventh and eighth passes had each spent over an hour on one worker.
Antenna checking then found 101 nets, 179 diodes went in, and the second route ended clean; the stage took 4,004 s in all (16,760 s in run 020).
This run differs from run 020 in the clock distribution (clock nets on Metal4 and up, the lines in place of the trunks and the long shift delay chains), the report pins, the hold repair at global route and the antenna margin of 30%, so which of them removed the stall was not isolated.

Flat timing of the routed top
=============================

Flat timing ran on the routed top before its finishing ECO (netlist of ``7_route.odb``, its own extraction scaled 1.12 and 0.88) with the partition's final netlist and sign-off parasitics, through ``checks/flat_timing.tcl``::

    func  slow skew clk_smp  block    0.671 ns (limit 0.8)
    func  slow skew clk_rpt  block    0.487 ns (limit 0.8)
    shift slow insertion scan_clk  5.184 ns (16294 registers)
    shift slow skew scan_clk block    0.899 ns (limit 0.8)
    shift slow skew scan_clk u_part0  0.350 ns (limit 0.5)
    980 misses (2 setup, 2 offset, 969 budget, 3 hold, 2 hand-off, 1 insertion, 1 skew)

==========================================  ==========================  ==========================
Figure                                      Run 021 (final)             Run 023 (routed, pre-ECO)
==========================================  ==========================  ==========================
block skew clk_smp, slow / fast             1.049 / -                   0.671 / 0.325 ns
block skew clk_rpt, slow / fast             1.520 / -                   0.487 / 0.211 ns
block skew scan_clk, slow / fast            2.728 / 0.951 ns            0.899 / 0.411 ns
skew in a partition, clk_smp / clk_rpt      0.25-0.33 / 0.34-0.44 ns    0.214 / 0.30-0.31 ns
skew in a partition, scan_clk               0.55-0.79 ns                0.350 ns at all four
insertion clk_smp / clk_rpt, slow           4.262 / 4.303 ns            4.024 / 3.807 ns
insertion scan_clk, slow                    7.989 ns                    5.184 ns
clk_smp to clk_rpt offset, slow             0.18-0.30 ns                0.236-0.326 ns
hold func fast / shift slow / shift fast    +0.002 / -0.533 / -0.276    -0.202 / -0.135 / -0.131
budget misses                               1,133                       969
==========================================  ==========================  ==========================

The partitions' ``scan_clk`` skew, which differed between the four placements in run 021, is now the same at all four, so the difference came from what the top drove into the pin.
What is left over target:

* ``scan_clk`` at the slow corner: block skew 0.899 ns and insertion 5.184 ns, against 0.8 and 5.1, where the global-route estimate had read 0.53 and 4.26 ns.
* The offset at partitions 0 and 3, 0.326 and 0.324 ns against 0.3 at the slow corner.
* Input minimums of ``cfg_*`` and ``smp_*`` at all four placements, down to -0.545 ns (``func`` slow) and -0.701 ns (``shift`` slow) against -0.1: the strip's relay registers launch ahead of the partitions' mean, and the top's hold repair pads only to what the partitions' views ask, which is less than the budget.
* ``det_*`` output maximum 5.077 ns against 4.6 and ``scan_in`` maximum 5.49 ns against 2.2 in ``func``.
* Setup -0.085 ns (``func`` slow) and -0.650 ns (``shift`` slow) and hold at the fast corner, before the finishing ECO that repairs them at the top's own constraints.

Finish and sign-off
===================

The shift ECO sized 2 cells, and finishing's timing ECO sized 1 cell for setup (``func`` slow read -0.085 ns) and 3 drivers over their limits, with hold at +0.114 ns on the top's own timing; the route after it and one antenna round (8 nets, 34 diodes) ended clean (``finish: routed clean, fill placed, GDS written``, 1,390 s).

Flat timing of the finished top (``make -f checks/checks.mk check-flat-timing``, sign-off parasitics of both levels)::

    func  slow setup WNS    0.097 ns  TNS      0.000 ns
    func  fast hold  WNS   -0.202 ns  TNS     -1.384 ns
    func  fast hand-off hold clk_rpt to clk_smp   -0.202 ns
    shift slow hold  WNS    0.049 ns  TNS      0.000 ns
    shift fast hold  WNS   -0.052 ns  TNS     -1.006 ns
    974 misses (2 offset, 966 budget, 2 hold, 2 hand-off, 1 insertion, 1 skew)
    CHECK flat_timing: FAIL (974 misses, first offset u_part0 slow 0.326 ns)

Setup is met in both modes, the clock figures are those of the routed top above, and the budget misses are the same input minimums (``cfg`` down to -0.701 ns, ``smp`` to -0.473 ns against -0.1), ``det`` output maximum 5.078 ns against 4.6 and ``scan_in`` maximum 5.492 ns against 2.2.
The hold miss at the fast corner is inside the partitions, at the ``clk_rpt`` to ``clk_smp`` hand-off, which the top's own timing with the partition's views does not see.

The sign-off run on this GDS with every check but DRC (``--only``, 27 checks passed)::

    FAIL  slack        38 of 39 items passed, 184 s
            fail output_hold/shift/fast_1p32V_m40C: -0.01909 ns (at least 0), u_apb/apb_prdata[30]_reg/Q to apb_prdata[30]; 23 of 82 endpoints miss, by 0.16 ns in all
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  lvs          11 of 11 items passed, 953 s
    FAIL  record       15 of 18 items passed, 0 s
    SIGNOFF FAIL bpd_top (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, faults; not run: drc

==================================  ======================  ======================
Figure                              Run 021                 Run 023
==================================  ======================  ======================
setup, func slow / shift slow       +0.191 / +0.114 ns      +0.378 / +0.317 ns
hold, func fast / shift fast        +0.127 / +0.114 ns      +0.130 / -0.019 ns
clock latency / skew (top)          -                       4.365 / 0.612 ns
port skew                           -                       0.291 ns
placed cells (top)                  46,800                  47,218
standard-cell area (top)            853,071 um2             861,764 um2
die                                 8,830.08 x 759.78 um    8,780.16 x 778.68 um
power (typical, workload)           205.5 mW                207.1 mW
IR drop                             0.094%                  0.113%
LVS                                 pass                    pass (953 s)
hold buffers top / as placed        0.87% / 1.43%           1.52% / 1.67%
==================================  ======================  ======================

* The output hold miss sits at the APB outputs in ``shift``: the ``pclk`` registers are trimmed to the ``clk_smp`` mean at the slow corner, and no ECO repairs hold in ``shift`` on the routed layout (the shift ECO repairs setup only).
* ``record`` fails because this run was not recorded: its die, core and slack differ from run 021's entries.
* The project's other checks pass on the final netlists: ``xprop``, ``scan_shift`` (chains of 4,068, 4,063, 4,068 and 4,063 flops), ``hold_buffers`` (partition 1.77%, top 1.52%, 1.67% as placed; fast hold +0.047 and +0.114 ns), ``targets_top`` and the partition's utilization.

What was not run: the top's DRC (run 021's layout had passed it), the stricter antenna deck of run 021 and the hand-off of the top.
Stage times at 8 threads after global route: detailed route 4,004 s, extraction 35 s, shift ECO 90 s, finish 1,390 s; the top took about 2 h 5 min from floorplan to GDS.

Shift ECO with hold repair
==========================

The output hold miss in ``shift`` was mended afterwards on a copy of this run's routed database: ``flow/eco_shift.tcl`` with hold repair in ``shift`` (0.1 ns margin) and then finishing, at 6 threads.
The repair added 51 delay cells (``apb_prdata`` outputs and the NCR count's synchronizer inputs), finishing routed clean (2,048 s), and the sign-off's slack and electrical checks (``--only``) passed::

    FAIL  slack        39 of 40 items passed, 201 s
            fail pending/*: nothing fails under the pending row bpd_top:slack: remove the row
    figures: period_ns=8.68 setup_slack_ns=0.3218 hold_slack_ns=0.12997

The one failure is the pending row of the miss itself.
DRC, LVS and the other checks were not run on that copy.

Antennas
========

A stricter copy of the kit's antenna deck, which does not count protection that only a higher metal joins to the gate, ran on this run's GDS (partitions included) in 2,244 s and found no violation, where run 021's GDS had 5 nets at cumulative ratios of 200.3 to 238.7 against 200.
The top's hand-off abstract written from this run gives 134 input pins, of which 133 have no diode inside the block, and 1.45 um2 as the largest gate area on an input (``clk_rpt``, its ``sg13g2_buf_16``).
