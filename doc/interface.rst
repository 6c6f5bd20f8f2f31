====================
Tukums-BPD interface
====================

This note gives what is seen at the ports and registers of both levels, fully enough to verify from.
Where two requests can meet on one address or resource, it gives the outcome or says that the order is free.
The function behind the ports is in the design plan.

Block ports (``bpd_top``)
=========================

Budgets count from the mean clock arrival at the registers.
Every input is driven by ``sg13g2_buf_4`` and every output sees 20 fF.

=====================  =====  ======  ===========  ===============  ============================================
Port                   Dir    Width   Clock        Delay max / min  Edge
=====================  =====  ======  ===========  ===============  ============================================
``clk_smp``            in     1                                     north
``clk_rpt``            in     1                                     north
``s_smp_tdata``        in     32      clk_smp      3.9 / 0.4 ns     north
``s_smp_tvalid``       in     1       clk_smp      3.9 / 0.4 ns     north
``rdK_req``            in     1       clk_rpt      6.9 / 0.8 ns     south, below partition K (K = 0 to 3)
``rdK_addr``           in     9       clk_rpt      6.9 / 0.8 ns     south, below partition K
``rdK_data``           out    64      clk_rpt      6.9 / 0.8 ns     south, below partition K
``rdK_valid``          out    1       clk_rpt      6.9 / 0.8 ns     south, below partition K
``m_rpt_tdata``        out    48      clk_rpt      7.8 / 0.0 ns     south, below the top column
``m_rpt_tvalid``       out    1       clk_rpt      7.8 / 0.0 ns     south, below the top column
``pclk``               in     1                                     west
``presetn``            in     1       async                         west
``apb_psel``           in     1       pclk         10 / 0 ns        west
``apb_penable``        in     1       pclk         10 / 0 ns        west
``apb_pwrite``         in     1       pclk         10 / 0 ns        west
``apb_paddr``          in     12      pclk         10 / 0 ns        west
``apb_pwdata``         in     32      pclk         10 / 0 ns        west
``apb_prdata``         out    32      pclk         10 / 0 ns        west
``apb_pready``         out    1       pclk         10 / 0 ns        west
``apb_pslverr``        out    1       pclk         10 / 0 ns        west
``clk_ncr``            in     1                                     west
``rst_ncr_n``          in     1       async                         west
``rst_n``              in     1       async                         west
``scan_clk``           in     1                                     west
``scan_mode``          in     1       static                        west
``scan_en``            in     1       scan_clk                      west
``scan_in``            in     4       scan_clk                      west
``scan_out``           out    4       scan_clk                      west
=====================  =====  ======  ===========  ===============  ============================================

Channelizer port
----------------

A word is taken at each ``clk_smp`` edge with ``s_smp_tvalid`` high, unless the sample domain is in reset.
There is no TREADY.
The word format and the drop of malformed words are given in the design plan.

Readout ports
-------------

``rdK_*`` connect straight to partition K's ``rd_*`` pins.

* A request is ``rdK_req`` high at a ``clk_rpt`` edge, with the word address on ``rdK_addr``.
  The address is ``{carrier[2:0], tag[7:2]}`` for the partition's local carrier, and the word holds the samples with tags ``{tag[7:2], 0}`` to ``{tag[7:2], 3}``, sample ``l`` as ``{Q, I}`` in bits ``[16l+15:16l]``.
* The response is ``rdK_valid`` high with ``rdK_data`` at the third ``clk_rpt`` edge after the one that took the request (launch to capture, 4 cycles).
  Requests can be made on every cycle, and responses come in order with the same spacing.
* A response holds every sample written up to and including the ``clk_smp`` edge that coincides with the request's capture edge.
  A sample written at a later edge is not in it, even when it falls in the same word.
  The write and the read of one word therefore never collide, and their order is fixed.
* With round-robin input, a sample is in the history at most 32 ``clk_smp`` cycles after the partition takes it (at most 40 after its word is taken on ``s_smp``). Input that fills the partition's buffer can add up to 8 cycles.
  A response to a request captured within that time may hold the old or the new sample of that lane, but once a response has held the new one, later ones never hold the old.
* A lane never written since power-up reads an undefined value.
* ``rdK_valid`` is low in every other cycle, and ``rdK_data`` is then undefined.
* A request is ignored, with no ``rdK_valid``, while ``rst_n`` is asserted or in the two ``clk_rpt`` cycles after it, and while the partition's ``cfg_clock_en`` is low.
  After ``cfg_clock_en`` rises, the first request taken is given below.

