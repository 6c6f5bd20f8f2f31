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
Between ``clk_smp`` and ``clk_rpt`` we add the 0.15 ns that the two pins may lie apart at chip level (design plan, "Clock offset at the pins").
OpenSTA replaces a clock's own uncertainty with an inter-clock value where one is set, so the inter-clock values are written in full:

==================  ==============  =============
Launch to capture   Setup unc (ns)  Hold unc (ns)
==================  ==============  =============
clk_smp to clk_rpt  0.671           0.200
clk_rpt to clk_smp  0.411           0.200
==================  ==============  =============

Cells and nets are derated by 5% early and late, on clock and data paths alike.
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
We derive them from the top logic at the other end of each port and from the clock tree budgets in the design plan.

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

=================================  ========  ====================  =====================  ===========
Ports                              Clock     Max (ns)              Min (ns)               Budget (ns)
=================================  ========  ====================  =====================  ===========
``smp_*``, ``cfg_*`` in            clk_smp   c + 1.0 = 2.15        0.1 - c = -1.05        -1.1 / 2.2
``det_*`` out                      clk_smp   0.6 + 0.2 + c = 1.95  0.05 - 0 - c = -1.1    -1.1 / 2.0
``rd_req``, ``rd_addr`` in         clk_rpt   6.9 + 0.3 + c = 8.35  0.8 + 0.05 - c = -0.3  -0.3 / 8.4
``rd_data``, ``rd_valid`` out      clk_rpt   6.9 + 0.3 + c = 8.35  0.8 + 0.05 - c = -0.3  -0.3 / 8.4
=================================  ========  ====================  =====================  ===========

Note that the negative minimums leave the hold padding at the partition's pins.
At the fast corner a ``sg13g2_dlygate4sd3_1`` gives about 0.29 ns, so the north ports need about four of them each, some 600 cells in all, or roughly 2% of the partition's area.
The readout ports need about one each.
The maximums leave the partition at least 6 ns for any logic behind ``cfg_*``, which is the only unregistered group.

The settings ``cfg_*`` are static in operation but are still timed as ``clk_smp`` paths, because they are written from the relay station while the partition runs.

On the first placed partition, with ideal clocks, the port paths had at least 4.96 ns of setup slack at the slow corner, and hold slack down to -1.05 ns at the fast corner before any hold repair, as derived.

Scan budgets
============

The top's scan ports face the tester.
We give them 10 ns on each side of the 40 ns period (0.0 / 10.0 ns in and out), as for APB.

In a partition, chain ``k`` starts at ``scan_in[k]`` on the west edge and ends at ``scan_out[k]`` on the east edge through a lock-up latch, which is open while ``scan_clk`` is low.
``scan_out`` therefore changes after the falling edge, 20 ns into the cycle.
The same clock offset of 1.15 ns applies, since ``scan_clk`` reaches the registers through the same root muxes and tree.

* ``scan_out``: the far end is the next partition's first flop (0.3 ns of wire and 0.2 ns setup) or the top chain, which may start up to 5 mm to the west (3.5 ns).
  Its need is 3.5 + 0.2 + c = 4.85 ns, but the budget must also pair with the next partition's ``scan_in``.
  We set 16.0 ns, which leaves the latch path 40 - 16 - 1.2 - 20 = 2.8 ns after the falling edge.
  Its min is 0.05 - c = -1.1 ns.
* ``scan_in``: partition 0 is fed from the block pin (10 + 1.0 ns across the top column + c = 12.15 ns), and the others from the previous partition's latch, which may arrive 40 - 16 - 1.2 + 0.3 + c = 24.25 ns after the mean.
  We set 24.5 ns, so the first flop still has about 14 ns.
  Its min comes from the block pin, 0.1 - c = -1.05 ns, taken as -1.1 ns.
* Every other partition port in ``shift``: its max comes from a relay register (as in ``func``) or from a block pin driven by the tester (10 ns, plus up to 3.5 ns across the block, plus c), which gives 14.65 ns for ``scan_en`` at partition 3.
  We set 15.0 ns for inputs and outputs alike.
  The min stays at the functional figure, because the D paths that ``shift`` times are never captured there, and a looser min would only ask for hold padding of its own.

At the top, every port in ``shift`` gets 10.0 ns as its max, and the functional ports keep their functional minimums for the same reason.

======================================  =========  ===========  ===========
Ports in ``shift``                      Level      Input (ns)   Output (ns)
======================================  =========  ===========  ===========
``scan_in``                             partition  -1.1 / 24.5
``scan_out``                            partition               -1.1 / 16.0
``scan_en``, ``smp_*``, ``cfg_*``       partition  -1.1 / 15.0
``det_*``                               partition               -1.1 / 15.0
``rd_*``                                partition  -0.3 / 15.0  -0.3 / 15.0
scan ports, APB, ``m_rpt_*``            top        0.0 / 10.0   0.0 / 10.0
``s_smp_*``                             top        0.4 / 10.0
``rdK_*``                               top        0.8 / 10.0   0.8 / 10.0
======================================  =========  ===========  ===========

``scan_en`` is held at 1 in ``shift``, so its budget binds nothing today, and is there for a capture mode.
``scan_mode`` is static and has no budget.

Exceptions
==========

There are no multicycle paths, no clock groups and no full false paths.
Every asynchronous input and every crossing keeps a bound by ``set_max_delay -ignore_clock_latency``, with its hold check removed by ``set_false_path -hold``.

==========================  ==========  ==========  ==============================================================
From / to                   Modes       Bound (ns)  Reason
==========================  ==========  ==========  ==============================================================
``rst_n``                   both        8.68        asynchronous reset of ``clk_smp``, ``clk_rpt`` and ``pclk``
``presetn``                 both, top   20.0        asynchronous reset of ``pclk``
``rst_ncr_n``               both, top   37.03       asynchronous reset of ``clk_ncr``
``pclk`` to ``clk_smp``     func, top   8.68        APB handshake, request synchronized and data held
``clk_smp`` to ``pclk``     func, top   8.68        acknowledge, read data and page state back to the APB side
``clk_ncr`` to ``clk_smp``  func, top   8.68        Gray-coded NCR count, whose bits must stay within one period
``scan_in``, ``scan_out``   func        8.68        chain ends, which carry nothing while ``scan_en`` is 0
==========================  ==========  ==========  ==============================================================

Each reset is bounded by one period of the fastest clock it releases.
In ``shift`` the reset synchronizers pass the raw resets straight to the registers, and the resets keep the same bounds there.
The chain ends in ``func`` are bounded rather than given a clock, because a chain may begin on ``clk_smp`` or ``clk_rpt``, and a delay on one clock would make a false crossing to the other.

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
* Until the chains are stitched, the four bounds on the chain ends in ``func`` match no path.
