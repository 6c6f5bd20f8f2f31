================================
014 Partition with port buffers
================================

The partition was built again from its global placement (commit ``73dc750``, 8 threads) with two changes for the items that run 010 left open:

* Every port that switches meets a buffer (``sg13g2_buf_4``), added after scan stitching.
  At the port itself 228 buffers crowded the 110 um gap between the north macros and global routing overflowed there on Metal4 (3 overflows); at the centre of the cells that each port net joins they routed clean.
  The port hold padding goes on the far side of the buffer.
* Repair at global routing keeps margins of 0.05 ns for setup and hold.

Stage figures::

    port buffers: 228
    port hold padding: 24 delay cells
    hold cells 247, 4033 um2 of 339882 um2 standard-cell area (1.19%)
    shift mode hold cells 5
    clk_smp registers   2173   2.335   2.424   2.372   0.906

Global routing had no overflow and detailed routing no marker.
At global routing, setup read -0.201 ns before repair and -0.082 ns after it (13 endpoints), all on ``cfg_carrier_en[0]``, where a hold delay cell (0.67 ns at the slow corner) sits ahead of four levels of decode into ``u_input/entry``.
Global routing took 1,141 s and detailed routing 1,196 s.

Sign-off
========

A full run was started and stopped after 148 s, when the checks below had ended:

=============  ======  ===========================================================================
Check          Result  Items
=============  ======  ===========================================================================
slack          open    setup met at every corner; hold -0.0098 ns at the fast corner in both modes, ``u_input/tag[0]_reg`` to the history SRAM's ``A_BM[15]``
electrical     open    port buffers pass; capacitance over at 3 SRAM outputs, worst ``u_window/g_macro[0]`` ``A_DOUT[58]``, 68.98 fF against 64
structure      fail    99 loops and 99 nets with two drivers, one at each output port buffer
equiv, rtl     fail    95 of 95 outputs differ, from the same cause
gatesim        error   the final netlist does not build, from the same cause
power, ir      error   the workload bench fails on the final netlist
=============  ======  ===========================================================================

The loops are a naming fault, not a wiring one.
An output port's buffer took a new net to the port, and the driver's net kept the port's name.
``write_verilog`` then wrote the driver's net under the port's name and an ``assign`` from the buffer's net to the port, so each output was driven twice.
The database's connections were right.
``flow/finish.tcl`` now gives each port's net the port's name before it writes anything.

The SRAM outputs met the 20% capacitance margin at global routing, but sign-off takes 1.12 times the nominal extracted capacitance at the slow corner, and they came out up to 35% above the estimate.
Repair at global routing now keeps a capacitance margin of 35% and a hold margin of 0.1 ns; run 017 routes the partition again with both.