Readout after a clock start
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's clocks stop at the eighth ``clk_smp`` edge after its ``cfg_clock_en`` falls, and start again at the second edge after it rises.
We call a ``clk_smp`` edge aligned when a ``clk_rpt`` edge coincides with it, and middle otherwise.
The read slot is found again from phase registers that stopped with the clocks, so the first request taken depends on the edges at which the clocks stopped and started.

=========================  ==============================  ======================================================
``cfg_clock_en`` rose at   Clocks stopped at               First request taken
=========================  ==============================  ======================================================
a middle edge              any edge                        the one at the ``clk_rpt`` edge 3 cycles after the rise
an aligned edge            a middle edge, or after reset   the one at the ``clk_rpt`` edge 2 cycles after the rise
an aligned edge            an aligned edge                 the one at the ``clk_rpt`` edge 4 cycles after the rise
=========================  ==============================  ======================================================

Cycles are ``clk_smp`` cycles.
In the first two rows this is the first ``clk_rpt`` edge of the started clocks.
In the last row that edge is lost while the phase registers catch up, and its request gets no ``rdK_valid``.
Every request before the first one taken is ignored, and every later one is taken.
The stop that follows the release of ``rst_n`` counts as a stop at a middle edge.

Report port
-----------

A report is one beat, ``m_rpt_tvalid`` high for one ``clk_rpt`` cycle with ``m_rpt_tdata``.
Reports can come on consecutive cycles.

=========  ============  =====================================================
Bits       Field         Meaning
=========  ============  =====================================================
[15:0]     power         ``P`` of the best hit, 0 when not found
[23:16]    tag           tag of the best hit's last UW sample, 0 when not found
[27:24]    bin           frequency bin of the best hit, 0 when not found
[32:28]    carrier       carrier 0 to 31
[37:33]    demodulator   from the plan entry
[40:38]    slot          slot 0 to 7
[41]       page          page of the plan entry
[42]       found         a hit lay in the window
[47:43]    reserved      zero
=========  ============  =====================================================

Reports leave in the order in which slots close.
A report leaves within 12 ``clk_smp`` cycles of the edge that takes the ``s_smp`` word which closes its slot, plus two cycles for each report queued ahead of it.
A report that finds the 32-entry queue full is dropped, and ``DROPPED`` counts it.

APB port
--------

The APB slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``.
Every access has at least one wait state.
Accesses to registers held on ``pclk`` and to the plan end in the second access cycle.
Accesses to registers in the sample domain cross by handshake and end within 16 ``pclk`` cycles.
``paddr[1:0]`` are ignored.
``apb_penable`` is not read: the slave takes a transfer's setup phase from ``apb_psel`` while it is idle and counts the access phase itself, as APB's fixed order of phases allows.
An access to an address not listed ends in its second access cycle with ``apb_pslverr`` and changes nothing.

Registers
=========

=============  ==========  ======  ======  ===========================================================
Address        Name        Access  Domain  Content
=============  ==========  ======  ======  ===========================================================
0x000          ID          RO      pclk    0x42504401
0x004          CARRIER_EN  RW      smp     bit c enables carrier c, reset 0
0x008          UW_LO       RW      smp     ``cfg_uw[31:0]``, reset 0
0x00C          UW_HI       RW      smp     ``cfg_uw[63:32]``, reset 0
0x010          SCALE       RW      smp     [7:0] ``cfg_scale``, 4 fractional bits, reset 0
0x014          PAGE_SW     WO      smp     [0] page to make active at the next marker, reads as zero
0x018          PAGE_STATE  RO      pclk    [0] active valid, [1] active page, [2] pending valid, [3] pending page, [4] copy valid
0x01C          MALFORMED   RO      smp     [15:0] malformed words dropped, held at 65,535
0x020          DROPPED     RO      smp     [15:0] reports dropped on a full queue, held at 65,535
0x024          NCR_TIME    RO      smp     NCR counter as seen in ``clk_smp``
0x028          NCR_MARK    RO      smp     NCR counter at the last marker
0x02C          CLOCK_EN    RO      smp     [3:0] ``cfg_clock_en`` of partitions 0 to 3
0x800 - 0xFFC  PLAN        RW      pclk    entry ``paddr[10:2]`` = ``{page, carrier[4:0], slot[2:0]}``
=============  ==========  ======  ======  ===========================================================

