==================
Timing constraints
==================

Each level has one SDC for each mode, ``func`` and ``shift``.
Both are read flat on the layout, so they name ports and clocks only, and every name they use exists in the mode that reads it.
Port budgets count from the mean clock arrival at the level's own registers (``at_mean_arrival``).
Before the clock tree is built this is the ideal clock edge, and after it the register nearest the mean becomes the reference pin.

Clocks
======

============  ===========  ======  ======  ==============  =============
Clock         Period (ns)  Mode    Levels  Setup unc (ns)  Hold unc (ns)
============  ===========  ======  ======  ==============  =============
``clk_smp``   8.68         func    both    0.261           0.050
``clk_rpt``   17.36        func    both    0.521           0.050
``pclk``      20.0         func    top     0.600           0.050
``clk_ncr``   37.03        func    top     1.111           0.050
``scan_clk``  40.0         shift   both    1.200           0.050
============  ===========  ======  ======  ==============  =============

Every clock is created on its own port.
``clk_rpt`` gets exactly twice the ``clk_smp`` period with its rising edge at 0, so the timer sees the two as synchronous and times the hand-offs between them as 2:1 paths (8.68 ns for setup, a same-edge hold check).

Setup uncertainty is 3% of the capturing clock's period and hold uncertainty is 50 ps.
Between ``clk_smp`` and ``clk_rpt`` the SDC adds the 0.15 ns that the two pins may lie apart at chip level (design plan, "Clock offset at the pins").
OpenSTA replaces a clock's own uncertainty with an inter-clock value where one is set, so the inter-clock values are written in full:

==================  ==============  ===================  ========================
Launch to capture   Setup unc (ns)  Hold unc, top (ns)   Hold unc, partition (ns)
==================  ==============  ===================  ========================
clk_smp to clk_rpt  0.671           0.200                0.500
clk_rpt to clk_smp  0.411           0.200                0.500
==================  ==============  ===================  ========================

The partition's hand-offs also carry what the top adds between its own two pins and the partition's.
The two clocks come from different pins, so their paths share nothing and OCV counts in full on both.
At the fast corner, where hand-off hold binds, run 027 measured up to 0.28 ns between the early ``clk_rpt`` arrival and the late ``clk_smp`` arrival at a partition's pins (partition 3), and 0.18 ns the other way (partition 0).
The partition therefore closes hold on the hand-offs against 0.05 + 0.15 + 0.30 = 0.50 ns.
With 0.20 ns, run 027's flat timing missed hold on them by up to 0.201 ns at the fast corner.
At the slow corner the same spread reaches 0.44 ns, but the padding that the fast corner sets is about twice as long there (flat hold +0.175 ns in run 027 with 0.20 ns).
Setup keeps 0.15 ns, since the hand-offs keep at least 2.2 ns of setup slack in flat timing (run 027, slow corner).

Cells and nets are derated by 5% early and late, on clock and data paths alike.
The flow and flat timing read the kit's standard-cell Liberty (revision 0.1.4), while the sign-off command reads the flow platform's copy (revision 0.1.3), whose cells are 2 to 3% faster at the slow corner: flat timing read the matcher's column path 0.19 ns slower over its data path than the top's sign-off did (run 035).
The flow keeps the kit's, the slower of the two.
Every input, clocks included, is driven by ``sg13g2_buf_4`` and every output sees 20 fF.

Modes
=====

* ``func``: ``scan_mode`` and ``scan_en`` are held at 0 by case analysis.
  Every root mux passes its functional clock and every scan flop takes D.
* ``shift``: ``scan_mode`` and ``scan_en`` are held at 1.
  Every root mux passes ``scan_clk``, so every register, macro clock pin and lock-up latch is on that one clock.
  At the top the functional clock ports are also held at 0, as the tester keeps them while shifting.
  Without that, the partitions' views, which are written in ``func``, would take those ports as running clocks.
  Capture is not timed.

The kit's scan flops check SCD against the clock in both modes, and D in both modes as well.
The timer therefore finds paths from the scan ports in ``func`` and from the functional ports in ``shift``, and each port gets a bound in both modes.

Block budgets
=============

The top's budgets are the specification's (min / max, in ns).

