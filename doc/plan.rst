=========================
Tukums-BPD design plan
=========================

Tukums-BPD is the burst preamble detector of an MF-TDMA return-link demodulator.
It sits between the channelizer and the 32 burst demodulators of the chip.
Every 32-symbol unique word (UW) that arrives on any of 32 carriers of 1.8 Msym/s is found, given a sample time and a frequency bin, matched to the burst time plan and reported to the demodulator that owns the slot.
The demodulators then fetch the burst from a history buffer over their own readout port.

The block is built in IHP SG13G2 and runs at 115.2 MHz.
It has two levels.
The partition ``bpd_part`` handles eight carriers and is hardened once.
The top ``bpd_top`` holds four copies of it (``u_part0`` to ``u_part3``) with the common logic and the time plan.

Sample stream
=============

The channelizer delivers 32 carriers at two samples a symbol, 3.6 Msps each, in round-robin order.
That is one sample every cycle of ``clk_smp`` (115.2 MHz = 32 x 3.6 MHz), and the channelizer can never be stalled.

Each word on ``s_smp_tdata`` carries one complex sample:

=========  ============  ==========================================
Bits       Field         Meaning
=========  ============  ==========================================
[7:0]      I             in-phase, two's complement
[15:8]     Q             quadrature, two's complement
[20:16]    carrier       0 to 31
[21]       marker        first word of a superframe
[31:22]    reserved      must be zero
=========  ============  ==========================================

A word with any reserved bit set is malformed.
It is dropped whole, marker included, and counted in ``MALFORMED``.

Counts and tags
---------------

The ingest unit keeps two counters for each carrier, advanced by every well-formed word of that carrier, enabled or not.

* The tag is an 8-bit sample count modulo 256.
  It is cleared only by ``rst_n``, never by the marker.
  It addresses the history buffer and is returned in every detection and report, so a demodulator can find a burst in the history directly.
