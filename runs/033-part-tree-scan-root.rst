===================================================
Run 033: a shorter partition tree, no scan_clk root
===================================================

``make signoff`` on a clean checkout of commit ``d31c02c``, 8 threads, beside runs 032 and 034 on the same 15-core machine, so its stage times are longer than the flow alone would take.

What changed
============

On top of run 032:

* The partition's trunk buffers stand 400 um apart instead of 200.
  At 200 um its ``clk_smp`` path passed the port buffer, the root mux, two buffers, the clock gate (0.41 ns) and eight levels of ``sg13g2_buf_8`` (run 031, slow corner: 2.55 ns to the latest register, against the plan's 1.8 ns share).
  On run 031's placed partition the tree's estimate (``5_cts_clocks.rpt``, ``clk_smp``) was:

  ======================  ============  ==========
  Trunk buffer distance   Latency (ns)  Skew (ns)
  ======================  ============  ==========
  200 um                  1.98 to 2.47  0.49
  400 um                  1.83 to 2.28  0.45
  600 um                  1.78 to 2.27  0.50
  1,000 um                1.84 to 2.85  1.01
  ======================  ============  ==========

* At the top, the ``scan_clk`` west line's last stage drives the root's eight loads (the two root muxes and six line stages) itself, and the root buffer that every ``scan_clk`` path passed is gone (``scan_clk root: the west line drives 8 loads``).

Stage times
===========

==========================================  ==================
Step (``build/signoff_times.txt``)          Seconds from start
==========================================  ==================
partition to GDS                            1,263
partition views                             1,309
partition sign-off, beside the top's flow   2,087
top to GDS                                  6,606
top sign-off                                7,658
project checks, end of ``make signoff``     8,542
==========================================  ==================

The top's detailed route took 2,560 s and finishing 1,687 s, with two other runs on the machine.

Sign-off
========

::

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 15265, recorded as 15226 (within 0.02)
    SIGNOFF FAIL bpd_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The partition: setup +0.122 ns, hold +0.065 ns, 342,690 um2 of cells, DRC with the kit's extra rules (749 s) and LVS (281 s) clean.
The top: setup +0.262 ns, hold +0.120 ns, 863,858 um2, DRC (1,046 s, without the extra rules) and LVS (923 s) clean; ``levels`` passes.
Its figures were then recorded from this build (``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals,levels --record``, 211 s); the partition's ``record`` had passed against the recorded figures.

The partition alone after routing (pins at 0)::

    slow clk_smp macro u_history/u_sram/u_macro/A_CLK 2.323
    slow clk_smp regs 2173 min 2.160 max 2.366 mean 2.315
    slow clk_rpt regs 80 min 2.516 max 2.604 mean 2.579
    fast clk_smp macro u_history/u_sram/u_macro/A_CLK 0.938
    fast clk_rpt regs 80 min 1.006 max 1.056 mean 1.013

The latest ``clk_smp`` register came 0.185 ns earlier than in run 031, but the ``clk_rpt`` registers landed 0.26 ns after the macro: the tree aimed them 0.047 ns after it on its placement estimate, which fell 0.21 ns short of the routed layout here (0.10 ns in run 032).

Flat timing
===========

::

    7 misses (1 hold, 1 skew, 5 budget)
    miss: hold func slow WNS -0.007
    miss: skew scan_clk block shift slow 1.096 ns
    miss: budget u_part0 smp_data[12] input min shift slow -0.114 against -0.1
    miss: budget u_part0 smp_data[5] input min shift slow -0.156 against -0.1
    miss: budget u_part0 smp_data[18] input min shift fast -0.103 against -0.1
    miss: budget u_part0 smp_data[12] input min shift fast -0.121 against -0.1
    miss: budget u_part0 smp_data[5] input min shift fast -0.130 against -0.1
    CHECK flat_timing: FAIL (7 misses, first hold func slow WNS -0.007)

=====================================  ===============  ===============  ===============
Figure                                 Run 030          Run 032          Run 033
=====================================  ===============  ===============  ===============
setup ``func`` slow                    -0.241 ns        -0.359 ns        +0.080 ns
hold ``func`` slow / fast              - / +0.069 ns    - / -            -0.007 / +0.016 ns
setup / hold ``shift`` slow            +0.118 / - ns    - / -            +0.308 / +0.158 ns
hold ``shift`` fast                    +0.057 ns        -                +0.058 ns
insertion ``clk_smp`` / ``clk_rpt``    4.120 / 3.898    4.119 / 3.971    3.798 / 3.782 ns
insertion ``scan_clk`` slow / fast     5.328 / 2.735    5.161 / -        5.067 / 2.625 ns
block skew ``clk_smp`` slow / fast     0.791 / 0.422    0.745 / 0.372    0.716 / 0.344 ns
block skew ``clk_rpt`` slow / fast     0.707 / 0.258    0.701 / 0.274    0.745 / 0.228 ns
block skew ``scan_clk`` slow / fast    1.069 / 0.470    1.014 / -        1.096 / 0.470 ns
offset, partitions 0 to 3, slow        0.228 / 0.152 /  0.206 / 0.192 /  0.154 / 0.183 /
                                       0.177 / 0.308    0.223 / 0.396    0.221 / 0.182 ns
offset, partitions 0 to 3, fast        -                0.110 to 0.255   0.051 to 0.153 ns
budget misses                          6                2                5
=====================================  ===============  ===============  ===============

* ``scan_clk`` insertion is met (5.067 ns against 5.1), from the shorter partition tree and the root buffer taken out.
* Every offset is met at both corners, though the partition alone now puts its readout registers 0.19 to 0.28 ns after the macro: the top's ``clk_rpt`` pin trims came out earlier than the ``clk_smp`` ones at this placement.
  That margin is the top's, not the partition's, so the offset stays at risk from run to run.
* In-partition skew is met at every placement: ``clk_smp`` 0.25 to 0.29 ns, ``clk_rpt`` 0.25 ns, ``scan_clk`` 0.43 ns (slow).
* ``func`` setup is met flat (+0.080 ns) with the top's sign-off at +0.262 ns.
* The hold miss is the report queue's output ``m_rpt_tdata[26]`` at the slow corner (-0.007 ns), whose minimum counts from the ``clk_rpt`` registers' mean arrival.
* ``scan_clk`` block skew runs from the ``clk_ncr`` registers (``u_ncr/count[28]_reg``, 3.971 ns) to partition 0's ``rpt_toggle_reg`` (5.067 ns); partition 0's ``scan_clk`` pin takes the two trim buffers of its ``clk_smp`` pin, and the ``pclk`` and ``clk_ncr`` scan inputs are trimmed to the ``clk_smp`` registers' mean, not to the partitions' latest.
* Partition 0's ``shift`` minimums missed by up to 0.056 ns, on other bits than in run 032 (``smp_data[5]``, ``[12]``, ``[18]``).

Release runs on this build (``make -j2 release``, after the top's figures were recorded)::

    bpd_part 571 s: SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    bpd_top 1136 s: SIGNOFF PASS bpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

This build is release 1.1.

Hold buffers (``checks/hold_buffers.py`` in the checks): partition 2.32%, top 2.67%, 2.45% as placed.
Finished partition utilization 52.5% (``finished_utilization``, window 51 to 53%).
Flat parasitics: 5 drivers without parasitics (nets with no load), none partly annotated.

The stricter antenna deck (``signoff help closing``) on the top's GDS (1,047 s): 5 gates at cumulative ratios (Ant.b up to TopMetal2) of 201.5, 203.3, 203.3, 221.2 and 237.9 against 200; the kit's deck passes them (sign-off ``antenna``), and no diodes were added.

Pictures: ``pictures/bpd_top_routed_033.png`` and ``pictures/bpd_part_routed_033.png``.

Run 034
=======

Run 034 (``make signoff`` at ``21b38ca``, 8 threads, 8,268 s beside run 033) added two changes to run 033's flow: finishing's timing ECO in the partition takes ``clk_rpt`` delay buffers out or puts them in on the routed extraction until the readout registers' mean is within 0.065 ns of the history macro, and the top's finishing setup repair works to 0.3 ns instead of 0.05.

* The partition ECO took two of five buffers out (0.257 ns late to 0.045 ns early on the flow's extraction); alone, on its sign-off parasitics, the readout registers then stood 0.014 to 0.101 ns before the macro at the slow corner (2.220 to 2.307 against 2.321 ns) and within 0.054 ns at the fast one.
  The partition ends ``SIGNOFF PASS`` (29 checks, setup +0.128 ns, hold +0.067 ns).
* The top passes 29 checks and fails ``record`` (setup +0.144 ns, hold +0.099 ns).
* Flat timing: 20 misses, against 7 for run 033.
  ``func`` setup +0.202 ns and hold +0.121 ns (slow), +0.062 ns (fast), ``scan_clk`` insertion 4.823 ns are met, but the offsets are 0.150 / 0.255 / 0.290 / 0.407 ns at partitions 0 to 3 (slow), ``scan_clk`` block skew 1.036 ns, and 18 ``shift`` input minimums of partition 0 miss (``cfg_uw`` and others, down to -0.171 ns).

Arrivals at the first cell behind each partition's clock pins, flat, slow corner (``port_buffer_86/A`` for ``clk_smp``, ``port_buffer_85/A`` for ``clk_rpt``)::

    run 033  u_part0 smp 1.307 rpt 1.211 rpt-smp -0.096
             u_part1 smp 1.214 rpt 1.112 rpt-smp -0.102
             u_part2 smp 1.262 rpt 1.197 rpt-smp -0.065
             u_part3 smp 1.382 rpt 1.163 rpt-smp -0.219
    run 034  u_part0 smp 1.305 rpt 1.406 rpt-smp +0.101
             u_part1 smp 1.212 rpt 1.168 rpt-smp -0.043
             u_part2 smp 1.265 rpt 1.189 rpt-smp -0.076
             u_part3 smp 1.357 rpt 1.160 rpt-smp -0.197

The top's lines bring partition 3's ``clk_rpt`` pin about 0.2 ns ahead of its ``clk_smp`` pin on the routed layout in both runs, where the clock step aimed them within a trim of each other on its estimate.
In run 033 that cancelled the partition's own late readout registers; with the partition mended, run 034's partition 3 shows it in full.
So the partition ECO is right on its own but is held back (commits ``bebdc95`` and ``21b38ca`` reverted on main) until the top trims its partition pins on the routed extraction as well.
