=============================================================
Runs 035 to 037: partition latency, the clock ECO, sign-off
=============================================================

Run 035 is ``make signoff`` on a clean checkout of commit ``8e5f482``, 8 threads, alone on the 15-core machine.
Run 036 is ``make signoff`` on commit ``86b6be1`` in the same build, restarted at the top's shift ECO: the stages before it have the same inputs in content, so only the top's shift ECO, finishing, both sign-off runs and the project's checks ran again.

Cause
=====

Flat timing of run 033 put every partition's registers 0.25 to 0.40 ns after the top's (slow corner, ``clk_smp``), in both modes.
The top's tree aims each partition's registers at the top's own mean, and took the partition's latency as the mean of the minimum and maximum clock tree paths of its timing view: 2.02 ns at the slow corner.
The partition's registers lie 2.26 ns after its pin on sign-off's parasitics, and 2.28 ns in flat timing:

==============================================  =================  ===================
Partition of run 033, slow corner               ``clk_smp`` (ns)   ``clk_rpt`` (ns)
==============================================  =================  ===================
view's clock tree paths, min / max              1.900 / 2.138      2.287 / 2.351
registers, nominal extraction, no driving cell  2.042 to 2.238     2.435 to 2.469
registers, sign-off extraction, same            2.108 to 2.315     2.465 to 2.554
registers in flat timing (partition 1)          2.124 to 2.330     -
==============================================  =================  ===================