==================================  ========  =========  ==========
Ports                               Clock     Input      Output
==================================  ========  =========  ==========
``s_smp_tdata``, ``s_smp_tvalid``   clk_smp   0.4 / 3.9
``rdK_req``, ``rdK_addr``           clk_rpt   0.8 / 6.9
``rdK_data``, ``rdK_valid``         clk_rpt              0.8 / 6.9
``m_rpt_tdata``, ``m_rpt_tvalid``   clk_rpt              0.0 / 7.8
APB                                 pclk      0.0 / 10   0.0 / 10
==================================  ========  =========  ==========

Partition budgets
=================

One partition netlist is placed four times, so its budgets must hold at every placement.
They are derived from the top logic at the other end of each port and from the clock tree budgets in the design plan.

Clock offset
------------

The partition's budgets count from its own mean register arrival, and the far end is a top register (a relay station register for the north ports, the top's mean for the readout ports).
Two terms separate the two clock arrivals:

* The skew across the block is at most 0.8 ns per domain.
  The partition's mean lies among its own registers, so a top register of the same domain is within 0.8 ns of it at any placement.
* Up to 3.3 ns of the partition's insertion delay is top tree, which the partition's own run never sees.
  Its 5% OCV, counted once on the path to the partition pin and once on the path to the top register (CRPR credit ignored), adds 0.33 ns.

The clock offset is therefore taken as c = 0.8 + 0.33 = 1.13 ns, rounded to 1.15 ns, either way.
The 0.5 ns skew within a partition needs no term of its own, because the partition's run times its port registers at their real arrival.

Top segments
------------

From the kit's Liberty (``sg13g2_sdfrbp_1``, ``sg13g2_buf_2`` into 20 fF):

* clock to output of a top register: 0.31 ns slow, 0.12 ns fast
* relay register to partition pin, with its buffer and up to 600 um of strip wire: at most 1.0 ns slow, at least 0.1 ns fast
* partition pin to relay register: at most 0.6 ns of wire and buffer plus 0.2 ns setup, at least 0.05 ns with a hold time taken as 0
* block readout pin to partition readout pin (a buffer and a short wire, since the partition reaches the south edge): 0.3 ns slow, 0.05 ns fast

Functional budgets
------------------

An input's max is the latest arrival at the pin after the partition's mean edge, and its min the earliest.
An output's max is what the far register needs before its edge, counted back to the partition's mean edge, and its min is the earliest the pin may change, negated.

The hold padding of the north ports (``smp_*``, ``cfg_*``, ``det_*``) belongs to the top.
Each of those nets runs through the strip between a relay register and the partition pin, and the strip has rows to spare, while the partition's pins share a 110 um gap between two macros.
The partition's minimums are therefore set close to what its own paths give without padding, and the top delays each segment until it covers the rest:

* input: the segment must take at least min + c at the fast corner, so the top adds P = min + c - 0.1 ns
* output: the segment must take at least c + min, since the relay register's hold time is taken as 0, so the top adds P = min + c - 0.05 ns

A ``sg13g2_dlygate4sd3_1`` gives 0.24 ns at the fast corner and 0.63 ns at the slow one, derates included, so padding costs 2.6 times its fast delay at the slow corner.
These are light-load figures, so the cells must stand ahead of the buffer that drives the pin.
The max takes that cost, because it bounds the slow arrival of the same segment:

* input: max = c + 1.0 + 2.6 P
* output: max = 0.6 + 0.2 + c + 2.6 P

=====================================  ========  ========  ======================  ===========
Ports                                  Clock     Min (ns)  Max (ns)                Budget (ns)
=====================================  ========  ========  ======================  ===========
``smp_*``, ``cfg_uw``, ``cfg_scale``,  clk_smp   -0.1      2.15 + 2.6 x 0.95       -0.1 / 4.7
``cfg_clock_en`` in                                        = 4.62
``cfg_carrier_en`` in                  clk_smp   -0.5      2.15 + 2.6 x 0.55       -0.5 / 3.6
                                                           = 3.58
``det_*`` out                          clk_smp   -0.1      1.95 + 2.6 x 1.0        -0.1 / 4.6
                                                           = 4.55
``rd_req``, ``rd_addr`` in             clk_rpt   -0.3      6.9 + 0.3 + c = 8.35    -0.3 / 8.4
``rd_data``, ``rd_valid`` out          clk_rpt   -0.3      6.9 + 0.3 + c = 8.35    -0.3 / 8.4
=====================================  ========  ========  ======================  ===========

The readout minimums are 0.8 + 0.05 - c, and some of those ports keep a delay cell on the partition's side.

The north minimums come from the placed partition with ideal clocks.
Slack is given for the budgets above, hold at the fast corner and setup at the slow one:

