=========================
Run 028: release 1.0
=========================

``make signoff`` ran in one piece from an empty ``build/`` on a clean checkout of commit ``887b37d``, at 8 threads, with partition runs (run 029) beside it for most of the time.
Two commits that change only ``runs/signoff.csv`` and ``signoff/pending`` were pulled into the checkout during the run, the first before the top's sign-off (``fa90077``) and the second before the release runs (``61a2fa8``).
Release 1.0 is this build at ``61a2fa8``.

============================================  ==================
Step (``build/signoff_times.txt``)            Seconds from start
============================================  ==================
partition to GDS                              3,494
partition views                               3,558
partition sign-off, beside the top's flow     5,141
top to GDS                                    11,872
top sign-off                                  12,926
project checks, end of ``make signoff``       14,320
============================================  ==================

``make signoff`` took 14,321 s (3 h 59 min) in all and failed, on the top's ``record`` check and on flat timing.

==================  =========  ========
Stage               Partition  Top
==================  =========  ========
synthesis           550        78
global placement    92         490
detailed placement  19         150
clock tree          177        560
shift hold          25         170
global route        259        511
detailed route      1,348      4,824
extraction          15         25
shift ECO           43         76
finishing           960        1,414
==================  =========  ========

The partition's stages ran slower than in run 026 (synthesis 550 s against 422 s) because three other runs shared the machine.

Layouts
=======

The partition's ``8_final.def`` is run 022's byte for byte, and the top's is run 027's, which was built by the same scripts from run 026's clock tree.
The top's ``6_grt.odb`` differs from run 027's by 32 bytes, in the path of the partition's views, and its log and every later DEF are the same.

Sign-off
========

::

    SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  lvs          11 of 11 items passed, 948 s
    PASS  drc          3 of 3 items passed, 1046 s
            note: black boxes, not checked inside: bpd_part (passed in .../build/signoff/bpd_part/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 207.26, recorded as 73.164 (within 1.46)
    SIGNOFF FAIL bpd_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The top's figures had been recorded (``--record``) from run 027's layout before this run reached the top's sign-off, since the two layouts were the same up to the shift ECO.
That recording ran in a folder without the partition's sign-off, so the ``levels`` check failed there and the power check counted the partitions as nothing (73.164 mW against 207.26 mW with them).
The figures were recorded again from this run's own layout (``61a2fa8``), and the release runs compare against those.

===========================  ============  ============
Figure                       ``bpd_part``  ``bpd_top``
===========================  ============  ============
setup, func slow (ns)        +0.192        +0.447
setup, shift slow (ns)       +1.935        +0.371
hold, func fast (ns)         +0.072        +0.125
hold, shift fast (ns)        +0.072        +0.125
IR drop                      0.076%        0.113%
power at typical (mW)        33.5          207.3, partitions included
DRC                          0, extra      0, without extra rules
                             rules in
LVS                          pass          pass
mutants, all / control       86.7% / 85%   86.7% / 80%
===========================  ============  ============

Release runs
============

``make release`` ran each level's release bars in its own folder, the partition's beside the top's flow and the top's after the second record::

    bpd_part 608 s: SIGNOFF PASS bpd_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    bpd_top 1300 s: SIGNOFF PASS bpd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

A release over 10,000 cells leaves out the kit's extra rules at both levels (DRC 604 s in the partition, 1,292 s at the top).

Project checks
==============

Four-state simulation, scan shift through the four block chains (4,068, 4,063, 4,068 and 4,063 flops, no miss), the hold-buffer share and the targets pass.
Flat timing fails with run 027's 33 misses, since the layouts are the same::

    CHECK flat_timing: FAIL (33 misses, first offset u_part3 slow 0.322 ns)

The misses are in the README's targets table and in ``signoff/pending``.

Hand-off
========

``make handoff`` built every view of both levels into ``build/handoff/LEVEL/``: GDS, the abstract with antenna figures, Liberty at the slow, typical and fast corners, the netlist, SPEF at the three corners and SDC for ``func`` and ``shift``.
Each hand-off SDC timed its layout as the committed SDC does.
``make hold-report`` (``checks/hold_buffers.py``) wrote the report that ``runs/hold_report_028.txt`` holds:

==========  ==========  ==========  =====  ===============================
Level       Hold cells  Area (um2)  Share  Worst hold at fast, func / shift
==========  ==========  ==========  =====  ===============================
bpd_part    374         6,080       1.77%  +0.047 / +0.053 ns
bpd_top     1,337       21,836      2.53%  +0.113 / +0.094 ns
as placed   2,833       46,157      2.06%  -0.158 / +0.053 ns (flat)
==========  ==========  ==========  =====  ===============================

The as-placed hold misses in ``func`` (-0.031 ns at typical, -0.158 ns at fast, 147 endpoints under 0.1 ns at fast) are the hand-offs inside the partitions that flat timing also finds.

Unchecked
=========

* The top's DRC left out the kit's extra rules, as the README states; the partition's ran them.
* 2,321 buffers of this layout drive nothing (343 in each partition, 949 at the top), left by stitching after timing-driven placement had buffered ``scan_en`` (run 029); they are in the release.