* The superframe count is a 17-bit count of samples since the marker, held at 131,071.
  A marker sets a restart flag for every carrier.
  The next sample of each carrier (for the marked word's own carrier, that word) gets count 0 and clears the flag.

A word's sample gets the carrier's current tag and count, and both then advance.
Only samples of enabled carriers are sent on to their partition (carrier bits [4:3] select it).
A superframe need not be a multiple of 256 samples long, nor of even length.

Partition data path
===================

A partition owns eight carriers, local numbers 0 to 7, and two sample phases per carrier (the tag's bit 0).
It processes one correlation offset every 4 cycles.
One offset is done for each sample it receives, which is 28.8 M offsets/s for eight carriers at 3.6 Msps.

Input buffer
------------

The eight samples of a partition arrive as a burst of eight consecutive cycles every 32 cycles.
An 8-entry buffer turns them into one sample every 4 cycles.
With round-robin input it holds at most six entries.
A sample that finds it full is dropped.
With input that is not round-robin, which samples a full buffer drops is free.
A sample of a carrier whose ``cfg_carrier_en`` bit is low is also dropped at the input.

Window
------

The correlation window keeps the last 32 samples of each carrier phase at 6-bit I and Q, one sample a symbol apart.
Each 8-bit component is shifted right arithmetically by 2 (floor) to give 6 bits.

The three 64x64 macros are read side by side as one 192-bit row of sixteen 12-bit lanes.
Lane ``n`` holds I in bits ``[12n+5:12n]`` and Q in bits ``[12n+11:12n+6]``, and macro ``m`` holds row bits ``[64m+63:64m]``.
A carrier phase owns two rows, 32 samples, stored as a circular buffer.
For a sample with tag ``t`` of local carrier ``c``:

* position ``p = t[5:1]``, the symbol index modulo 32
* row ``{c[2:0], t[0], p[4]}``, lane ``p[3:0]``

The new sample is written first, with a 12-bit mask, and the carrier phase's two rows are then read.
That is three accesses in each 4-cycle slot.
Rows 32 to 63 are unused.
Read bandwidth sets the count of three macros, and 64 words is the smallest 64-bit macro of the kit.

Segment correlation
-------------------

Let ``x_k`` (k = 0 to 31) be the 32 window samples of the offset, oldest first, so that ``x_31`` is the new sample.
Because the buffer is circular, ``x_k`` lies at position ``(p + 1 + k) mod 32``.
The UW pattern is rotated to the data instead of moving the data.

The UW is a QPSK word of 32 symbols set by ``cfg_uw``.
Symbol ``k`` is ``u_k = a_k + j b_k``, with ``a_k = -1`` if ``cfg_uw[2k]`` is set, else +1, and ``b_k = -1`` if ``cfg_uw[2k+1]`` is set, else +1.
Symbol 0 is sent first.

Each product ``x_k conj(u_k)`` needs only additions:

* real part ``a_k xi_k + b_k xq_k``
* imaginary part ``a_k xq_k - b_k xi_k``

The word is cut into B segments (B = ``NUM_BINS``) of 32/B symbols.
Segment ``m`` sums the products for ``k`` from ``m 32/B`` to ``(m+1) 32/B - 1`` into ``S_m``.

Transform
---------

A B-point DFT across the segment sums forms B frequency bins.
The twiddle factors are rounded to 7 fractional bits:

* ``C_n = round(128 cos(2 pi n / B))``, ``D_n = round(128 sin(2 pi n / B))``, rounded half away from zero
* for bin ``b`` and segment ``m``, ``n = (m b) mod B``
* real sum ``R_b = sum over m of (Sr_m C_n + Si_m D_n)``
* imaginary sum ``I_b = sum over m of (Si_m C_n - Sr_m D_n)``
* ``Yr_b = R_b >>> 7``, ``Yi_b = I_b >>> 7``, arithmetic shifts (floor)

Bin ``b`` holds a frequency offset of ``b / (B T_seg)``, where ``T_seg`` is the segment length; bins from B/2 up are negative offsets.
At B = 8, C_1 = D_1 = 91.

CFAR and peak
-------------

The bin power is ``P_b = min(65535, (Yr_b^2 + Yi_b^2) >> 6)``.

The threshold comes from a cell average over bins and time, kept for each carrier by a fill count ``F`` (7 bits, held at 127) and a noise accumulator ``A`` (21 bits).
Both are zero while the carrier is disabled and after ``rst_n``.
For each offset of a carrier, in order:

1. ``F`` counts the sample.
   The offset is valid when ``F`` is then 64 or more, since its window holds only samples taken after the enable.
   An offset that is not valid gives no detection beats.
2. ``mean = (sum of P_b) >> log2(B)``.
3. On the first valid offset (``F`` = 64) there is no hit, and ``A`` is loaded with ``mean << 5``.
4. On later offsets the threshold is ``T = ((A >> 5) * cfg_scale) >> 4``.
   ``cfg_scale`` is unsigned with 4 fractional bits.
   The peak bin ``b*`` is the lowest-numbered bin of greatest power, and the offset hits when ``P_b* > T``.
   ``A`` then becomes ``A - (A >> 5) + mean``.

Both phases of a carrier share ``F`` and ``A``.
At most one bin of an offset is flagged.

Detection beats
---------------

A valid offset gives four beats on consecutive cycles, ``L = B/4`` bins a beat.
Beat ``i`` carries bins ``iL`` to ``iL + L - 1``, lane ``j`` being bin ``iL + j``:

* ``det_first`` is high on beat 0
* ``det_carrier`` and ``det_tag`` give the offset's local carrier and the tag of its newest sample, which is the last sample of the UW
* ``det_power[16j+15:16j]`` is ``P`` of lane ``j``
* ``det_hit[j]`` is set when the offset hits and lane ``j`` is ``b*``

Beats of different offsets never interleave.
A beat leaves at most 48 cycles after its sample is taken by the partition.

History
-------

The history buffer, one 512x64 macro, holds the last 256 samples of each carrier at full 8-bit width.
A sample with tag ``t`` of local carrier ``c`` goes to word ``{c[2:0], t[7:2]}``, lane ``t[1:0]``, as ``{Q, I}`` in bits ``[16l+15:16l]``.
Each sample is written alone with a 16-bit mask, so a word is readable lane by lane as soon as each sample is in.
That needs one write in 4 cycles.

Within each ``clk_rpt`` cycle the macro has two ``clk_smp`` edges.
The edge aligned with ``clk_rpt`` is the write slot and the middle edge is the read slot, so a readout never waits and never delays a write.

Readout
-------

The demodulator launches a request at ``clk_rpt`` edge E0.

1. E1: the port register takes ``rd_req`` and ``rd_addr``.
2. Middle of the E1 cycle: the macro reads on the ``clk_smp`` edge.
3. E2: a ``clk_smp`` register takes the macro's output.
4. E3: the ``clk_rpt`` port register takes it, and ``rd_valid`` rises with ``rd_data``.
5. E4: the demodulator captures the word.

The latency is thus exactly 4 ``clk_rpt`` cycles from launch to capture, and a request can be made every cycle.
The macro's output is caught within its own clock, because its 6.5 ns access at the slow corner leaves too little of half a ``clk_rpt`` cycle for any offset between the two trees.
The two 2:1 hand-offs left are register to register, with 8.68 ns for setup and a same-edge hold check.
The readout latency bound is fixed by the demodulators' fetch pipeline, so neither hand-off may be pipelined away.

Which ``clk_smp`` edge is the middle one is found every cycle from a ``clk_rpt`` toggle register sampled on ``clk_smp``.
A phase counter on ``clk_smp`` alone would lose the phase when a root gate or a reset restarts the clocks.

Top data path
=============

Relay stations
--------------

Samples travel east along the north strip and detection beats travel west, through one ``bpd_relay`` station above each partition.
Each station is one register stage in each direction.
It also holds its partition's settings (``cfg_uw``, ``cfg_scale``, ``cfg_carrier_en``, ``cfg_clock_en``) in ``clk_smp`` registers, written over a narrow settings bus.
The strip then carries about 250 wires west of partition 0 at B = 8, instead of the 330 that full setting buses would need.

Matcher
-------

The matcher keeps for each carrier the current slot of the active page, its window and the strongest hit in it.
It works in four lanes, one per partition, so that the four beat streams are taken every cycle.

A time-plan entry gives the expected UW end ``E`` as a superframe count and the window half-width ``h``.
The window is ``[E - h, E + h]``.
The count of a hit is that of the sample whose tag it carries.
It is found from the carrier's current count and tag, because a hit is less than 256 samples old.
While the count is held at 131,071, a hit's count is taken as 131,071 less its age in samples.

Each sample event of a carrier (one a cycle, from the ingest unit) drives that carrier's slot state:

1. At the carrier's first sample after a marker, its open slot is closed, and the first valid slot of the active page is loaded if a page is active and the carrier is enabled.
   A hit still in flight when its slot is closed by a marker is not counted.
2. A slot of a carrier that has been disabled is closed at its next sample event, and the carrier then waits for the next marker.
3. An open slot closes at its first sample whose count is ``E + h + 4`` or more.
   The four samples (128 cycles) cover the detection latency, which is under 64 cycles, so every hit whose count lies in the window is counted.
4. On a close the entry of the next valid slot is read over port B.
   Entries whose valid bit is clear are skipped with no report.
   After the last valid slot the carrier waits for the next marker.

The valid bit of every entry is also kept in a flop beside the time plan, written together with port A.
At a close or a marker the matcher takes the carrier's 16 valid bits in the first event stage and picks the next valid slot in the decision cycle, so invalid entries cost no time and port B takes at most one read per sample event.
The entry then arrives four cycles after the decision, and the slot is open from then on.
A hit reaches the matcher at least 24 cycles after its sample's event and the carrier's next sample comes 32 cycles later, so the slot is open for every hit whose count lies in its window, whatever the number of invalid entries before it.
A slot whose entry is still being read counts as open: a marker or a disable at that moment closes it with one report.
Such a close can only come from input that is not round-robin, with two samples of the carrier within four cycles.

A hit in the window replaces the slot's best hit when its power is strictly greater.
Where the windows of consecutive slots overlap, a hit counts only for the slot that is open when it arrives.
Overlapping hits of one carrier in one window, from any offset or bin, thus come down to the single strongest one, and the earliest wins a tie.
Every closed slot gives one report, flagged ``found`` or not.
The report waits four cycles after the close, so that an entry read in flight at the close has written the demodulator field, and leaves on ``m_rpt`` as the report queue below allows.

Half-width limit
----------------

A report must leave, and the demodulator must fetch the UW, before its first sample is overwritten in the history, 256 samples after it was written.
A burst that arrives ``h`` samples early has its UW start ``2h + 63`` samples old when its slot's window ends.
The close adds 4 samples.
In the worst case every carrier closes in the same round, so a report may wait for 31 others (62 cycles, 2 samples).
Eight carriers of one partition share one readout port, and a UW spans 17 words, so the eighth fetch ends 136 ``clk_rpt`` cycles (8.5 samples) after the reports.

``h`` is therefore limited to 80.
The UW start is then at most 160 + 63 + 4 + 2 + 9 = 238 samples old when the last fetch ends, which leaves 17 samples (over 540 ``clk_rpt`` cycles) for the demodulators to begin fetching.
A plan entry with ``h`` over 80 is refused on write.

Report queue
------------

Reports go into a 32-entry queue, enough for every carrier closing a slot in the same round.
They leave on ``m_rpt`` at one a ``clk_rpt`` cycle.
The port has no TREADY, so a report that finds the queue full is dropped and counted in ``DROPPED``.

Time plan
---------

The two-port 512x32 time plan holds two pages of 256 entries, addressed ``{page, carrier[4:0], slot[2:0]}``.
Port A is written and read over APB on ``pclk``.
Port B is read by the matcher on ``clk_smp``.

* Software writes only the page that is neither active nor pending, and the hardware refuses any other write with ``apb_pslverr``, so the two ports never meet on one address.
* A page switch requested over APB takes effect at the next marker.
* The valid bits of both pages are also held in 512 flops on ``pclk``, written with port A and cleared by no reset, like the macro.
  The matcher reads them on ``clk_smp`` only for the active or pending page, which port A can't write, so they are static while read.
* After ``rst_n`` no page is active until a switch and a marker.

NCR time
--------

A 32-bit counter runs on ``clk_ncr``.
It is Gray-coded, synchronized into ``clk_smp`` and decoded there.
``NCR_TIME`` reads it, and ``NCR_MARK`` holds its value at the last marker.

Clocks, resets and modes
========================

=============  ===============  ===========================================  ======================================
Clock          Frequency        Source                                       Used by
=============  ===============  ===========================================  ======================================
``clk_smp``    115.2 MHz        north pin                                    sample path, detection, matching
``clk_rpt``    57.6 MHz         north pin, 2:1 with ``clk_smp``, aligned     readout ports, report port
``pclk``       50 MHz           west pin, asynchronous                       APB, time-plan port A
``clk_ncr``    27 MHz           west pin, asynchronous                       NCR counter
``scan_clk``   25 MHz           west pin                                     every register in mode ``shift``
=============  ===============  ===========================================  ======================================

* ``clk_rpt`` is divided at chip level and arrives on its own pin.
  The constraints create it with exactly twice the ``clk_smp`` period, so the timer sees the 2:1 relation.
* Every clock root, in the top and in each partition, is a clock mux, and ``scan_mode`` selects ``scan_clk``.
  In a partition the ``clk_smp`` and ``clk_rpt`` muxes are each followed by a clock gate.
* Resets are asynchronous, active low, and released through a reset synchronizer in each clock domain of each level.
  ``rst_n`` serves ``clk_smp`` and ``clk_rpt``, ``presetn`` serves ``pclk`` and ``rst_ncr_n`` serves ``clk_ncr``.
  A partition takes ``rst_n`` raw and synchronizes it itself.
* The modes are ``func``, and ``shift`` with ``scan_mode`` and ``scan_en`` at 1.
  Capture is not timed.

Partition gating
----------------

Each partition's clocks are gated at the root by ``cfg_clock_en``.
The gate enable comes from a few registers on the ungated ``clk_smp`` root.
The ``clk_rpt`` gate's enable is a timed 2:1 path from that root.

* The partition takes readout requests only while ``cfg_clock_en`` is high.
  After it falls, the clocks run for 8 more ``clk_smp`` cycles, so a readout already taken completes and ``rd_valid`` returns low before the clocks stop.
* In the top, a timer for each partition is loaded with 8,191 whenever one of its carriers is enabled, one of its carriers' slots closes, or a report of one of its carriers leaves on ``m_rpt``, and counts down otherwise.
  ``cfg_clock_en`` is high while any of its carriers is enabled or the timer is not zero.
  A detected and reported burst therefore stays readable for 8,192 ``clk_smp`` cycles (71 us) after its report.
* When a carrier of a gated partition is enabled, ``cfg_clock_en`` rises at once and the carrier's enable reaches the partition 4 cycles later.
* A newly enabled carrier reports nothing until its window has been refilled and its noise average started (65 samples).
* With all its carriers disabled and its pipeline empty, a partition holds ``det_valid`` and ``rd_valid`` low.
* While ``rst_n`` is asserted the gates are open, so that every register of the partition sees clock edges in reset.
* A sample that reaches a partition in the 8 cycles after its ``cfg_clock_en`` falls may or may not be processed.
  ``F`` and ``A`` of a disabled carrier are cleared on clock edges, so a carrier disabled and enabled again while its partition's clocks are stopped keeps them.
  The top never does either, because it stops a partition only after all its carriers have been disabled for over 8,000 cycles.
* Readout in capture mode is not served, and no report leaves (interface note, section Scan mode).
* While its clocks are stopped, a partition takes no sample and writes nothing, whatever its carrier enables say.
  In mode ``shift`` and in capture (``scan_mode`` high) the gates are forced open, and the whole partition runs on ``scan_clk``.
  A readout of a gated partition gets no ``rd_valid``.

Resets alone
------------

``rst_n`` alone
  Every register on ``clk_smp`` and ``clk_rpt`` is cleared, in the top and the partitions.
  Settings return to zero, so every carrier is disabled, and no page is active.
  ``rst_n`` is also synchronized into ``pclk``.
  While the sample domain is in reset, an APB access that needs it ends at once with ``apb_pslverr``, and a transfer in flight is dropped.
  The falling edge of ``rst_n`` also clears both ``pclk`` request registers at once, through the ``pclk`` copy of ``rst_n``, so a request raised before a pulse shorter than a ``pclk`` cycle never reaches the sample domain after it.
  A flag cleared the same way marks the waiting access, which then ends with ``apb_pslverr`` even where that copy is high again at the next edge, as in capture, where it follows ``rst_n`` directly.
  The ``pclk`` copy of the page state becomes invalid, which locks both pages, and is refreshed once the sample domain runs.
  Port A reads and writes of the inactive page are otherwise unaffected.
``presetn`` alone
  The APB slave and the ``pclk`` side of both handshakes are cleared.
  A settings write that the sample domain has already seen completes there, and one it has not seen is dropped, never half applied.
  The ``pclk`` data registers of the handshake are not reset, and a new transfer starts only after the sample side's acknowledge is seen low.
  The ``pclk`` copy of the page state is invalid until its first refresh, so both pages are locked and the live page cannot be overwritten.
  A plan write in progress when ``presetn`` falls may or may not take place.
``rst_ncr_n`` alone
  The NCR counter returns to zero.
  ``NCR_TIME`` may read any value for two ``clk_smp`` cycles after ``rst_ncr_n`` falls or rises, since the Gray code then changes in more than one bit.
  Nothing else is affected.

No port takes a transfer while the logic behind it is in reset.
The sample and readout ports take transfers from the third edge of their clock after ``rst_n`` is released, and ignore inputs at the first two.
The APB slave takes its first transfer at the fourth ``pclk`` edge after ``presetn`` rises.

Clock offset at the pins
------------------------

``clk_rpt`` is made by a divider at chip level, so its pin edge can lag or lead the ``clk_smp`` pin edge.
An offset of up to 0.15 ns either way is allowed, and added as extra uncertainty between ``clk_smp`` and ``clk_rpt`` at both levels and in flat timing.
The integration notes require the chip to hold the two pins within that offset.

Scan
====

Four chains run in each partition and four in the top, each balanced within one flop.
Block chain ``k`` runs ``scan_in[k]``, partition 0 to 3 chain ``k``, the top's chain ``k``, then ``scan_out[k]``.
A chain has a lock-up latch at every change of clock tree and at each partition's scan output.
No chain ends on a synchronizer's first stage.
The scan ports stand in the RTL, with outputs tied low until the chains are stitched.

Sizes and margins
=================

Parameter
---------

``NUM_BINS`` (B) sets the size.
Legal values are 4, 8 and 16, and 8 was planned.
After the first synthesis it was set to the legal value nearest to 17,000 cells per partition, which is 4.

=====  ======================  =================
B      Partition logic cells   Top logic cells
=====  ======================  =================
4      17,453                  33,624
8      23,365                  33,897
16     48,679
=====  ======================  =================

The counts are those of the project's synthesis (``make part-synth``), without ABC's buffers and tie cells.
A flat, area-mapped synthesis gives 12,451, 18,107 and 41,903, which would have picked 8.
Cells are counted with the synthesis that the flow uses, because that is the netlist that is placed.
With B = 4 each beat carries one bin (L = 1).

Area
----

The first estimates were these:

* Partition: 17,000 cells at about 18 um2 are 0.31 mm2, and scan, tree and repair add about a fifth, 0.37 mm2.
  At 52% utilization that needs 0.71 mm2 of free core.
  The four macros take 0.30 mm2, or 0.37 mm2 with a 10 um halo, which gave about 1,200 x 920 um.
* Top: mostly flip-flops (matcher state about 1,900, report queue 1,536, about 4,500 in all), about 0.42 mm2 once scanned and repaired, in a column of about 1,000 x 1,060 um.
* Die: about 5,950 x 1,100 um, 5.4:1.

The first synthesis and placement corrected them:

* Partition: 17,453 cells and 256,000 um2 after synthesis, and a growth of 1.28 measured for scan, placement buffers, tree and hold repair.
  At 1,200 um wide no two 784 um macros fit side by side, so two windows had to lie back to back across the middle.
  That split the logic into two bands joined by a narrow corridor, and global routing overflowed on Metal2 and Metal4 (1,181 and 2,133).
  One macro therefore stands in each corner, all facing one band of logic, which makes the partition 1,688.64 x 582.12 um and routed without overflow (601.02 um high since run 022, sized for 52% finished).
  The floorplan notes give the derivation.
* Top: 33,624 cells and 6,966 flip-flops after synthesis (matcher 2,960 flops, report queue 1,503), 0.57 mm2.
  With the lower partitions the column is 2,086 um wide.
* Die: 8,920.32 x 684.18 um, 13.0:1.

Floorplan
---------

The block is a rectangle of at least 5:1, with the long edges north (channelizer) and south (demodulators).
From west to east it holds:

* the top column, about 2,100 um wide and full height, with the time-plan macro and most top logic, beside the APB, NCR and scan pins on the west edge
* the four partitions in a row, with plain channels of at most 30 um, each reaching the south edge where its readout pins are
* a top strip along the north edge above the partitions, carrying samples east and beats west through one relay station above each partition

East-west top wires can run only in the strip, because partitions use Metal1 to Metal5, TopMetal1 runs north-south and TopMetal2 is power.
The strip is sized from its wire count at no more than half of the Metal3 and Metal5 tracks.
West of partition 0 it carries the sample bus (30 wires), the settings bus (15) and four beat streams of 13 + 17L wires (120 at B = 4, 188 at B = 8).
That is about 165 wires at B = 4 and 235 at B = 8, hence about 85 um and 120 um of strip.

Macros keep R0 or MX, never a 90-degree turn, because their supply pins run upright on Metal4 and are crossed by Metal5 straps.
Their pins face the logic that uses them, and each has a halo of at least 10 um.
The history macro and window 0 sit on the south edge with their pins up, and windows 1 and 2 on the north edge with their pins down, so all four face the one band of partition logic between them.

Utilization is standard-cell area, fill excluded, over the core less macros and their halos.

Power
-----

The partition grid is on Metal5 and TopMetal1, with supply pins on TopMetal1.
The top joins partitions from TopMetal2, which carries chip power.
The static IR drop limit of 3% per rail is split as 1.5% to each level, since the drops add.

Clock tree budgets
------------------

* Insertion delay is at most 5.1 ns at the slow corner: up to 3.3 ns in the top tree to a partition pin and 1.8 ns inside a partition.
  The top tree balances the four partition pins against its own registers, using the latency of the partition's timing views.
* Skew is at most 0.5 ns within a partition and 0.8 ns per domain across the block.
* ``clk_smp`` and ``clk_rpt`` are built as one balanced group at both levels.
  At the history macro and the readout registers their arrivals differ by at most 0.3 ns, checked in flat timing at all four placements.
* Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5% OCV on cells and nets.
  Between ``clk_smp`` and ``clk_rpt`` the 0.15 ns pin offset is added both ways.

Hold buffers stay under 10% of standard-cell area at each level.
The hold risks are the 2:1 hand-offs, the SRAM clock pins, the time plan's two clocks, and scan chains that cross domains and partitions.