So 0.07 ns came from the views' nominal extraction and the rest from the view's clock tree paths themselves.
The routed top then moved the partitions' pins against the tree's placement estimate by up to 0.17 ns, and partition 3's ``clk_rpt`` pin 0.22 ns ahead of its ``clk_smp`` pin.
Inside the partition the ``clk_rpt`` registers came out 0.26 ns after the history macro (the tree's estimate was 0.21 ns short there).

Fix
===

* Finishing writes the partition's extraction scaled as sign-off scales it (``8_final_slow.spef``, ``8_final_fast.spef``), the views read the SPEF of their corner, and the views stage writes each clock's register arrivals and the history macro's arrival beside each view (``bpd_part_CORNER.clocks``). The top's tree and clock reports read those.
* A clock ECO on the routed extraction (``flow/eco_clock.tcl``): in the partition the ``clk_rpt`` chain loses or gains buffers until its registers meet the history macro; at the top the root muxes and the partitions' ``clk_smp`` and ``clk_rpt`` pins get delay buffers up to the latest group. The shift ECO then trims the partitions' ``scan_clk`` pins and the ``pclk`` and ``clk_ncr`` scan inputs in mode ``shift``.
* Run 036 only: the top's shift ECO resizes the weak buffers on recovery paths, and finishing's setup repair works to 0.3 ns at the top (below).

Run 035
=======

The partition's clock ECO::

    clock ECO: clk_rpt registers 0.257 ns after the history macro, 5 delay buffers
    clock ECO: u_rpt_mux/clk_rpt_delay_48442 removed, 0.109 ns
    clock ECO: u_rpt_mux/clk_rpt_delay_38441 removed, -0.045 ns

Its finished views (slow corner, ``bpd_part_slow.clocks``): ``clk_smp`` registers 2.264 ns (2.108 to 2.315), ``clk_rpt`` registers 2.238 ns, history macro 2.271 ns, ``scan_clk`` registers in ``shift`` 2.134 to 2.340 ns (2.134 to 2.559 in run 033).

With the right latency the top's tree put 4 delay buffers behind the ``clk_smp`` mux (2 in run 033), and the clock ECO on the routed top found little left::

    clock trim: clk_smp target 3.641 ns, top registers at 3.531 ns
    clock trim: u_smp_mux/clk_smp_delay_net_027024, 1 delay buffers, 0.110 ns short before, -0.014 ns after
    clock trim: u_part1/clk_smp, 1 delay buffers, 0.143 ns short before, 0.013 ns after
    clock trim: u_part1/clk_rpt, 2 delay buffers, 0.255 ns short before, -0.005 ns after
    clock trim: u_part3/clk_rpt, 2 delay buffers, 0.221 ns short before, -0.037 ns after
    scan clock trim: target 4.571 ns, top clk_smp registers at 4.561 ns
    scan clock trim: u_ncr_mux, 2 delay buffers, -0.047 ns short

Stage times (``build/signoff_times.txt``, seconds from the start): partition to GDS 1,353, views 1,406, partition sign-off beside the top's flow 2,202, top to GDS 5,398, top sign-off 6,237, checks 7,152 (1 h 59 min).
The top's detailed route took 2,114 s and finishing 730 s.

Sign-off::

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  slack        38 of 39 items passed, 122 s
            fail recovery/shift/slow_1p08V_125C: -0.35153 ns (at least 0), rst_n to u_matcher/g_lane[1].h2_valid_reg/RESET_B; 8 of 7241 endpoints miss, by 2.786 ns in all
    SIGNOFF FAIL bpd_top (not signed off): 28 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, faults

The partition: setup +0.195 ns, hold +0.069 ns (run 033: +0.122 and +0.065).
The top: DRC (832 s) and LVS (749 s) clean; ``record`` failed on the setup slack above and on excepted endpoints (15,229 against 15,265).

Flat timing::

    2 misses (2 setup)
    miss: setup func slow WNS -0.064
    miss: setup shift slow WNS -0.388
    CHECK flat_timing: FAIL (2 misses, first setup func slow WNS -0.064)

Every clock target and every port budget is met:

===========================================  ====================  ====================
Item (flat timing, slow / fast)              Run 033               Run 035
===========================================  ====================  ====================
``clk_smp`` block skew                       0.716 / 0.344 ns      0.469 / 0.278 ns
``clk_rpt`` block skew                       0.745 / 0.228 ns      0.420 / 0.236 ns
``scan_clk`` block skew                      1.096 / 0.470 ns      0.539 / 0.321 ns
``scan_clk`` skew in a partition             0.425 / 0.155 ns      0.348 / 0.174 ns
insertion ``clk_smp``                        3.798 / 1.914 ns      3.950 / 1.990 ns
insertion ``scan_clk``                       5.067 / 2.625 ns      4.861 / 2.607 ns
offset at the history, four partitions       0.154 to 0.221 ns     0.151 to 0.215 ns
budget misses                                5                     0
``func`` hold                                -0.007 / +0.016 ns    +0.323 / +0.109 ns
``shift`` hold                               +0.158 / +0.058 ns    +0.338 / +0.109 ns
===========================================  ====================  ====================

Both setup misses lie on the top's own logic.
The ``shift`` one is the raw ``rst_n`` reaching the matcher's registers through the synchronizer's bypass, over a tree of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` with edges of 0.6 to 1.0 ns that placement repair built for slew alone.
The shift ECO had repaired it to +0.078 ns on its own reading, but read again on the routed extraction its layout gave -0.389 ns, since the repair reads the nets of a resized cell on placement estimates.
The ``func`` one is the matcher's column path (``h1_carrier[0]`` to ``h2_count[12]``), which the top's sign-off reads at +0.166 ns.
The two readings differ because sign-off reads the flow platform's copy of the standard-cell Liberty (revision 0.1.3) while the flow and flat timing read the kit's own (revision 0.1.4): on this path every cell is 2 to 3% slower in the kit's, 0.19 ns over the data path.
This is the difference of 0.28 to 0.34 ns that runs 030 and 032 left unexplained.
The flow and flat timing keep the kit's Liberty, which is the slower one.

Hold buffers (``checks/hold_buffers.py``): partition 2.19%, top 2.35%, 2.25% as placed.

Run 036
=======

Two changes on the top, both at the routed layout:

* The shift ECO resizes every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` on a recovery path with less than 0.3 ns of slack to ``sg13g2_buf_4`` before its own repair (``eco_reset_margin``). On run 035's layout that was 22 buffers, and the worst ``rst_n`` path went from -0.389 to +1.723 ns on the routed extraction (``reset tree: 22 buffers resized to sg13g2_buf_4``).
* Finishing's setup repair works to 0.3 ns at the top (``finish_eco_setup_margin``), as held back since run 034.

Stage times from the restart: partition sign-off 736 s beside the top's shift ECO and finishing (1,071 s, finishing 1,014 s of it), top sign-off 1,808 s, checks 2,813 s.

Sign-off::

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 15229, recorded as 15265 (within 0.02)
    SIGNOFF FAIL bpd_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The partition's layout is run 035's (setup +0.195 ns, hold +0.069 ns).
The top: setup +0.336 ns, hold +0.105 ns, 861,630 um2, DRC (731 s) and LVS (636 s) clean, ``levels`` passes.
``record`` failed only on the count of excepted endpoints, since run 033's figures were recorded before the clock ECO; the figures were then recorded from this build.

Flat timing::

    0 misses
    CHECK flat_timing: PASS

``func`` setup +0.156 ns and ``shift`` setup +0.627 ns at the slow corner; the clock figures are run 035's (table above), and the narrowest budget margin is 0.061 ns (``smp_data[9]`` of partition 0, ``shift`` input minimum at the fast corner).
Every other project check passes: four-state simulation, scan shift through the four block chains (4,068, 4,063, 4,068 and 4,063 flops), hold buffers (partition 2.19%, top 2.35%, 2.25% as placed) and the strip's overflow.
The finished partition's utilization is 52.4%.

Pictures: ``pictures/bpd_top_routed_036.png`` and ``pictures/bpd_part_routed_036.png`` (the partition's layout is run 035's).

Run 037 and release 1.2
=======================

Run 036's top figures were recorded (``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals,levels --record``, and the partition's likewise), ``signoff/pending`` was emptied, and ``make signoff`` ran again on the same build at commit ``b40886f`` (run 037, 2,346 s; no flow stage ran)::

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    CHECK flat_timing: PASS
    make exit 0 after 2346 s

Every project check passed (four-state simulation, scan shift, flat timing, hold buffers, strip overflow), with the figures of run 036.
Before it, ``make -j2 release`` on run 036's build gave ``SIGNOFF PASS`` for the partition (29 checks, 501 s) and the top (30 checks, 963 s), and ``make handoff`` and ``make hold-report`` ran without an error (``hold_report_036.txt``: hold at the fast corner +0.056 ns in the partition and +0.103 ns at the top in ``func``).

The signed-off build was not made from an empty ``build/`` at its own commit: run 035 was, at ``8e5f482``, which differs in the top's shift ECO and finishing margin only.

The stricter antenna deck (``signoff help closing``) on run 036's top GDS took about 20 minutes and flags 8 gates that the kit's deck and sign-off pass: cumulative figures up to Metal3 of 199.4 to 269.1 against 200 for seven (two hold cells on ``apb_pwdata[16]`` and ``[17]``, a hold cell on a time-plan input, the time-plan SRAM, a relay buffer and a report register) and 51.1 for one inside partition 0. No diodes were added.
