=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported only faults they could show.
A second reading of the plan against the requirements later added rows S1 to S4.
Every row below is fixed in the design plan, and the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - History data handed from ``clk_smp`` to ``clk_rpt`` in half a ``clk_rpt`` cycle: the 6.5 ns access leaves 0.5 to 0.9 ns for the offset of two trees, and the short ``clk_rpt`` tree fails setup.
     - medium
     - Macro output caught by a ``clk_smp`` register at the next edge, then the ``clk_rpt`` port register (E1 request, middle-edge read, E2, E3, E4). ``clk_smp`` and ``clk_rpt`` built as one balanced group.
     - partition bench ``test=workload`` and top bench ``test=workload`` (latency and content of every readout); flat timing of the hand-offs at all four placements (run 016: hand-off hold 0.32 and 0.55 ns at the slow corner, met; the clk_smp to clk_rpt offset at the readout registers is 0.36 to 0.50 ns against 0.3, open)
   * - R2
     - Read phase lost after gating or reset. A ``clk_smp`` phase counter restarts at either parity, so the read lands on the wrong edge.
     - medium
     - Phase taken every cycle from a ``clk_rpt`` toggle register sampled on ``clk_smp``, in each partition and the top.
     - partition bench ``test=reset`` (release at both phases) and ``test=gating`` (gates closed for 37 and 3 cycles), top bench ``test=resets`` and ``test=restart`` (a request on every cycle while stopped clocks start again, at both phases)
   * - R3
     - Tag cleared by the superframe marker: the last samples before the marker are overwritten early, and a slot across the marker never closes.
     - medium
     - Tag is a free-running count modulo 256. The count since the marker serves matching only. Old slots close before slot 0 of the new page loads.
     - top bench ``test=frame`` (601-sample superframe, early marker in mid-burst, bursts in slot 7)
   * - R4
     - Report at slot close outruns the 256-sample history at h = 100.
     - medium
     - Half-width limited in hardware, derived with the fetch time (S1).
     - top bench ``test=frame`` (h = 80 on eight carriers of one partition closing in one round, every fetch from the UW start)
   * - R5
     - Top strip too narrow for full setting buses (333 wires at B = 8).
     - high
     - Settings held in each relay station, a narrow write bus, strip sized from its wire count.
     - top global route with the strip overflow check ``checks/targets_top.py``: run 013 read 80 overflows in the strip (2,002 in the block, most on the readout nets in the south margin), still open
   * - R6
     - Gate closed in mid-traffic freezes a readout, and a hit in flight comes out minutes later into a wrong slot.
     - medium
     - ``cfg_clock_en`` separate from the carrier enables, lowered after a drain, idle outputs, no report until the window is refilled.
     - partition bench ``test=gating`` and ``test=carrier_en``, top bench ``test=gating``
   * - R7
     - ``rst_n`` alone returns the page state to page 0 active while software keeps writing page 0, and an APB access during the reset hangs ``apb_pready``.
     - medium
     - ``rst_n`` synchronized into ``pclk``, accesses needing the sample domain end with ``apb_pslverr`` during its reset, no page active after reset, port A writes checked against a ``pclk`` copy.
     - top bench ``test=resets`` (long resets, and pulses shorter than a ``pclk`` cycle with an access in the first cycle after them) and ``test=registers``
   * - R8
     - Top column too small for a flip-flop-heavy top (0.42 mm2 of cells in 0.59 mm2).
     - medium
     - Column about 1,000 um, queue sized for every carrier closing in one round.
     - top placement, run 003 (column at 52%)
   * - R9
     - Partition macro halos left out of the area estimate.
     - medium
     - Halo at least 10 um, partition about 1,200 x 920 um, re-derived from the first synthesis.
     - partition placement, run 003, and the floorplan check (``make check``)
   * - S1
     - Eight carriers of one partition close slots with h = 94 in the same round. Their eight fetches share one readout port, and the eighth starts after the UW start has been overwritten.
     - medium
     - Fetch time of eight simultaneous reports included in the history bound. Half-width limited to 80, and a plan write with a larger value refused.
     - top bench ``test=frame`` (h = 81 refused, eight fetches of one partition)
   * - S2
     - A partition's clocks stop before its last burst is reported and fetched, and ``rd_valid`` can freeze high.
     - medium
     - Open slots of disabled carriers close at the carrier's next sample. A timer keeps the clocks for 8,192 cycles after the last report. Requests stop with ``cfg_clock_en``, and the clocks run 8 more cycles so the last response completes.
     - top bench ``test=gating`` (fetches late in the 8,192-cycle timer, ``CLOCK_EN``), partition bench ``test=gating`` and ``test=stop``
   * - S3
     - ``presetn`` alone clears the ``pclk`` copy of the page state to the value used after ``rst_n`` (no page active), so the first write can overwrite the live page. A handshake cut by ``presetn`` can look like a new write.
     - medium
     - The copy is invalid after ``presetn`` until refreshed, which locks both pages. The handshake's ``pclk`` data registers are not reset, and a new transfer waits for the acknowledge to be seen low.
     - top bench ``test=resets`` (``presetn`` alone with page 0 active, settings writes cut at six points)
   * - S4
     - The allowed offset between the ``clk_smp`` and ``clk_rpt`` pins is in no timing check, so hold repair can leave the hand-offs at zero slack that the chip then loses.
     - medium
     - A 0.15 ns pin offset is added both ways as inter-clock uncertainty at both levels and in flat timing, and the integration notes give the same figure.
     - constraints of both levels (timing notes); flat timing with the offset (run 016: hand-offs met, block skew and budgets open)

