=========================================
009 Partition sign-off after the name fix
=========================================

The partition was rebuilt from its clock tree with the padding nets renamed (commit ``c37595d``), routed clean again (0 markers, 0 antenna violations), finished and given to ``signoff run signoff/bpd_part.toml`` in full.
The run ended ``SIGNOFF FAIL bpd_part (not signed off): 23 passed; failed: rtl, structure, slack, electrical, record; open: mutants``.

==============  =======  ===============================================================
Check           Verdict  Item
==============  =======  ===============================================================
lock            PASS
design          PASS
size            PASS
bench           PASS     12 of 12
coverage        PASS
gatesim         PASS     14 of 14, synthesized and final netlists
equiv           PASS     6 of 6
crossings       PASS     4 of 4
placement       PASS
grid            PASS
antenna         PASS
parasitics      PASS
corners         PASS
macros          PASS
constrained     PASS
clocks          PASS     13 of 13
exceptions      PASS
sdc             PASS
power           PASS
routing         PASS     6 of 6
ir              PASS     2 of 2, within 1.5% on VDD and VSS
lvs             PASS     11 of 11 (SRAMs as the kit's black boxes)
mutants         OPEN     25 of 30, listed
structure       FAIL     7 lock-up latches not listed under ``[[allow]]``
electrical      FAIL     ``clkbuf_0_rpt_clk/X`` fanout 16 (at most 8)
slack           FAIL     output hold in ``shift`` on ``rd_data``, -0.114 ns slow to -0.237 ns fast; hold in ``shift`` fast -0.009 ns (``u_history/request_reg`` to the history's ``A_WEN``)
rtl             FAIL     163 of 2,390 registers' next states differ, in ``u_transform.bin_real`` and others; 18 RTL registers have no partner
drc             PASS     3 of 3, the kit's deck (994 s)
record          ERROR    no ``runs/signoff.csv`` yet
==============  =======  ===============================================================

Figures from ``report.json``::

    synth_cells=18587 die_area_um2=9.8937e+05 cell_area_um2=3.4011e+05 wire_length_um=1.0801e+06
    power_mw=33.389 period_ns=8.68 setup_slack_ns=0.022749 hold_slack_ns=-0.23743

The setup slack is the worst over modes and corners on extracted parasitics, and the hold figure is the ``shift`` output hold above.

Causes and next steps
=====================

* Record: the figures are recorded with ``--record`` once the failures above are closed.
* Structure: the lock-up latches are now listed under ``[[allow]]`` at both levels (commit after this run).
* Electrical: the ``clk_rpt`` root buffer drives 16 sinks; the clock tree's root clustering must respect the kit's fanout limit of 8.
* Slack: the flow repairs hold with the ``func`` SDC only, so the readout outputs and one SRAM input miss hold in ``shift``.
  Hold repair needs the ``shift`` mode as a second scene.
* RTL: the registers without a partner are constant or sign bits that synthesis removed (for example ``u_transform.imag_partial[0][40]``), and the differing registers lie behind them in the transform and the CFAR squares.
  Comparing from matching start states lets an unpartnered RTL register start at a value it can never hold after reset, which is the likely cause; this has not been checked yet.
  Until it is, the result stands as a failure.
