==============================================
013 Top trees balanced for shift, global route
==============================================

The top's clock tree step was run again from the placement of run 012 with two changes (commit ``263b90d``): the ``pclk`` and ``clk_ncr`` registers are delayed behind their muxes to the ``clk_smp`` mean, and in the shift session each partition's ``scan_clk`` pin is padded against the top registers' mean ``scan_clk`` arrival.
Global routing followed.

From ``5_cts.log`` and the shift session::

    clock balance: apb_root, 41 delay buffers, 4.157 ns short before, -1.004 ns after
    clock balance: ncr_root, 41 delay buffers, 4.405 ns short before, -0.818 ns after
    hold cells 322, 5249 um2 of 831073 um2 standard-cell area (0.63%)
    shift mode hold cells 878

=====================================  ==================  ==================
Figure                                 Run 012             Run 013
=====================================  ==================  ==================
setup after the tree, slow (ns)        -2.455, 31 ends     -2.474, 31 ends
shift hold before its repair (ns)      -                   -1.868, 221 ends
shift hold cells                       -                   878
``func`` hold cells                    -                   322 (0.63%)
global route overflow                  1,780               2,002
overflow in the north strip            70                  80
=====================================  ==================  ==================

The first delay buffer's step misled the batch, and ``pclk`` and ``clk_ncr`` ended about 1 ns late, but that was not the main fault.
In ``shift``, ``scan_clk`` comes from the west pin, beside the ``pclk`` and ``clk_ncr`` muxes, and runs 5.5 mm east to the ``clk_smp`` and ``clk_rpt`` muxes under their functional pins.
Balancing the trees in ``func`` leaves that offset in ``shift``, and the shift hold repair again padded the handshake data from ``pclk`` into ``clk_smp`` (``u_apb/hs_write_reg`` to ``u_apb/carrier_en[26]_reg/D``, 15 delay cells, -3.96 ns against its 8.68 ns bound in ``func``).
The balance for ``shift`` must be made on each mux's ``scan_clk`` input, measured in the shift session.

The congestion report, sorted by place, shows that the column is not where the top overflows:

====================================  ========  ================================
Place                                 Overflow  Nets
====================================  ========  ================================
under the partitions' south edge      848       ``rd0_addr`` to ``rd3_addr``
over the partitions and channels      1,077     ``rdK_addr``, ``scan_head``
north strip                           77        beat and sample chains
====================================  ========  ================================

Only 3.78 um lie between the die's south edge and the partitions, and a readout pin of the block is placed anywhere within the span of its partition's readout pins, so most readout nets run sideways through that margin.

Next steps
==========

* Place each ``rdK_*`` pin of the block right under the partition's own pin of the same name, so that each readout net is a straight drop.
  The floorplan now does so (all 300 readout pins within 10 nm of their partition pin, checked on a scratch floorplan), and the top has not been routed with it yet.
* Balance ``scan_clk`` at each mux's scan input in the shift session, and take the ``pclk`` and ``clk_ncr`` padding out of the functional balance.
* Then route the top globally again and look at what is left in the strip.
