=====================================
019 Top shift balance from the centre
=====================================

A trial of the shift session alone, ``flow/cts_shift.tcl`` of this commit on the functional clock tree of run 016 (``5_cts_func.odb``), in a scratch folder at 4 threads, with the partition views of run 018.
The ``pclk`` and ``clk_ncr`` muxes' scan inputs take ``scan_clk`` from the centre, where it reaches the ``clk_smp`` and ``clk_rpt`` muxes, through a line of ``sg13g2_buf_16`` back west (``trunk_lines`` with a prefix of its own), instead of from the west pin through chains of delay buffers.

Mean ``scan_clk`` arrival of the registers behind each mux against those behind the ``clk_smp`` mux, on placement parasitics::

    clock trunk scan_return_net: 9 buffers
    clock balance: u_apb_mux/u_mux/A1, 3 delay buffers, 0.161 ns short before, -0.001 ns after
    clock balance: u_ncr_mux/u_mux/A1, 6 delay buffers, 0.334 ns short before, 0.010 ns after

========================================  ================  =========================
Figure                                    Run 016           Trial
========================================  ================  =========================
offset at the fast corner before padding  3.42 / 3.57 ns    0.16 / 0.33 ns
delay buffers on the two scan inputs      63 / 66           3 / 6
offset at the slow corner after padding   not measured      -0.010 / +0.013 ns
shift hold before its repair              -0.556 ns, 186    -0.303 ns, 136
shift hold cells                          225               130
========================================  ================  =========================

The slow corner was read in a separate session from the trial's ``5_cts.odb`` with the ``shift`` SDC; both corners agree within 0.02 ns, where run 016's chains, balanced at the fast corner, came out 3.86 ns late at the slow one after routing.
The trial was not routed, so the routed offset is still to be seen.
The partitions' ``scan_clk`` pins keep 7 to 38 delay buffers balanced at the fast corner, which flat timing suggests scale the same way (run 016).