==================  ==============  ===============
Ports               Hold (ns)       Setup (ns)
==================  ==============  ===============
``smp_*``           -0.02           3.23
``cfg_uw``          0.14            1.71
``cfg_scale``       0.11            2.72
``cfg_clock_en``    -0.04           2.48
``cfg_carrier_en``  -0.11           1.10
``det_*``           0.04            3.12
==================  ==============  ===============

* At -0.1 ns the north pins are at most a few hundredths of a nanosecond short of hold, which hold repair closes with a small cell where needed and no chain of delay cells.
* ``cfg_carrier_en`` feeds the carrier decode, the longest setup path from a pin.
  A min of -0.1 ns would push its max to 4.7 ns and cut its setup slack to about 0.2 ns, so it keeps -0.5 ns and a max of 3.6 ns.
* 3.7 ns is left at the slow corner for any logic behind ``cfg_uw``, ``cfg_scale`` and ``cfg_clock_en``, and 4.8 ns behind ``cfg_carrier_en``.

The former minimums of -1.1 ns (0.1 - c for inputs, 0.05 - c for outputs) left every top segment at its natural delay and put all of the padding inside the partition.
About 490 delay cells and most of the hold cells then stood around the north pin gap, and global routing overflowed there after the clock tree.
Moving the delay cells to their loads and lowering the layer reductions brought the overflow down but never to zero.
With the padding at the top, the gap holds only the pins and the first stage of logic behind them:

===========================================  =============================================
Run                                          Overflow (Metal2 / Metal3 / Metal4 / Metal5)
===========================================  =============================================
0.65 / 0.5 / 0.15, delay cells at the pins   246 / 379 / 703 / 169
0.65 / 0.5 / 0.15, delay cells at the loads  138 / 262 / 460 / 48
0.3 / 0.3 / 0.15, delay cells at the loads   13 / 19 / 255 / 12
the same on the current netlist              42 / 15 / 52 / 5
0.3 / 0.3 / 0.15, north padding at the top   0 / 0 / 0 / 0
===========================================  =============================================

==================================  ======================  ======================
After the clock tree                North padding inside    North padding at the
                                                            top
==================================  ======================  ======================
port delay cells                    455                     25
hold cells (share of cell area)     877 (4.08%)             311 (1.50%)
fast hold before repair             -1.158 ns, 787 ends     -1.158 ns, 415 ends 
==================================  ======================  ======================

The 25 delay cells that are left serve the readout ports and the scan chain heads (``scan_in`` keeps its min of -1.1 ns), none of them near the north edge.

The former maximums could not take the padding on the top's side.
An input segment had at most 2.2 - c = 1.05 ns at the slow corner, and the relay register, its buffer and the strip wire already take 1.0 ns of it.
A min can therefore only rise if its max rises by the padding's slow-corner delay as well.

At the top, the north pins of one partition take at most about 580 delay cells (four on each of the 101 main inputs, three on each ``cfg_carrier_en`` pin and five on each ``det_*`` output), or some 2,300 cells and 38,000 um2 for the four partitions.
That is 6% of the strip's free rows, and it counts against the top's hold cell budget.
These counts assume the shortest segment and the full offset c, so the top's hold repair, which works from the real offset, will add less.
The top's segments must therefore take at least 1.05 ns at the fast corner (0.65 ns for ``cfg_carrier_en``), counted from the relay register's clock pin for inputs and to it for outputs.

