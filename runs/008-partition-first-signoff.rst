=======================================
008 First sign-off run of the partition
=======================================

The routed partition of run 007 was finished (fill, GDS streamed with KLayout, 0 errors) and given to ``signoff run signoff/bpd_part.toml`` at commit ``7a2bb31``.
The run was stopped after its first group of results, because the written netlist could not be read.

Results seen
============

==============  =======  ===============================================================
Check           Verdict  Item
==============  =======  ===============================================================
lock            PASS
design          PASS
size            PASS
bench           PASS     12 of 12
coverage        PASS
placement       PASS
grid            PASS
antenna         PASS
corners         PASS
macros          PASS
rtl, equiv      ERROR    Yosys: ``Cannot add cell \port_hold_0 because a signal with the same name was already created``
structure       ERROR    same
crossings       ERROR    same
power, ir       ERROR    same
gatesim         ERROR    final netlist, same; the synthesized netlist passed
parasitics      FAIL     24 nets without parasitics, all ``port_hold_*``
electrical      FAIL     ``clkbuf_0_rpt_clk/X`` fanout 16 (at most 8); 88 ports with no buffer between port and logic
slack           FAIL     hold ``func`` fast -0.010 ns and ``shift`` fast -0.022 ns, ``scan_in[1]`` to ``drain_count[1]_reg/SCD``; output hold in ``shift`` -0.114 to -0.237 ns on ``rd_data``
==============  =======  ===============================================================

Not reached: drc, lvs, routing, clocks, sdc, constrained, exceptions, record and the rest.

Causes and fixes
================

* The clock tree stage named each port padding cell and the net behind it ``port_hold_N`` alike, and Verilog allows no net named as an instance.
  The nets are now ``port_hold_net_N`` (and the ``clk_rpt`` delay buffers' nets ``clk_rpt_delay_net_N``), the same fault that the scan stitching had with its lock-up latches.
  The partition is being rebuilt from the clock tree on with the fix.
* The ``clk_rpt`` root buffer drives 16 sinks, over the kit's fanout limit of 8 that binds clock nets too.
  The tree's cluster settings must keep the root within 8 as well.
* The flow buffers no ports, and the sign-off wants a buffer at every port that switches, so the placement stage needs ``buffer_ports`` (with ``insert_buffer`` where case analysis holds an input).
* The flow repairs hold in ``func`` only.
  In ``shift`` the readout outputs miss their output hold by up to 0.24 ns, and one chain head misses by 22 ps, so hold repair needs the ``shift`` SDC as a second scene.

These are open for the next pass.