Unlisted bits read as zero and are ignored on write.
A write to a read-only register ends with ``apb_pslverr``.
In ``PAGE_STATE``, bits [1] and [3] read zero while [0] and [2] are clear, and [3:0] read zero while [4] is low.
The page state shown is at most 9 ``pclk`` cycles plus 6 ``clk_smp`` cycles old.

Plan entry
----------

=========  =============  ======================================================
Bits       Field          Meaning
=========  =============  ======================================================
[16:0]     end            expected last UW sample, as a count since the marker
[23:17]    half_width     window half-width ``h``, at most 80
[28:24]    demodulator    demodulator that owns the slot
[30:29]    reserved       zero
[31]       valid          the slot holds a burst
=========  =============  ======================================================

A carrier's slots must be in increasing order of ``end``.
The plan memory is not cleared by any reset, so software must write all 256 entries of a page, unused slots with ``valid`` clear, before it switches to that page.
After either reset, plan writes are refused until ``PAGE_STATE`` shows the copy valid (bit 4), which takes about 8 ``pclk`` cycles, so software polls that bit first.

Write outcomes
--------------

* A plan write ends with ``apb_pslverr`` and writes nothing when its page is the active or the pending page, when the ``pclk`` copy of the page state is not valid, while a granted ``PAGE_SW`` write is waiting for the copy to show it, or when ``valid`` is set with ``half_width`` over 80.
* A plan read of either page is always served.
* A ``PAGE_SW`` write ends with ``apb_pslverr`` when a switch is already pending, or when it names the active page, and then changes nothing.
  Otherwise the page becomes pending, and at the next marker it becomes active.
* A write to ``CARRIER_EN``, ``UW_LO``, ``UW_HI`` or ``SCALE`` is in force in every partition within 64 ``clk_smp`` cycles of its ``apb_pready``.
  Offsets computed in between may use old or new bytes.
* The bytes of a ``CARRIER_EN`` write leave on the settings bus in partition order, one a cycle, and each relay station adds a cycle.
  When no earlier setting is still waiting on the bus, partition K therefore sees the write exactly 2K ``clk_smp`` cycles after partition 0, and its ``cfg_clock_en`` rises, or its gating timer starts, that much later.
* While the sample domain is in reset, an access to a sample-domain register ends in its second access cycle with ``apb_pslverr`` and does nothing.
  The sample domain counts as in reset from the fall of ``rst_n`` until the second ``pclk`` edge after its rise.
  An access already waiting for the sample domain when ``rst_n`` falls ends with ``apb_pslverr`` and does nothing, unless its answer came first.
* An access whose setup phase begins within 3 ``pclk`` cycles after ``presetn`` rises is served, but may take up to 16 access cycles.
  From the ``pclk`` edge at which the synchronized ``rst_n`` is released, such accesses are served.

Meeting requests
================

==============================================  =============================================================
Requests                                        Outcome
==============================================  =============================================================
readout and history write, same word            the response holds the writes up to the capture edge
port A write and port B read                    never the same address, because port A may not write the live pages
a granted ``PAGE_SW`` and a plan write          the write is refused from the ``PAGE_SW`` access until the copy shows the pending page, and after that whenever it targets the pending page
``PAGE_SW`` and a marker in the same cycle      the marker sees the switch only when ``PAGE_SW`` was in force before the marker's word; the order is free within 64 ``clk_smp`` cycles of ``apb_pready``
report and a full queue                         the report is dropped and ``DROPPED`` counts it
settings write in mid-traffic                   in force within 64 cycles, offsets in between may mix bytes
carrier disabled in mid-traffic                 its open slot closes at its next sample with one report, flagged by what was found so far; hits after the disable are ignored
carrier enabled in mid-traffic                  no report before the next marker, and no hit before its 65th sample
partition gated while a readout is pending      cannot happen: requests stop with ``cfg_clock_en`` and the clocks run 8 more cycles
two hits of one carrier in one window           the stronger is kept, the earlier on a tie
==============================================  =============================================================

Short ``rst_n`` pulses
======================

Every synchronizer of ``rst_n``, in the top and in the partitions, resets its flops asynchronously.
A low pulse on ``rst_n`` of any width therefore clears the sample domain exactly as a long reset does:

