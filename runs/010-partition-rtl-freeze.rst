=============================================
010 Partition at RTL freeze, before its ECO
=============================================

The RTL changed so that every register holds state that the logic can change (commit ``0845a9a``).
Run 009 had failed ``rtl`` because synthesis had removed 18 registers that were constant or equal to others, and the check then started them at values they never hold.
The clock tree step was changed at the same time (commit ``0c66ba2``): clock nets over 8 sinks get one more buffer level in groups of 8, the ``clk_rpt`` delay buffers sit behind the root mux, and a second session repairs hold in ``shift`` at the fast corner.

The partition was rebuilt from synthesis to GDS in ``build/`` (``make part-final``, 4 threads) and given to ``signoff run signoff/bpd_part.toml`` in full.
The run ended ``SIGNOFF OPEN bpd_part (not signed off): 26 passed; open: slack, electrical, record``.

From the flow's logs::

    clock fanout: 2 buffers added
    clock group: 7 delay buffers, clk_rpt -0.050 ns ahead of clk_smp
    hold cells 281, 4589 um2 of 336978 um2 standard-cell area (1.36%)
    shift mode hold cells 7
    Total           567455        145350           25.61%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

==============  =======  ===============================================================
Check           Verdict  Item
==============  =======  ===============================================================
rtl             PASS     7 of 7; 88 of 7,952 compare points (``u_segcorr.block_real`` and ``block_imag``) rest on random runs
structure       PASS     7 of 7
mutants         PASS     26 of 30 and 17 of 20
drc             PASS     3 of 3, 0 violations (1,576 s)
lvs             PASS     11 of 11 (SRAMs as the kit's black boxes)
ir              PASS     0.05% (0.6 mV), supplies ideal at the TopMetal1 pins
electrical      OPEN     81 ports meet logic with no buffer between (``scan_out[0]`` to ``[3]``, ``cfg_uw[0]`` and 76 more)
slack           OPEN     setup ``func`` slow -0.046 ns (``cfg_carrier_en[0]`` to ``u_input/entry[4][8]_reg/D``, 4 endpoints); hold ``func`` and ``shift`` fast -0.031 and -0.034 ns (``scan_in[1]`` to ``drain_count[1]_reg/SCD``)
record          OPEN     no row for ``bpd_part`` in ``runs/signoff.csv``
==============  =======  ===============================================================

The other 19 checks passed as in run 009.

==========================  ================  ================
Figure                      Run 009           Run 010
==========================  ================  ================
synthesized cells           18,587            18,397
standard-cell area (um2)    340,110           337,692
worst setup (ns)            +0.023            -0.046
worst hold (ns)             -0.237 (shift)    -0.034 (shift)
insertion delay (ns)        -                 2.118
skew (ns)                   -                 0.388
power (mW)                  33.39             33.16
wire length (m)             1.080             1.079
==========================  ================  ================

Causes and next steps
=====================

* Electrical: the flow never buffered the ports, and run 009 stopped at the fanout failure before this item showed.
  A scripted ECO stage on the routed database (``flow/eco.tcl``) now gives every port but the clocks a buffer of its own.
* Slack: both misses are within 0.05 ns, and the flow's own timing on placement estimates met them.
  The same ECO stage repairs setup and hold on the extracted parasitics of the routed partition, with 0.05 ns margins against the sign-off's 12% higher capacitance at the slow corner.
* Record: after the ECO attempt of run 011 failed, the same database was rebuilt from its routed stage (the finish stage alone, with identical results) and run again in full with ``--record``.
  That run gave the same verdicts and figures and wrote ``runs/signoff.csv`` (14 figures, for example ``setup_slack_ns=-0.045702``, ``power_mw=33.159``); with the record's pending row removed, the partition's verdict is ``SIGNOFF OPEN`` with slack and electrical open.
