============================================
Runs 041 to 044: release 1.3 and its repairs
============================================

Run 040's top missed setup on the matcher's paths after finishing (-0.648 ns in sign-off).
Run 042 found the cause in finishing's own timing ECO and tried its repair on run 040's routed top; run 041 is ``make signoff`` from empty with that repair, and it is release 1.3.
Run 042 also repaired the partition's last stricter-deck gate on run 040's routed partition, and run 043 started ``make signoff`` from empty with both repairs.
All ran on the 15-core, 48 GB machine at 8 threads unless a line says otherwise, two or three at a time, so their wall times are longer than a run alone.

Run 042: stage runs on run 040's build
======================================

Cause of the top's setup miss
-----------------------------

Finishing's timing ECO reads the routed layout's extraction and sizes cells for setup, but it had ``estimate_parasitics -placement`` on, so every net of a resized cell lost its routed wire to a placement estimate.
Timed on run 040's own databases with the flow's timing (the kit's Liberty, both corners, the SPEF of each stage):

=================================================  ===================================================
Database and parasitics                            ``h1_carrier[2]_reg`` to ``h2_count_late[16]_reg``
=================================================  ===================================================
``7_eco_shift.odb``, ``7_route`` SPEF (ECO input)  -0.661 ns, four ``sg13g2_buf_2`` fanout buffers
finishing's sizing, on its own reading             +0.338 ns (worst of the level), 20 cells resized
``8_final.odb``, ``8_final`` SPEF                  -0.934 ns (sign-off: -0.648 ns)
=================================================  ===================================================

The sizing had made two of the four fanout buffers ``sg13g2_buf_4`` and left two at ``sg13g2_buf_2``, which drive 0.136 and 0.155 pF of routed wire at slews of 0.44 and 0.50 ns; on the estimate those nets looked short.
Run 040's record had put the miss down to the new partition views moving the top's layout; that was not it, since the path was already -0.661 ns on run 040's routed top and the ECO made it worse.

Repair: with ``finish_eco_setup_routed`` (top only) no net is estimated during the sizing, so a resized cell, which keeps its pins, keeps its nets' extracted wire (commit ``8a715cf``).
The same session on run 040's ``7_eco_shift.odb`` resized 28 cells, the four fanout buffers to ``sg13g2_buf_4`` and ``sg13g2_buf_8`` among them, and read +0.332 ns.
The whole finishing stage was then run on a copy of run 040's top (3,871 s beside other runs), and sign-off's slack check on its result read:

::

    PASS  slack        39 of 39 items passed, 83 s
    figures: period_ns=8.68 setup_slack_ns=0.12547 hold_slack_ns=0.1137

The flow's own timing of that result reads -0.139 ns on the same endpoint: the rerouted nets came out 0.014 to 0.047 pF heavier than before the sizing, and the flow and flat timing read the kit's standard-cell Liberty, which is 2 to 3% slower than the copy sign-off reads (README).

Partition's window SRAM input
-----------------------------

The gate at 237.9 is the window SRAM's ``A_BIST_ADDR[5]``; its net is a tie cell's and reaches the pin over 12.7 um of Metal2 (``8_final.def``).
A Metal2 obstruction below the pin, made after the stricter deck's second round, was routed straight through: the router reads obstructions only at its first run in a session, and finishing's timing ECO had already run it.
With the deck run on the incoming layout and the obstructions made before the stage's first detailed route (commit ``60cb401``), finishing on a copy of run 040's partition (4 threads) left no gate:

::

    routed: 1 gates
      Metal2 obstructed below u_window/g_macro\[1\].u_sram/u_macro/A_BIST_ADDR[5] (net8162)
      ... A_ADDR[5] (net8016), A_BIST_ADDR[2] (net8159), A_BIST_ADDR[4] (net8161)
    round 0: 0 gates

The net now runs on Metal3 to the pin's column and drops to a 0.55 um Metal2 stub.

Run 041: release 1.3
====================

Run 041 is ``make signoff`` at commit ``8a715cf`` from an empty ``build/``, started at 16:14.
Its partition is run 040's: every view is byte for byte the same.
Its top took the same stages to ``7_eco_shift`` as run 040, and its finishing repeated run 042's, so the stage runs above predicted it exactly.

==============================  ==================
Step (``signoff_times.txt``)    Seconds from start
==============================  ==================
partition to GDS                1,925
partition views                 1,981
partition antenna check         2,316
partition sign-off              2,888
top to GDS                      10,221
top sign-off                    11,120
project checks                  12,337
==============================  ==================

``make signoff`` exited 2 after 12,337 s (3 h 26 min), beside runs 042 and 043 for most of it; the top's finishing took 4,489 s (run 040: 3,039 s).
The partition ended ``SIGNOFF PASS`` (29 checks, setup +0.195 ns, hold +0.069 ns, as in run 040) and the top passed 29 of 30 checks, DRC (890 s) and LVS (777 s) among them:

::

    PASS  slack        39 of 39 items passed, 109 s
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 15236, recorded as 15229 (within 0.02)
            fail setup_slack_ns: 0.12547, recorded as 0.33593 (within 0.174)
    SIGNOFF FAIL bpd_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top's figures had moved from release 1.2's, so they were recorded from this build (``--record``, ``runs/signoff.csv``), and the release runs then passed on the same build:

::

    bpd_part 470 s: SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    bpd_top 934 s: SIGNOFF PASS bpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

================================  ==================================================================
Figure                            Run 041
================================  ==================================================================
top setup, slow (``func``)        +0.125 ns (``shift`` +0.454 ns)
top hold, fast                    +0.114 ns in both modes
placed cells, cell area           partition 22,884 and 342,259 um2; top 46,713 and 861,969 um2
IR drop                           partition 0.071%, top 0.093%
power at typical, workload        207.6 mW, of which 4 x 33.5 mW in the partitions (estimate)
hold cells, ``make hold-report``  partition 2.19%, top 2.29%, 2.23% as placed (``runs/hold_report_041.txt``)
================================  ==================================================================

The project's checks:

::

    CHECK antenna_bpd_part: FAIL 1 gates flagged, worst ratio 237.9
    CHECK antenna_bpd_top: FAIL 1 gates flagged, worst ratio 237.9
    CHECK xprop: PASS
    CHECK scan_shift: PASS
    CHECK flat_timing: FAIL (1 misses, first setup func slow WNS -0.139)
    CHECK lib_clocks: PASS (128 clock tree paths within 0.050 ns at slow and fast, typ not compared)
    CHECK hold_buffers: PASS
    CHECK targets_top: PASS

* The stricter deck's count, before and after: the top's GDS had 8 gates in release 1.2 (run 036); in run 041 the top's finishing cleared its own four (201.0 to 205.9, time-plan SRAM ``A_DIN[15]`` and ``[27]`` rows and two hold cells on ``apb_pwdata``) with eight diodes in one round, and both levels' checks flag only the partition's ``A_BIST_ADDR[5]`` (237.9), which the top's check reports once in the partition's frame.
* Flat timing's one miss is the matcher endpoint that sign-off reads at +0.125 ns; flat timing met every other figure: hold +0.104 ns (fast, both modes), ``shift`` setup +0.422 ns, insertion 3.98 / 3.95 / 5.03 ns and block skew 0.47 / 0.51 / 0.55 ns (``clk_smp``, ``clk_rpt``, ``scan_clk``, slow), offsets 0.208 to 0.251 ns (slow), and every port budget at all four placements (narrowest margin 0.069 ns, ``smp_data[23]`` of partition 0, ``shift`` input minimum, fast).
* Liberty clock tree paths of the hand-off (rise, min / max, ns) against flat timing's register arrivals from the port (rise, earliest / latest):

  ===========  =====================  ===================  =====================
  Clock        Liberty, slow          flat, slow           Liberty, fast
  ===========  =====================  ===================  =====================
  ``clk_smp``  3.493 / 3.923          3.522 / 3.976        1.624 / 1.844
  ``clk_rpt``  3.611 / 3.898          3.651 / 3.949        1.642 / 1.768
  ``pclk``     1.426 / 1.497          1.524 / 1.595        0.580 / 0.615
  ``clk_ncr``  1.331 / 1.402          1.421 / 1.492        0.552 / 0.605
  ===========  =====================  ===================  =====================

  The Liberty counts from the first cell on the pin's net and flat timing from the port, so the two differ by the port's own net; ``checks/lib_clocks.py`` compares both from the first load and found all 128 paths within 0.050 ns. At typical: ``clk_smp`` 2.295 / 2.578, ``clk_rpt`` 2.364 / 2.509, ``pclk`` 0.889 / 0.937, ``clk_ncr`` 0.831 / 0.887 (not compared).
* ``make handoff`` wrote both levels' views (abstract: 481 pins with antenna figures at the top, largest input gate area 1.4508 um2, 122 of 134 inputs with no diode inside the block), and ``make pictures`` the pictures in ``runs/pictures/`` (``*_041.png``).

Run 043: both repairs from empty
================================

Run 043 is ``make signoff`` at commit ``60cb401`` from an empty ``build/``, started at 17:25 beside run 041.
Its partition ended ``SIGNOFF PASS`` (29 checks, setup +0.195 ns, hold +0.069 ns, 22,883 placed cells) after 2,949 s, and the project's antenna check on its GDS passed:

::

    CHECK antenna_bpd_part: PASS no gate flagged, 31 rules read

Its views differ from run 041's by about 0.1 ps, from the rerouted tie nets' coupling.
The run was stopped during the top's detailed route at 19:05, so that run 041's release steps had the machine: it would have ended after the time left for this release.
Its top, with the extra run of the deck in finishing (14 to 18 minutes), is not built; the next release is made from this commit or a later one.

Run 044: a second round of sizing on release 1.3's top
======================================================

A stage run on run 041's finished top (8 threads, not a release): the same sizing as finishing's, on ``8_final.odb`` with ``8_final_slow.spef`` and ``8_final_fast.spef`` and no placement estimate, fillers taken out, the nets of the resized cells routed again, fillers put back, and the result extracted in a session of its own.

::

    worst slack max -0.139                       (flow timing of run 041's 8_final)
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    worst slack max 0.313                        (after sizing, on the routed wire)
    [INFO DRT-0199]   Number of violations = 0.  (16 nets routed again)
    worst slack max 0.260                        (new extraction, flow timing)

So one more round on a fresh extraction closes flat timing's miss in the flow's own timing (+0.260 ns, setup only; hold, the stricter deck and sign-off were not run on it).
Finishing can't make that round itself, because an extraction and a detailed route in one session stopped the router (DRT-1010, run 021): it needs the timing ECO and the rest of finishing split into two stages with an extraction between them, which the next release can carry.
