=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported only faults they could show.
A second reading of the plan against the requirements later added rows S1 to S4.
Every row below is fixed in the design plan, and the last column names the test or run that covers it.

============  ==================================================================  ========  ===================================================================  ===========================================
Finding       Failing case                                                        Severity  Fix                                                                  Covered by
============  ==================================================================  ========  ===================================================================  ===========================================
R1            History data handed from ``clk_smp`` to ``clk_rpt`` in half a        medium    Macro output caught by a ``clk_smp`` register at the next edge, then  partition bench ``test=readout``, top bench
              ``clk_rpt`` cycle: the 6.5 ns access leaves 0.5 to 0.9 ns for the             the ``clk_rpt`` port register (E1 request, middle-edge read, E2,     ``test=readout``; flat timing at all four
              offset of two trees, and the short ``clk_rpt`` tree fails setup.              E3, E4). ``clk_smp`` and ``clk_rpt`` built as one balanced group.    placements (pending, first full pass)
R2            Read phase lost after gating or reset. A ``clk_smp`` phase counter   medium    Phase taken every cycle from a ``clk_rpt`` toggle register sampled   partition bench ``test=phase``
              restarts at either parity, so the read lands on the wrong edge.               on ``clk_smp``, in each partition and the top.
R3            Tag cleared by the superframe marker: the last samples before the    medium    Tag is a free-running count modulo 256. The count since the marker   top bench ``test=superframe``
              marker are overwritten early, and a slot across the marker never              serves matching only. Old slots close before slot 0 of the new page
              closes.                                                                       loads.
R4            Report at slot close outruns the 256-sample history at h = 100.      medium    Half-width limited in hardware, derived with the fetch time (S1).    top bench ``test=halfwidth``
R5            Top strip too narrow for full setting buses (333 wires at B = 8).    high      Settings held in each relay station, a narrow write bus, strip sized  top global route (pending, first full pass)
                                                                                            from its wire count.
R6            Gate closed in mid-traffic freezes a readout, and a hit in flight    medium    ``cfg_clock_en`` separate from the carrier enables, lowered after a  partition bench ``test=gating``, top bench
              comes out minutes later into a wrong slot.                                    drain, idle outputs, no report until the window is refilled.         ``test=gating``
R7            ``rst_n`` alone returns the page state to page 0 active while        medium    ``rst_n`` synchronized into ``pclk``, accesses needing the sample    top bench ``test=resets``, ``test=pages``
              software keeps writing page 0, and an APB access during the reset             domain end with ``apb_pslverr`` during its reset, no page active
              hangs ``apb_pready``.                                                         after reset, port A writes checked against a ``pclk`` copy.
R8            Top column too small for a flip-flop-heavy top (0.42 mm2 of cells    medium    Column about 1,000 um, queue sized for every carrier closing in one  top placement (utilization of the column)
              in 0.59 mm2).                                                                 round.
R9            Partition macro halos left out of the area estimate.                 medium    Halo at least 10 um, partition about 1,200 x 920 um, re-derived from  partition placement, floorplan check
                                                                                            the first synthesis.
S1            Eight carriers of one partition close slots with h = 94 in the same  medium    Fetch time of eight simultaneous reports included in the history     top bench ``test=halfwidth``
              round. Their eight fetches share one readout port, and the eighth             bound. Half-width limited to 80, and a plan write with a larger
              starts after the UW start has been overwritten.                               value refused.
S2            A partition's clocks stop before its last burst is reported and      medium    Open slots of disabled carriers close at the carrier's next sample.  top bench ``test=gating``, partition bench
              fetched, and ``rd_valid`` can freeze high.                                    A timer keeps the clocks for 8,192 cycles after the last report.     ``test=gating``
                                                                                            Requests stop with ``cfg_clock_en``, and the clocks run 8 more
                                                                                            cycles so the last response completes.
S3            ``presetn`` alone clears the ``pclk`` copy of the page state to the  medium    The copy is invalid after ``presetn`` until refreshed, which locks   top bench ``test=resets``
              value used after ``rst_n`` (no page active), so the first write can            both pages. The handshake's ``pclk`` data registers are not reset,
              overwrite the live page. A handshake cut by ``presetn`` can look               and a new transfer waits for the acknowledge to be seen low.
              like a new write.
S4            The allowed offset between the ``clk_smp`` and ``clk_rpt`` pins is   medium    A 0.15 ns pin offset is added both ways as inter-clock uncertainty   constraints of both levels, flat timing
              in no timing check, so hold repair can leave the hand-offs at zero            at both levels and in flat timing, and the integration notes give    (pending, first full pass)
              slack that the chip then loses.                                               the same figure.
============  ==================================================================  ========  ===================================================================  ===========================================

The reviewers also checked these and found them sound: two window reads and one masked write in four cycles, history write bandwidth, input buffer depth, the window and time-plan read paths, pins per edge, the 3.3 + 1.8 ns insertion split, the 1.5% + 1.5% IR split, scan chain lengths and lock-up latches, hold padding at SRAM inputs, and rotating the UW instead of the data.