The top's hold repair pads to these minimums through the partition's budget views.
The plain views ask only for what the registers behind each pin need, which is counted from those registers' own clock arrival, so the top padded a segment only up to that, and flat timing of run 023 found the north inputs at down to -0.545 ns (``func``) and -0.701 ns (``shift``) at the slow corner against -0.1 ns.
``flow/views.tcl`` therefore writes a second view at each corner in which every input hold check that a budget names is raised to the budget's minimum plus the partition's mean register arrival behind the pin (0.967 ns for ``clk_smp`` at the fast corner in run 022's partition), and every session of the top's flow reads that view.
At the slow corner the budget view also delays every output that a budget names, so that it leaves at the budget's maximum.
Its clock-to-output arcs rise to the mean register arrival plus the period, less the maximum and the setup uncertainty, and keep their growth with load.
The top's setup repair then fits the segment beyond each pin into the rest of the period.
With the plain view the top saw over 2 ns of setup slack on ``det_carrier`` of partition 3, whose segment flat timing put 0.276 ns over its budget (run 027), and so never repaired it.
The fast view keeps the real outputs, because hold repair works there and a later output would hide a hold miss.
Sign-off, the hand-off and flat timing read the plain views.

Shift mode has views of its own.
The functional views clock every register at the ``clk_smp`` and ``clk_rpt`` pins, which the top's shift constraints hold at 0, so until run 032 the top timed no partition input in ``shift`` at all, and flat timing of run 030 found ``shift`` minimums of partition 0 down to -0.318 ns against -0.1 (``smp_data[16]`` to ``[18]``) and -0.510 ns against -0.5 (``cfg_carrier_en[7]``), while the same segments met their ``func`` minimums.
``flow/views.tcl`` therefore also writes each partition's slow and fast view from ``bpd_part.shift.sdc`` (``VIEW_MODE=shift``), clocked at the ``scan_clk`` pin, and a budget copy whose input hold checks stand at the ``shift`` budgets' minimums plus the mean ``scan_clk`` register arrival.
The top's shift hold sessions (``flow/cts_shift.tcl`` and the shift ECO) read that copy; its outputs stay real, since ``shift`` has 40 ns for setup.

The settings ``cfg_*`` are static in operation but are still timed as ``clk_smp`` paths, because they are written from the relay station while the partition runs.

Scan budgets
============

The top's scan ports face the tester.
They get 10 ns on each side of the 40 ns period (0.0 / 10.0 ns in and out), as for APB.

In a partition, chain ``k`` starts at ``scan_in[k]`` on the west edge and ends at ``scan_out[k]`` on the east edge through a lock-up latch, which is open while ``scan_clk`` is low.
``scan_out`` therefore changes after the falling edge, 20 ns into the cycle.
The same clock offset of 1.15 ns applies, since ``scan_clk`` reaches the registers through the same root muxes and tree.

* ``scan_out``: the far end is the next partition's first flop (0.3 ns of wire and 0.2 ns setup) or the top chain, which may start up to 5 mm to the west (3.5 ns).
  Its need is 3.5 + 0.2 + c = 4.85 ns, but the budget must also pair with the next partition's ``scan_in``.
  The budget is 16.0 ns, which leaves the latch path 40 - 16 - 1.2 - 20 = 2.8 ns after the falling edge.
  Its min is 0.05 - c = -1.1 ns.
* ``scan_in``: partition 0 is fed from the block pin (10 + 1.0 ns across the top column + c = 12.15 ns), and the others from the previous partition's latch, which may arrive 40 - 16 - 1.2 + 0.3 + c = 24.25 ns after the mean.
  The budget is 24.5 ns, so the first flop still has about 14 ns.
  Its min comes from the block pin, 0.1 - c = -1.05 ns, taken as -1.1 ns.
* Every other partition port in ``shift``: its max comes from a relay register (as in ``func``) or from a block pin driven by the tester (10 ns, plus up to 3.5 ns across the block, plus c), which gives 14.65 ns for ``scan_en`` at partition 3.
  The budget is 15.0 ns for inputs and outputs alike.
  The min stays at the functional figure, because the D paths that ``shift`` times are never captured there, and a looser min would only ask for hold padding of its own.

At the top, every port in ``shift`` gets 10.0 ns as its max, and the functional ports keep their functional minimums for the same reason.

======================================  =========  ===========  ===========
Ports in ``shift``                      Level      Input (ns)   Output (ns)
======================================  =========  ===========  ===========
``scan_in``                             partition  -1.1 / 24.5
``scan_out``                            partition               -1.1 / 16.0
``scan_en``                             partition  -1.1 / 15.0
``smp_*``, other ``cfg_*``              partition  -0.1 / 15.0
``cfg_carrier_en``                      partition  -0.5 / 15.0
``det_*``                               partition               -0.1 / 15.0
``rd_*``                                partition  -0.3 / 15.0  -0.3 / 15.0
scan ports, APB, ``m_rpt_*``            top        0.0 / 10.0   0.0 / 10.0
``s_smp_*``                             top        0.4 / 10.0
``rdK_*``                               top        0.8 / 10.0   0.8 / 10.0
======================================  =========  ===========  ===========

``scan_en`` is held at 1 in ``shift``, so its budget binds nothing today, and is there for a capture mode.
``scan_mode`` is static and has no budget.

In ``func`` the scan ports have no budget.
``scan_en`` holds every chain step idle there, so ``scan_in`` and ``scan_out`` are bounded to one sample period instead (see Exceptions), with no hold check.
``scan_in`` keeps a zero input delay on ``clk_smp`` only so that the chain heads have a start; without it the flow's check counts the four first scan inputs as unconstrained endpoints, and the bound takes the place of its setup check.
A step into ``scan_in`` leaves the previous partition's lock-up latch at the falling edge of ``clk_smp``, so a clocked budget could not start before 4.34 ns.
Run 027's flat timing saw these arrivals 4.8 to 5.4 ns after the partition's mean, against the 2.2 ns ``clk_smp`` input budget that the partition had until then.
The chain heads keep their padding for the -1.1 ns minimum of ``shift``.

Exceptions
==========

There are no multicycle paths, no clock groups and no full false paths.
Every asynchronous input and every crossing keeps a bound by ``set_max_delay -ignore_clock_latency``, with its hold check removed by ``set_false_path -hold``.

============================  =========  ==========  =============================================================================
From / to                     Modes      Bound (ns)  Reason
============================  =========  ==========  =============================================================================
``rst_n``                     both       8.68        asynchronous reset of ``clk_smp``, ``clk_rpt`` and ``pclk``
``presetn``                   both, top  20.0        asynchronous reset of ``pclk``
``rst_ncr_n``                 both, top  37.03       asynchronous reset of ``clk_ncr``
``pclk`` to ``clk_smp``       func, top  8.68        APB handshake, request synchronized and data held
``clk_smp`` to ``pclk``       func, top  8.68        acknowledge, read data and page state back to the APB side
``clk_ncr`` to ``clk_smp``    func, top  8.68        Gray-coded NCR count, whose bits must stay within one period
``pclk`` to ``clk_ncr``       func, top  8.68        chain step at a lock-up latch, which carries nothing while ``scan_en`` is 0
``scan_in``, ``scan_out``     func       8.68        chain ends, which carry nothing while ``scan_en`` is 0
through ``u_part*/scan_out``  func, top  8.68        chain steps out of each partition, which carry nothing while ``scan_en`` is 0
============================  =========  ==========  =============================================================================

Each reset is bounded by one period of the fastest clock it releases.
In ``shift`` the reset synchronizers pass the raw resets straight to the registers, and the resets keep the same bounds there.
The chain ends in ``func`` are bounded rather than given a clock, because a chain may begin on ``clk_smp`` or ``clk_rpt``, and a delay on one clock would make a false crossing to the other.

The chain steps out of each partition start at its lock-up latch, open while the partition's clock is low, so in ``func`` they are timed as half-cycle paths from the falling edge of ``clk_smp``.
From partition 3 they cross the block to the top's chains in the column, 5 to 7 mm away, and they missed setup by up to 2.5 ns there (run 015); between partitions the 1.7 mm step missed by up to 1.4 ns.
They carry nothing while ``scan_en`` is 0: every scan flop takes its scan input only with its scan enable high, and every scan enable is the ``scan_en`` port, which ``func`` holds at 0 by case analysis.
They are therefore bounded to one sample period through the partitions' ``scan_out`` pins, like the chain ends, and keep their hold check.
``shift`` times them at its own period.

Crossings
=========

The sign-off configuration of each level lists the crossings that the specification names:

* ``rst_n`` at both levels and ``presetn`` and ``rst_ncr_n`` at the top as reset crossings in ``func``, and as an entry of their own in ``shift``, where the synchronizers are bypassed
* ``rst_n`` into each partition's pin at the top, which the partition synchronizes itself
* the request and acknowledge synchronizers of the APB handshakes, and the data that each qualifies, both ways between ``pclk`` and ``clk_smp``
* the Gray-coded NCR count from ``clk_ncr`` to ``clk_smp``

``clk_smp`` and ``clk_rpt`` are listed as related clocks, since their phase is fixed.

Open points
===========

* The partition's timing views are written from its ``func`` SDC, so the top's ``shift`` run does not see the chains inside the partitions.
  The scan shift simulation must cover them.
* The offsets of the partitions' clock arrivals are checked only in flat timing.
* The partition's views are written from the finished partition with its extracted parasitics and propagated clocks, one corner per session.
  The top's tree balances against the mean arrival of the partition's registers from its clock pins, which the views stage measures at each corner and writes beside the views (``views/bpd_part_CORNER.clocks``), so the top's hold repair sees what the north segments need.
  The views' own clock tree paths lay 0.26 ns below that mean at the slow corner (run 033), and are not used.
* Until the chains are stitched, the four bounds on the chain ends in ``func`` match no path.