* every setting returns to zero, so every carrier is disabled and every partition stops its clocks,
* no page is active, and the open slots and the queued reports are dropped without a report,
* ``MALFORMED``, ``DROPPED`` and ``NCR_MARK`` read zero,
* the plan memory and the history keep their contents, but samples whose words were taken on ``s_smp`` in the last 48 ``clk_smp`` cycles before ``rst_n`` falls may be missing from the history, because they are still in cleared registers.

The ``pclk`` side sees the pulse through its own synchronizer, as the write outcomes above give, from the fall of ``rst_n`` until the second ``pclk`` edge after its rise.
An access whose setup phase is taken at or before that edge is handled as during reset.
The access set up in the first ``pclk`` cycle after a pulse shorter than a ``pclk`` cycle is therefore refused like any other: a sample-domain access ends in its second access cycle with ``apb_pslverr``, a plan write ends with ``apb_pslverr``, and ``PAGE_STATE`` reads bit 4 low.
From the next edge, sample-domain accesses are served.
The page-state copy becomes valid 2 to 5 ``pclk`` cycles after the release edge, depending on where the pulse fell in the copy's refresh, so software polls bit 4 as after a long reset.

Words on ``s_smp`` are dropped from the fall of ``rst_n`` up to and including the second ``clk_smp`` edge after its rise.

Short ``presetn`` pulses
========================

``presetn`` reaches the ``pclk`` side through one synchronizer, which asserts its reset asynchronously, and that reset also clears the ``pclk`` halves of both handshakes.
A low pulse on ``presetn`` of any width, including one shorter than a ``pclk`` cycle that falls between two edges, therefore clears the ``pclk`` side exactly as a long reset does, and nothing else:

* the APB slave returns to idle, and ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low from the fall,
* the ``pclk`` copy of the page state becomes invalid, so ``PAGE_STATE`` reads zero and every plan write is refused until bit 4 is set again,
* the settings, the page state, ``MALFORMED``, ``DROPPED``, ``NCR_TIME``, ``NCR_MARK`` and ``CLOCK_EN`` are not cleared, since they are held outside the ``pclk`` side, and the settings read back as written before the pulse,
* the plan memory keeps its contents.

The sample domain, the NCR counter and the readout and report ports are not disturbed.
Words on ``s_smp`` are taken, reports leave and readouts are answered as if no pulse had come.

Because ``presetn`` resets the whole APB bus, the master gives up the transfer in progress when it falls, and the slave gives no ``apb_pready`` for it.
What that transfer leaves depends on where the pulse fell in it:

=================================  ==============================================================================
Transfer in progress               Outcome
=================================  ==============================================================================
read                               nothing changes
sample-domain write, ``PAGE_SW``   takes effect if the sample domain had taken the request before the fall, and is dropped otherwise, never half applied
plan write                         may or may not take place, and the entry then holds the old or the new word
=================================  ==============================================================================

Software writes such a plan entry again before it switches to its page.
A pulse that falls at the very edge that writes the entry can leave the macro and the copy of its valid bit that the matcher reads (design plan, "Time plan") one old and one new, and only a new write of the entry makes them agree.

The slave ignores ``apb_psel`` at the first three ``pclk`` edges after ``presetn`` rises, the synchronizer releasing at the second, and takes a transfer at the fourth at the earliest.
The access whose setup phase begins in the first ``pclk`` cycle after the pulse is therefore taken at that fourth edge:

* a read of ``ID``, ``PAGE_STATE`` or the plan, and a plan write, end in the fourth access cycle,
* ``PAGE_STATE`` reads zero, and a plan write ends with ``apb_pslverr`` and writes nothing, because the copy is not valid yet,
* a sample-domain access is served and ends within 16 access cycles, and a read returns the value held before the pulse.

The copy becomes valid 8 to 10 ``pclk`` cycles after the rise, depending on where the ``clk_smp`` edges fall.
It then shows the same pages as before the pulse, or the pending page made active when a marker came in between.
Software polls bit 4 before it writes the plan, as after a long reset.

Short ``rst_ncr_n`` pulses
==========================

``rst_ncr_n`` reaches the NCR counter through one synchronizer, which asserts its reset asynchronously.
A low pulse on ``rst_ncr_n`` of any width, including one shorter than a ``clk_ncr`` cycle that falls between two edges, therefore returns the counter to zero exactly as a long reset does, and clears nothing else:

