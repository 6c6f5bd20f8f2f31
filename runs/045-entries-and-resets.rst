=======================================================
Runs 045 and 046: invalid plan entries and rst_n pulses
=======================================================

Release 1.3 had two RTL faults that directed tests at the block's ports showed, and the CI flow check had a hole.
The mends change only the top's RTL, so the partition's inputs are those of release 1.3's main flow (commit ``c4663c9``).
Both runs used the 15-core, 48 GB machine at 8 threads.

Causes and mends
================

Invalid plan entries
--------------------

The matcher read one plan entry per sample of the carrier, so each invalid entry between two valid slots delayed the next valid slot by 32 cycles.
Meanwhile hits found no open slot and were dropped, so a burst at the first counts of a window that starts soon after the close was lost, and a marker or a disable during the walk lost the slot's report.
The valid bit of every entry is now kept in 512 flops on ``pclk`` beside the time plan, written with port A and reset by nothing, like the macro.
At a close or a marker the matcher takes the carrier's 16 bits in its first event stage and picks the next valid slot in the decision cycle, so only that entry is read and the slot opens four cycles after the decision.
A slot whose entry is still being read counts as open, and its report waits four cycles for the entry's demodulator field.
The crossing of the valid bits into ``clk_smp`` is listed as static in the top's sign-off configuration.
The matcher's hit path, which holds the flat-timing miss, is not touched.

Short ``rst_n`` pulses
----------------------

The ``pclk`` request register was cleared only at a ``pclk`` edge that saw the synchronized ``rst_n`` low, and the sample side's request synchronizer, reset by ``rst_n`` alone, took a request still high after its release.
A write that then ended with ``apb_pslverr`` was applied after the reset.
Both request registers are now also cleared asynchronously through ``smp_alive``, which asserts with ``rst_n``, so no logic sits ahead of a synchronizer.
The bench then found two faults of the mend in capture, where ``smp_alive`` follows the raw ``rst_n`` and can be high again at the next edge: the slave waited for an acknowledge that never came (commit ``1ddb369`` mends it), and an access held for the last handshake was launched after the pulse (commit ``f9ce71e``).

Flow check
----------

``flow/check_flow.tcl`` matched only ``There are N unconstrained endpoints``, and OpenSTA writes ``There is 1 unconstrained endpoint.`` for one.
It now matches both and fails on a report it can't read.
``make ci-flow-bad`` runs it on the partition with the input delays of ``rd_req`` and ``cfg_clock_en`` removed, which leaves exactly ``u_history/request_reg/D`` unconstrained:

::

    FAIL unconstrained: 1 unconstrained, listed in 4_gplace_unconstrained_unconstrained_one.rpt

Tests
=====

Each new check was run on the RTL before its mend and failed, and passes on ``f9ce71e``:

* ``test=skip`` on release 1.3's RTL (``c4663c9``): 139 errors, with 25 of 42 marker cases and 17 of 36 close cases lost, and every report after a marker or a disable during the walk lost.
* The write pulses in ``test=resets`` on ``c4663c9``: 196 errors, first ``read 004: expected 00000000 under mask ffffffff, got 01010101``, and ``PAGE_STATE`` read 0x14 and 0x1C.
* The write pulses in ``test=capture`` on ``b2e8f3c``: 542 errors, first ``APB access to 004 gets no pready``; on ``1ddb369``: 27 errors, first ``write behind another cut by rst_n at access edge 0 + 500 ps ... 010: expected pslverr``.

The bench keeps 12 runs, the sign-off command's limit, so the write pulses run inside ``test=resets`` and ``test=capture``.
Mutants on ``f9ce71e``: 26 of 30 and 17 of 20, survivors 13, 21, 22 and 26 (all) and 98, 99 and 109 (control).
Survivor 98 (``stored_found`` stuck at 1 in lane 0's forward) is new with this draw and has no test.

Run 045
=======

Run 045 built the partition with ``make part-final part-views`` at ``c4663c9`` (1,965 s to its views), then ``make signoff`` at ``b2e8f3c`` and, restarted, at ``1ddb369``, which found the partition up to date.
It was stopped in the top's detailed route, because the bench then showed the capture fault that ``f9ce71e`` mends.
Its partition is the one that run 046 uses.

Run 046
=======

Run 046 is ``make signoff`` at ``f9ce71e``, started at 06:23, on a copy of run 045's partition build marked up to date with ``make -t``.
That also made an empty ``build/strict_antenna.drc``, since the copy had none, so the partition's antenna check in the run failed at once (``report not read``).
The deck was made again and the check run by hand on the same GDS:

::

    antenna_bpd_part: deck took 236 s
    CHECK antenna_bpd_part: PASS no gate flagged, 31 rules read

The partition's sign-off gave ``SIGNOFF PASS bpd_part: 29 passed`` with the figures of release 1.3 (setup +0.195 ns, hold +0.069 ns, ``record`` passed), and its release run ``SIGNOFF PASS`` in 222 s.
The stricter deck's gate at 237.9 on the window SRAM's ``A_BIST_ADDR[5]`` is gone, as in run 043.

The top grew with the valid-bit flops to a core of 8,908.80 x 748.44 um in a die of 8,939.52 x 778.68 um (6,961,010 um2, goal 7,000,000), and its clock tree and global route came out clean (0 overflow, setup and hold met at both corners).
Its detailed route converged slowly: it started at 06:57 and reached 0 markers at 10:10, after 25 passes:

::

    28806 14199 13112 1689 1225 1181 1130 1106 1093 895 556 442 251 231 231 219 201 271 35 4 3 2 2 1 0

Each pass from the ninth took about 20 minutes.
The antenna check then found 71 nets, 105 diodes went in, and the second detailed route stood at 826 markers after two passes when the session ended, which stopped the run.
So the top has no finished layout, sign-off, flat timing or release from run 046, and release 1.3's figures stand for the top.
The valid-bit flops sit between x = 77 and 815 um in the top's north-west, where the cells fill 57% of that box; where the router's slow markers lay was not looked at, since the route log gives no places and its report is written only at the end.
