====================================================================
Run 029: partition hand-off hold, chain heads and unloaded buffers
====================================================================

Two partition runs from run 026's power grid (``3_pdn.odb``) to GDS, at 4 threads, beside the release run, each signed off alone and timed flat with run 027's finished top (its netlist and hand-off SPEF, since run 028's top is the same layout).
The top was not rebuilt, so its budget views, hold padding and clock tree are run 027's.

Causes
======

Hand-off hold.
Run 027's flat timing missed hold at the fast corner on the partitions' hand-offs, -0.201 ns from ``clk_rpt`` to ``clk_smp`` (the history macro's write enable and address, and a lock-up latch into a ``clk_smp`` chain) and -0.104 ns the other way.
The partition closed them against 0.05 + 0.15 ns, the 0.15 ns being the offset of the block's two pins at chip level.
At a partition's pins the top adds its own spread between the two trees, which share no path, so OCV counts in full on both.
Arrivals at the partitions' clock pins, from the top's netlist and SPEF of run 027 (ns)::

    fast  u_part0  clk_smp 0.550 / 0.713  clk_rpt 0.562 / 0.730   (early / late)
    fast  u_part3  clk_smp 0.591 / 0.772  clk_rpt 0.494 / 0.664
    slow  u_part3  clk_smp 1.094 / 1.364  clk_rpt 0.923 / 1.166

So a ``clk_rpt`` launch and a ``clk_smp`` capture at partition 3 lie up to 0.28 ns apart at the fast corner before the chip's 0.15 ns.
The partition's hand-off hold uncertainty is now 0.05 + 0.15 + 0.30 = 0.50 ns (``doc/timing.rst``, "Clocks").

Unloaded buffers.
The flat check's 686 drivers without parasitics are drivers of nets with no load at all: a few unread inputs, and buffers that drive nothing.
Timing-driven global placement buffers ``scan_en`` (its case analysis is lifted there so that repair sees the net), and stitching then ties every ``SCE`` to the port's net directly, which leaves that buffer tree driving nothing.
It is 343 buffers (2,489 um2) in each partition and 949 (6,887 um2) at the top of run 027, 2,321 cells of the block in all.
Stitching now removes every buffer whose output reaches no pin or port, leaf first, and ``make ci-flow`` fails on any cell that drives nothing.
The new item failed on run 026's partition placement and passed on this run's::

    FAIL unloaded: 92 cells drive nothing, among them u_window/place5131 u_window/place5246 ...
    ci-flow: constraints, macros, supplies and loads clean

Chain heads in ``func``.
Run 027's flat timing found the 24 ``scan_in`` inputs of partitions 1 to 3 arriving 4.8 to 5.4 ns after the partition's mean in ``func``, against a ``clk_smp`` input budget of 2.2 ns.
They come from the previous partition's lock-up latch, which opens at the falling edge, so no clocked budget under 4.34 ns can fit them, and in ``func`` they carry nothing.
The partition now bounds ``scan_in`` in ``func`` to one sample period with no hold check, as the top does with its own chain ends, and the ``func`` entry for ``scan_in`` is gone from the partition's budgets (``doc/timing.rst``, "Scan budgets").
``shift`` keeps the -1.1 / 24.5 ns budget and the chain heads' padding.

With ``scan_in`` bounded and given no clock, the fresh-clone CI after landing failed its flow check, which counts the four chain heads' scan inputs as unconstrained endpoints (``FAIL unconstrained: 4 endpoints``, ``u_history/request_reg/SCD`` among them), although the sign-off's ``constrained`` check had passed.
``scan_in`` now keeps a zero ``clk_smp`` input delay under the bound, so that the heads have a start.
The sign-off's ``slack``, ``sdc``, ``constrained``, ``exceptions``, ``electrical`` and ``corners`` checks on the third run's layout with it give the same figures (setup +0.189 ns, hold +0.089 ns, 12 exceptions, 652 excepted endpoints); the flow was not run again with it.

Capacitance.
The second partition run failed one electrical item, an SRAM output at 64.03 fF against 64 fF (``u_window/g_macro[1].u_sram/u_macro/A_DOUT[12]``), with the 35% capacitance margin of global route's repair.
The margin is now 40%, and the third run starts from the second's clock tree.

Results
=======

================================  ==============  ==============  ==============  ==============
Partition, alone                  Run 028         Hand-off hold,  and chain       and 40% cap
                                                  unloaded        heads           margin
                                                  buffers
================================  ==============  ==============  ==============  ==============
sign-off                          PASS, 29        PASS, 29        FAIL:           FAIL: record
                                                                  electrical,
                                                                  record
setup / hold (ns)                 +0.192 /        +0.101 /        +0.234 /        +0.189 /
                                  +0.072          +0.092          +0.101          +0.089
cells                             23,086          22,829          22,815          22,821
hold cells, area share            349, 1.65%      428, 2.04%      463, 2.21%      464, 2.22%
================================  ==============  ==============  ==============  ==============

The ``record`` failures of the last two runs are the two new exceptions of the chain heads (12 exceptions and 652 excepted endpoints against the recorded 10 and 640); the third run's sign-off passes every other check, DRC with the kit's extra rules among them::

    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 652, recorded as 640 (within 0.02)
            fail exceptions: 12, recorded as 10 (within 0.02)
    SIGNOFF FAIL bpd_part (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Hold cells are counted here by instance name (``hold*``) over standard cells without fill, so the shares sit below those of ``make hold-report``.

================================  ==============  ==============  ==============  ==============
Flat, with run 028's top (ns)     Run 028         Hand-off hold,  and chain       and 40% cap
                                                  unloaded        heads           margin
                                                  buffers
================================  ==============  ==============  ==============  ==============
misses                            33              30              4               4
hold, func fast (ns)              -0.201          +0.107          +0.102          +0.107
hand-off hold fast, smp to rpt    -0.104          +0.250          +0.225          +0.224
hand-off hold fast, rpt to smp    -0.201          +0.146          +0.148          +0.174
setup, func slow                  +0.166          +0.166          +0.166          +0.166
setup, shift slow                 +0.338          +0.338          +0.338          +0.338
offset slow, partitions 0 to 3    0.182 / 0.233   0.199 / 0.257   0.217 / 0.148   0.229 / 0.160
                                  / 0.237 /       / 0.260 /       / 0.146 /       / 0.158 /
                                  0.322           0.346           0.209           0.217
scan_in maximum, func             5.448           5.448           no budget       no budget
det_carrier maximum, part 3       4.876           4.897           4.832           4.821
scan_clk insertion, slow          5.192           5.170           5.220           5.224
scan_clk block skew, slow         0.917           0.896           0.946           0.949
drivers without parasitics        686             318             318             318
================================  ==============  ==============  ==============  ==============

The hand-off hold is closed at every placement and corner, and every partition budget but two ``det_carrier`` outputs of partition 3 is met.
The offsets moved by up to 0.14 ns between the three partition runs, with no change aimed at them, so the partition's own clock tree sets them as much as the top does; the 0.3 ns target held in the last two runs without being designed for.
The other 318 drivers without parasitics are the top's own unloaded buffers and unread inputs, since the top was not rebuilt.

Outputs in the budget view
==========================

Two tops were built from main's flow on the third partition run, to global route, at 8 threads: one with the budget views as they were, and one whose slow budget view also delays every budgeted output to its maximum (``flow/views.tcl``, "Budget view").
Both have no overflow at global route.
The second view raised all 190 output arcs of the slow view (``det_carrier[0]`` from 3.47 to 6.23 ns at light load).
Setup slack from the plain view on global-route parasitics, at the slow corner (ns):

==============================  ==============  ====================
Path                            Budget views    With outputs delayed
==============================  ==============  ====================
partition 3 ``det_carrier[0]``  3.790           4.418
partition 3 ``det_carrier[1]``  3.708           4.249
partition 3 ``det_carrier[2]``  3.671           3.917
partition 0 ``det_carrier[0]``  5.682           5.701
hold cells, clock tree          636             623
hold cells, shift               256             263
hold cells, global route        411             410
setup at GR, flow's views       met             -0.016 ns, 1 endpoint
==============================  ==============  ====================

The segments of partition 3 got 0.25 to 0.63 ns shorter, more than the 0.14 to 0.22 ns that the flat timing of the third run had them over their maximum.
The top with the views as they were was then routed and finished (detailed route 3,855 s, 0 markers; finishing 1,300 s) and timed flat with the third partition run's sign-off parasitics.
The one with delayed outputs was not routed.
Flat timing of that routed block finds 10 misses::

    miss: setup func slow WNS -0.180
    miss: skew clk_smp block func slow 0.838 ns
    miss: offset u_part0 slow 0.404 ns
    miss: offset u_part3 slow 0.312 ns
    miss: budget u_part3 det_carrier[2] output max func slow 4.898 against 4.6
    miss: budget u_part3 det_carrier[0] output max func slow 4.974 against 4.6
    miss: insertion scan_clk 5.381 ns
    miss: skew scan_clk block shift slow 1.156 ns
    miss: budget u_part0 cfg_carrier_en[7] input min shift slow -0.537 against -0.5
    miss: budget u_part0 cfg_uw[61] input min shift fast -0.102 against -0.1

Hold is met in both modes at both corners (``func`` fast +0.098 ns, hand-offs +0.320 and +0.105 ns), and only 5 drivers lack parasitics, since stitching removed 948 unloaded buffers at the top too.
The rebuilt top's clock tree came out worse than run 028's: ``clk_smp`` block skew 0.838 ns, ``scan_clk`` 5.381 ns and 1.156 ns, two offsets over 0.3 ns, and ``func`` setup -0.180 ns at the slow corner.
The top's clock tree therefore varies between runs by more than its margins, and the four misses of the preview above hold only for run 028's tree; the causes were not read in this session.


Left open
=========

* ``det_carrier[0]`` and ``[1]`` of partition 3 (4.82 ns against 4.6): the top's way from that pin to its relay register is three ``sg13g2_buf_2`` stages driving 0.2 pF each (0.6 to 0.8 ns of slew), which the top's timing, with 2.2 ns of setup slack, did not repair.
  The slow budget view now delays the outputs to their budgets, and global route shows the segments shorter (above); the routed figure is still to come.
* ``scan_clk`` insertion and block skew at the slow corner, set by the top's tree.
* None of this has been through ``make signoff``: the top must be rebuilt on this partition, and its views and budget views change with it.