* counting resumes at the third ``clk_ncr`` edge after the rise, and ``NCR_TIME`` reads N - 3 from the N-th edge after the rise on (zero until the fourth), seen up to 3 ``clk_smp`` cycles late,
* ``NCR_MARK`` keeps its value until the next marker, which records the restarted count,
* the settings, the page state and its ``pclk`` copy, ``MALFORMED``, ``DROPPED``, ``CLOCK_EN`` and the plan memory are not cleared, and ``PAGE_STATE`` bit 4 stays set,
* the APB slave, the sample domain and the readout and report ports are not disturbed.

When the pulse falls, the counter's Gray code changes in many bits at once, so ``NCR_TIME`` may read any value for two ``clk_smp`` cycles after the fall.
A read of ``NCR_TIME`` in progress at the pulse may therefore return any value, and so may ``NCR_MARK`` when a marker is taken in those two cycles.
The restart follows the ``clk_ncr`` edges, so where the rise falls between two of them moves it by up to one ``clk_ncr`` cycle.

The access whose setup phase begins in the first ``pclk`` cycle after the pulse is served as at any other time.
A ``pclk``-side access ends in its second access cycle, a plan write to a page that is neither active nor pending is taken, and a sample-domain read returns the value held before the pulse.
A read of ``NCR_TIME`` returns zero, because its value is taken within 70 ns of the rise, and ``NCR_TIME`` leaves zero only after the fourth ``clk_ncr`` edge, over 111 ns after it.

Scan mode
=========

``scan_mode`` is static and is changed only while ``rst_n``, ``presetn`` and ``rst_ncr_n`` are asserted.
With ``scan_mode`` high and ``scan_en`` low (capture), every clock root of the top and the partitions runs on ``scan_clk``, and ``clk_smp``, ``clk_rpt``, ``pclk`` and ``clk_ncr`` are not used.
The resets reach the registers without their synchronizers, and the partition clock gates are open.
The history and the report queue take their read phase from the ``clk_rpt`` toggle seen on ``clk_smp``, which now changes at every edge, so no read slot ever comes.

==================  ==============================================================
Output              While ``scan_mode`` is high
==================  ==============================================================
``apb_*``           as in functional mode, on ``scan_clk``
``rdK_valid``       low, because no request is taken
``rdK_data``        holds its value
``m_rpt_tvalid``    low
``m_rpt_tdata``     holds its value, which is zero after ``rst_n``
``scan_out``        low in RTL, and the last register of each chain once stitched
==================  ==============================================================

Registers read and write as in functional mode, and ``NCR_TIME`` counts ``scan_clk`` cycles.
Slots still close and their reports are queued.
The first 32 reports after ``rst_n`` stay in the queue, and every later one is dropped and counted in ``DROPPED``.

Partition ports (``bpd_part``)
==============================

L = B/4 bin lanes.
Every port is registered on the partition side, except the static settings and the clock, reset and scan pins.

=====================  =====  ========  ==========  =====================================================
Port                   Dir    Width     Clock       Meaning
=====================  =====  ========  ==========  =====================================================
``clk_smp``            in     1                     sample clock
``clk_rpt``            in     1                     readout clock
``scan_clk``           in     1                     shift clock
``rst_n``              in     1         async       raw reset, synchronized in the partition
``smp_valid``          in     1         clk_smp     a sample this cycle
``smp_data``           in     27        clk_smp     [7:0] I, [15:8] Q, [18:16] local carrier, [26:19] tag
``cfg_uw``             in     64        static      UW pattern
``cfg_scale``          in     8         static      CFAR scale
``cfg_carrier_en``     in     8         static      carrier enables
``cfg_clock_en``       in     1         static      root gate enable
``det_valid``          out    1         clk_smp     a detection beat this cycle
``det_first``          out    1         clk_smp     first beat of an offset
``det_carrier``        out    3         clk_smp     local carrier
``det_tag``            out    8         clk_smp     tag of the last UW sample
``det_hit``            out    L         clk_smp     hit flag of each lane
``det_power``          out    16L       clk_smp     bin power of each lane
``rd_req``             in     1         clk_rpt     readout request
``rd_addr``            in     9         clk_rpt     word address
``rd_data``            out    64        clk_rpt     readout word
``rd_valid``           out    1         clk_rpt     readout response
``scan_in``            in     4         scan_clk    chain inputs, west edge
``scan_out``           out    4         scan_clk    chain outputs, east edge
``scan_en``            in     1         scan_clk    shift enable
``scan_mode``          in     1         static      selects ``scan_clk`` at every root
=====================  =====  ========  ==========  =====================================================

Static settings change only by a write from the top's relay station, and the partition takes each setting at the offset it starts.
