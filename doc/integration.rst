=================
Integration notes
=================

Tukums-BPD is delivered as one hard block, ``bpd_top``, with four placed copies of the partition ``bpd_part`` inside it.
These notes give what the chip must provide around it.

Placement and power
===================

* The block is a rectangle of at least 5:1.
  Its north edge faces the channelizer, its south edge the demodulator array, and its west edge the APB, NCR and scan sources.
* Signals use Metal1 to TopMetal1.
  TopMetal2 is reserved for chip power, and the block's supply pins are on TopMetal2.
* The block's static IR drop is within 1.5% of each rail.
  The chip grid must keep its own drop to the block's pins within 1.5%, so that the total stays within 3%.

Clocks
======

=============  ===========  ========================================================================
Clock          Frequency    Requirement at the pins
=============  ===========  ========================================================================
``clk_smp``    115.2 MHz    main clock
``clk_rpt``    57.6 MHz     divided from ``clk_smp``, rising edges aligned with it within 0.15 ns
``pclk``       50 MHz       asynchronous
``clk_ncr``    27 MHz       asynchronous
``scan_clk``   25 MHz       shift only, with ``scan_mode`` and ``scan_en`` high
=============  ===========  ========================================================================

The block's timing already allows 0.15 ns between the ``clk_smp`` and ``clk_rpt`` pin edges, in either direction.
A larger offset at the pins eats into the hold margin of the two readout hand-offs and the report port, and is not covered.

Resets
======

``rst_n``, ``presetn`` and ``rst_ncr_n`` are asynchronous and active low, and each is synchronized inside the block.
Each can be asserted alone, with the outcomes given in the design plan ("Resets alone").
After ``rst_n`` every carrier is disabled and no page of the time plan is active, so software must program the settings and request a page switch again.

Demodulator readout
===================

* A demodulator fetches a burst from the history of the partition that owns its carrier, over that partition's readout port ``rdK``.
  It computes the word address from the report's tag, ``{carrier[2:0], tag[7:2]}``, and reads back from the UW end.
* A request made at a ``clk_rpt`` edge is answered at the fourth edge after its launch, with one request possible every cycle.
* A reported burst can be fetched for at least 8,192 ``clk_smp`` cycles after its report, even after its carrier has been disabled.
  With the half-width limit of 80 samples, its UW start stays in the history for at least 17 samples (over 540 ``clk_rpt`` cycles) after the eighth fetch of one partition could have ended.

Reports
=======

The report port has no TREADY.
The receiver must take a report in every ``clk_rpt`` cycle in which ``m_rpt_tvalid`` is high.