These were also checked and found sound: two window reads and one masked write in four cycles, history write bandwidth, input buffer depth, the window and time-plan read paths, pins per edge, the 3.3 + 1.8 ns insertion split, the 1.5% + 1.5% IR split, scan chain lengths and lock-up latches, hold padding at SRAM inputs, and rotating the UW instead of the data.

Top clock distribution
======================

The clock lines of the top (Back-end notes, "Top clock distribution") changed the clock architecture, so they were reviewed in the same way before their first run: one reviewer with no part in them, given the requirements, the plan and the new distribution, worked cases through both modes at both corners with the kit's Liberty on hand-built chains.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``scan_clk`` insertion in ``shift``: west pin, a 4.3 mm line along the strip to the root muxes, a line of the common length to partition 3 and its tree make 5.8 to 6.0 ns at the slow corner with ``sg13g2_buf_16`` stages, against 5.1 ns, before any trim.
     - high
     - Lines of ``sg13g2_inv_16`` (0.09 ns a stage where a buffer takes 0.17 ns), clock nets on Metal4 and up so that the lines run on Metal5, and the root placed where the lines balance. The ``scan_clk`` pin stays on the west edge, as the specification gives it.
     - run 023: estimated 4.26 ns at global route (``make top-clocks``), and 5.184 ns in flat timing of the routed top before its ECO, still over target (open)
   * - C2
     - ``scan_clk`` skew inside a partition (0.55 to 0.79 ns against 0.5 in run 021) counts only the partition's registers, which all hang on its one ``scan_clk`` pin, so no change at the top can mend it.
     - high
     - None at the top. On the partition's own clock tree database (run 022, placement estimate, slow corner) its registers in ``shift`` span 0.19 ns, so the larger flat figure comes from what the partition sees at its pin in the block, which flat timing of run 023 is to show.
     - run 023, flat timing of the routed top: 0.350 ns in each of the four partitions, the same at every placement
   * - C3
     - The common line length is set by whichever load is farthest, and the placer put the ``pclk`` and ``clk_ncr`` muxes beside their west pins, which made every line 0.6 mm longer (8 stages instead of 7).
     - medium
     - Both muxes stand fixed at the west end of the column's top row, and the clock tree log names the line that sets the length.
     - ``5_cts.log`` of run 023: 20 lines of 4,015 um in 7 stages, set by the ``pclk`` mux's line
   * - C4
     - The shift session fitted the partitions' ``scan_clk`` trims at the fast corner, where the functional trims were fitted at the slow one, so in ``shift`` at the slow corner the partitions land 0.2 to 0.35 ns off the top's mean.
     - medium
     - Each partition's ``scan_clk`` pin takes the trim of its ``clk_smp`` pin, and the ``pclk`` and ``clk_ncr`` trims are fitted at the slow corner with both corners loaded.
     - run 023: ``scan_clk`` block skew 0.42 ns at the clock tree and 0.53 ns at global route (estimates), 0.899 ns slow and 0.411 ns fast in flat timing of the routed top (slow over target, open)
   * - C5
     - The lines are alike only on the placement estimate. With no layer rule one line can route on Metal3 and another on Metal5, 1.73 against 1.24 ns for 3.7 mm at the slow corner, which breaks the 0.3 ns offset between a partition's two pins.
     - medium
     - Clock nets at the top route on Metal4 and up, and the distribution is judged again on global-route parasitics before detailed routing.
     - run 023: offset 0.236 to 0.326 ns at the slow corner in flat timing of the routed top, over 0.3 at partitions 0 and 3 (open)
   * - C6
     - The trim step overshoots: a first buffer for a shortfall of 0.045 ns leaves 0.085 ns over, and the two pins of a partition are rounded separately against two means, up to 0.19 ns of offset.
     - low
     - A first buffer only for a shortfall of 0.065 ns, counts rounded down, the ``clk_smp`` root trimmed one buffer at a time, and each ``clk_rpt`` pin trimmed against its own partition's ``clk_smp`` pin.
     - ``5_cts.log`` balance lines (run 023)
   * - C7
     - The notes said that ``shift`` reaches every register through the functional buffers and that the trees scale like the lines' cells; neither holds (the west line is added, and line stages scale by 1.5 against 2.4 for trims).
     - low
     - Notes corrected.
     - Back-end notes, "Top clock distribution"

Checked and found sound: line geometry inside the core with stage lengths of 118 to 806 um, fanout at every root (at most 8), line loads and slews well inside their limits, the mux selects and case analysis in both modes, hold on the relay-to-partition paths and at the 2:1 hand-offs within the budgets' 1.15 ns allowance, and the lock-up latches at the scan chain steps.
