=========
Back end
=========

Each level goes from its placed database to a GDS in five OpenROAD sessions: scan stitching, clock tree, global route, detailed route and finishing.
The scripts are ``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/global_route.tcl``, ``flow/detail_route.tcl`` and ``flow/finish.tcl``, and they read the same environment and settings as the placement scripts.

Port buffers
============

After scan stitching, every port that switches meets a buffer (``sg13g2_buf_4``) before any other cell, as sign-off asks.
A port whose net reaches any cell other than a buffer, a delay cell or a diode gets one.
At the top a partition's pin counts as such a cell, since sign-off sees the partition through its views and looks for a buffer at the top's own port.
The buffer stands at the centre of the cells that the net joins: at the port, 228 buffers crowded the 110 um gap between the partition's north macros and overflowed global routing there (run 014).
A readout port's buffer stands midway between the port and the partition's pin, in the two rows left under each partition.
Port hold padding goes on the far side of the buffer.

The functional clock ports ``clk_smp`` and ``clk_rpt`` get an ``sg13g2_buf_16`` right at the pin instead.
In run 016 the clock tree step still hung the partitions' pins on the port net itself, behind the port buffer, so a ``buf_4`` at the centre of the loads drove the four partition pins over 6 mm (301 fF, 0.49 ns edge); the partitions' pins now hang on their own buffer behind the port buffer.

Right after global placement, matcher cells that the placer drew into the strip (185 of them in run 020, some 5 mm east of the column) are put back into the column, and the buffers on their nets are removed, so that repair buffers those nets again from the new places.
Each goes to the bin of 10 x 10 um nearest to its place on the edge that stays under 70% full.
Put on the edge itself, they filled one column of bins to 870% where the strip's nets enter, and the top's first detailed route took over three hours (runs 046 and 048); spread, its markers after five passes fell from 1,225 to 155 (run 049).
The relay registers then carry the distance, with a full cycle and no logic.
This must come before scan stitching: done after it, each moved flop took its chain across the column's edge and back, the wires across that edge doubled, and global routing overflowed there (run 020).

Scan chains
===========

The floorplan script swaps every flop for its scan twin (``sg13g2_sdfrbpq_1``) and loops each scan input to the flop's own output.
Stitching then runs on the globally placed database, before detailed placement, so that the chains follow the placement.

* Each level has four chains, balanced to within one flop.
  Chain ``k`` takes a horizontal band of the flops, and the bands are given to the chains in the order of the height of their ports.
* Within a chain the flops of one clock tree (the net at their clock pins, such as ``smp_root``, ``smp_clk``, ``rpt_root`` and ``rpt_clk`` in a partition) form one group.
  Groups are taken from the chain's start towards its end, and each is walked as a serpentine in columns.
* A lock-up latch (``sg13g2_dllrq_1`` with ``RESET_B`` tied high) follows every group but the last, and in a partition also the last, ahead of ``scan_out[k]``.
  Its ``GATE_N`` is on the clock of the flop before it, so it is open while that clock is low.
* Synchronizer flops (``bpd_sync`` and ``bpd_reset_sync``) stay on the chains, each first stage directly followed by its own second stage.
  No chain or group can therefore end on a first stage.
* ``SCE`` is on ``scan_en`` everywhere, and ``SCD`` on the previous element.
  Timing-driven global placement has by then buffered the ``scan_en`` net, since case analysis is lifted for it there, and stitching puts every ``SCE`` straight on the port's net.
  The buffer tree left behind drives nothing, so stitching removes every buffer whose output reaches no pin or port, leaf first, and detailed placement buffers ``scan_en`` again.
  Up to release 1.0 (run 028) these trees stayed in the layout, 343 buffers in each partition and 949 at the top (run 029), and ``make ci-flow`` now fails on any cell that drives nothing.
* In a partition the RTL ties ``scan_out`` low.
  Stitching removes the tie cell and drives each port from its chain's last latch.
  At the top, chain ``k`` continues from ``u_part3/scan_out[k]``, whose own latch covers the change of clock, to the port ``scan_out[k]``.
  Synthesis puts a buffer on each scan output port, and the placer stands it at the west port.
  Stitching removes it, so that the top's chain starts at the partition's pin in the east and runs west towards the port.
* At the top, the ``pclk`` and ``clk_ncr`` flops (trees ``apb_root`` and ``ncr_root``) all fall in the last band, and the trees there follow the order ``rpt_root``, ``smp_root``, ``apb_root``, ``ncr_root``.
  The chain then steps between asynchronous clocks only from ``clk_smp`` to ``pclk`` and from ``pclk`` to ``clk_ncr``, which the functional constraints bound.

Stitching rewrites ``4_gplace.odb`` and writes ``scan_chains.txt`` (one line per element: chain, kind, name, clock net) for the shift simulation, and ``scan_chains.rpt``.

Clock tree and routing
======================

Clock tree
----------

Both functional clocks enter through a root mux (``scan_mode`` selects ``scan_clk``), and in a partition each mux drives a clock gate.
The tree builder traces through both, so the tree is built below the gate, and the registers on the ungated root (the gate's enable registers and the reset synchronizers) are balanced against the gated tree by the builder's latency balancing.

* The kit's fanout limit of 8 holds on clock nets, so leaf clusters have at most 8 sinks.
  The builder can still give a trunk buffer more children (16 at the ``clk_rpt`` root in run 009), so every load of such a net gets one more buffer, in groups of at most 8 by location, which keeps the branches level.
* Trunk buffers stand 400 um apart.
  At 100 um every upper level of the H-tree took two buffers on the partition, which added about 0.2 ns of insertion delay, and at 200 um the ``clk_smp`` path still passed eight ``sg13g2_buf_8`` levels below the clock gate, 2.55 ns of insertion at the slow corner (run 031) against the plan's 1.8 ns share.
  On the same placed partition the tree's estimate was 1.83 to 2.28 ns at 400 um, against 1.98 to 2.47 ns at 200, 1.78 to 2.27 ns at 600 and 1.84 to 2.85 ns at 1,000, with skew of 0.45 to 0.50 ns up to 600 um.
* The tree's root nets get no non-default rule, since timing repair can stop on one (ODB-0445).
* The SRAM clock pins are sinks of the same tree and are balanced against the flops by the builder.
  Their arrival is reported with the registers' (``5_cts_arrivals.txt``).

``clk_smp`` and ``clk_rpt`` form one balanced group.
``clk_rpt`` has few sinks, so its tree comes out about 0.7 ns shorter.
Buffers on the output of the ``clk_rpt`` root mux bring the mean arrival of its registers to the arrival at the history macro's clock pin at the slow corner, since the plan's 0.3 ns offset counts between that pin and the readout registers.
Until run 031 they aimed at the ``clk_smp`` registers' mean, which in run 030's routed partition lay 0.075 ns after the macro, and the ``clk_rpt`` registers came out 0.20 to 0.27 ns after the macro with the two pins aligned; the top, which can only delay a pin, could not take that back, and partition 3's offset was 0.308 ns in flat timing.
At the top the reference stays the ``clk_smp`` registers' mean, since the top has no history macro.
They sit behind the mux, so that in shift mode, where ``scan_clk`` passes both muxes, the two trees keep the same balance.
Ahead of the mux they had left the ``clk_rpt`` registers about 0.7 ns early in shift mode, and the readout outputs missed their hold there (run 009).

Top clock distribution
^^^^^^^^^^^^^^^^^^^^^^

At the top the registers of each functional clock lie in the column and in the strip above each partition, over 8.7 mm, and each partition has its own tree below its clock pins.
Runs 016 to 021 reached these sinks over paths of very different length (the clock pins over the middle of the partition row, the column 4.4 mm away, ``scan_clk`` from the west pin to the middle and back) and balanced them with delay buffers fitted at one corner.
Those trims scaled differently from the long wires between corners, and flat timing of run 021 found block skew of 1.05 ns (``clk_smp``), 1.52 ns (``clk_rpt``) and 2.73 ns (``scan_clk``), and 7.99 ns of ``scan_clk`` insertion.

The distribution is now built from clock lines (``clock_line`` in ``flow/clock_procs.tcl``):

* Each region (the column, and the strip above each partition) gets one tap buffer (``sg13g2_buf_16``) at the centre of its sinks behind each functional root mux, and the tree builder makes a tree below each tap.
* Every tap, every partition clock pin (``clk_smp``, ``clk_rpt`` and ``scan_clk``) and the scan inputs of the ``pclk`` and ``clk_ncr`` muxes is reached by a line of its own: a chain of ``sg13g2_inv_16`` with the same length and the same odd stage count for every line of every clock, about 750 um a stage, so that every path passes an even number of inverters.
  An inverter stage takes about 0.09 ns at the slow corner where a ``sg13g2_buf_16`` stage takes 0.17 ns.
  The length is that of the farthest load, and a nearer load gets a detour along the strip, out beyond its x on one row and back on another, with a buffer at the turn, so that every stage keeps its wire.
* The functional pins stand on the north edge where the lines to the column's tap and to the last partition's pins are equally long, about 4.3 mm from the west edge, and the two root muxes stand under them.
  The taps hang on the mux outputs, the partition pins on the port buffers' outputs beside the muxes.
* ``scan_clk`` enters at the north end of the west edge and runs along the strip to the root muxes' scan inputs.
  There it takes lines of the same length to the four partitions' ``scan_clk`` pins and to the ``pclk`` and ``clk_ncr`` muxes at the west end of the column's top row.
  In mode ``shift`` every path is thus the functional one with the west line in front, except that the partitions take their own lines of the same shape and the ``pclk`` and ``clk_ncr`` registers a line that they do not use in ``func``.
* Clock nets at the top route on Metal4 and up, so that the lines run on Metal5 along the strip.

What differs between paths is then the tree below each tap or partition pin and the trims.
Trees and trims are cells at short distances, which scale between the slow and fast corners by about 2.2 to 2.4, while a line stage scales by about 1.5.
The trims are therefore kept to the difference of the trees, which the lines do not carry.
Delay buffers (``sg13g2_buf_4``, as before) take up only that difference, in this order:

#. the taps of each clock up to the latest region's mean (the column, whose tree is the deepest);
#. the ``clk_smp`` mux output until no partition's registers, at its pin's arrival plus the partition's latency, are later than the top's mean;
#. the ``clk_rpt`` mux output until its registers' mean meets that of ``clk_smp``;
#. each partition pin up to the top's mean less the partition's own latency.

Each partition's ``scan_clk`` pin takes the same trim as its ``clk_smp`` pin.
The shift session delays the scan inputs of the ``pclk`` and ``clk_ncr`` muxes to the ``clk_smp`` registers' mean at the slow corner, with both corners loaded.
Trims go in one buffer at a time at the ``clk_smp`` root, since buffers in a chain add more than the first one beside a larger load, and elsewhere a first buffer goes in only for a shortfall of 0.065 ns, half a ``sg13g2_buf_4`` at the slow corner.
Each partition's ``clk_rpt`` pin is trimmed against its own ``clk_smp`` pin, so that its ``clk_rpt`` registers' mean meets its history macro's clock and the offset does not add two roundings.

A partition's latency is the mean arrival of its registers from the clock pin, which the views stage measures on the finished partition at each corner and writes beside the view (``views/bpd_part_CORNER.clocks``, with the history macro's arrival).
Until run 034 the top took the mean of the view's own minimum and maximum clock tree paths, which came out 0.26 ns below the registers' mean at the slow corner (2.02 against 2.28 ns in flat timing of run 033); the top then put every partition about that much after its own registers, and flat timing found the partitions' registers 0.25 to 0.40 ns after the top's in both modes.
Part of it, 0.07 ns, was the views' nominal extraction, and the views now read the finished layout's extraction scaled as sign-off scales it.
``make top-clocks`` (``flow/clock_report.tcl``) estimates the arrivals that flat timing will measure from a placed or routed top and the partitions' views, per mode and corner, so that the distribution is judged at both corners before detailed routing.

Coupling on the lines is not evened out yet.
On the routed layout of run 023 it made up 45 to 80% of a line stage's capacitance, from 0.056 to 0.141 pF on stages of the same length, so two lines of one structure differed by up to 0.2 ns at the fast corner.
The ``clk_smp`` line to partition 3 came in 0.28 ns after its ``clk_rpt`` line there, and the hand-offs from ``clk_rpt`` to ``clk_smp`` inside that partition missed hold by up to 0.16 ns in flat timing, against the 0.15 ns pin offset that the partition's constraints allow.
Runs 025 and 026 routed every line net at twice the width and spacing (``create_ndr``, ``assign_ndr``).
Detailed routing reported no marker, and the one line net that was traced was whole after it, but after finishing's incremental reroute 102 of the 176 line nets were open, and a few broke metal spacing and minimum area.
Finishing's own checks did not see it, and the sign-off's routing and parasitics checks did (run 026).
The rule is therefore out of the flow again until finishing keeps those nets whole.

After the tree, ``::clock_tree_built`` is set and the SDC is read again, so that port budgets count from the built tree's mean arrival.

Hold
----

Every timing and repair session of the flow reads the SDC with its 5% derates on cells and nets, and OpenSTA's default analysis is on-chip variation with clock reconvergence pessimism removed.
On the partition's clock tree database of run 022 at the fast corner the default and ``set_operating_conditions -analysis_type on_chip_variation`` both give +0.046 ns of hold and +2.273 ns of setup, where a single-corner analysis gives +0.067 and +2.394 ns.
The flow therefore sets nothing more; the 0.03 ns by which the ECO of run 020 read hold worse than sign-off came from its nominal parasitics, which finishing has scaled since run 021.

Timing is repaired at the slow and fast corners together, setup first and then hold with a margin of 0.05 ns.
Shift mode is repaired for hold afterwards in a session of its own at the fast corner (``flow/cts_shift.tcl``), also with a margin of 0.05 ns.
Both modes can't share a session, because an input delay that counts from the mean arrival can't be given again for another clock on the same port.
Any port whose minimum leaves more than 0.25 ns of hold to repair first gets a chain of ``sg13g2_dlygate4sd3_1`` (0.25 ns each at the fast corner), as long as the port's setup slack at the slow corner allows with a 0.5 ns margin.
Left to hold repair alone, such delay landed deep in the cones behind ``cfg_uw`` and ``cfg_carrier_en``, where it broke setup, and repair stopped short on the ``det_*`` outputs.
The chain stands at the centre of the cells that the port net reaches.
Hold repair then finishes the rest.

The partition's north ports leave their padding to the top (Timing constraints, "Functional budgets"), so in the partition the chains serve only the readout ports and the scan chain heads.
At the top, the segments between the relay registers and the partition pins are padded in the strip.
A last setup repair by sizing alone mends the paths that legalization stretched without removing a hold cell, and hold is repaired once more after it.

Hold cells are counted as every cell added from the port padding on, against the standard-cell area without fill.
The budget is 10%.

Synthesis leaves one tie cell for hundreds of reset pins, so the clock tree step first repairs tie fanout to the kit's limit of 8.

Routing
-------

* Signals and clocks route on Metal2 to Metal5 in a partition and up to TopMetal1 at the top, with Metal1 for pin access.
  The tracks on Metal1 to Metal5 follow the cells' grid (0.48 um by 0.42 um), as the floorplan sets them.
* Global routing reduces Metal2 by 0.3, and Metal3 and the layers above by 0.3 and 0.15 in a partition.
  At the top, where the strip carries the block's only east-west wires, Metal3 and the layers above are reduced by 0.05: at 0.15 the strip's west end overflowed (run 020).
* After global routing, electrical and timing misses are repaired on the routed parasitics, the nets are rerouted incrementally, and antennas are repaired with ``sg13g2_antennanp`` diodes.
  The repair keeps margins that the sign-off runs showed to be needed: 0.05 ns of setup, 0.1 ns of hold and 35% of capacitance, since sign-off takes 1.12 times the nominal extracted capacitance at the slow corner (runs 010, 014 and 017).
* At the top, repair keeps wires under 1,000 um: one buffer drove 5 mm from the strip to the column in 3.1 ns without breaking any limit (run 015).
* At the top, an antenna diode is put beside every input of a partition and beside every gate that a partition drives, because the partition's abstract has no antenna values.
* Detailed routing runs up to 64 iterations.
  Antennas are checked afterwards, and one more round of diodes and routing follows if any remain.

Finishing
---------

Finishing first makes the level's ECO: the in-place cell swaps that ``flow/eco/LEVEL.tcl`` lists, each no wider than the cell it replaces so that no neighbour moves, and a detailed route that mends the nets on the swapped pins.
Neither level lists a swap now: run 018's one swap named a cell of that layout, which the re-placed partition of run 022 no longer has.

A timing ECO follows at both levels (``finish_eco_hold_margin``), in four sessions.
Global-route parasitics put the clock trunks' wire delays at twice the extracted ones, so sign-off found hold misses of up to 0.09 ns between regions where the global route's repair had seen 0.16 ns to spare (run 016), and a few nets that global routing took round the strip's entrance came out slow (run 020).

* ``flow/extract.tcl`` extracts the routed layout with the kit flow's OpenRCX rules and writes one SPEF for the slow corner and one for the fast corner, scaled by 1.12 and 0.88 as sign-off scales them.
  It runs in a session of its own, because a detailed route after an extraction in the same session stopped at once on wires that it read as diagonal (DRT-1010, run 021).
* ``flow/eco_clock.tcl`` trims the clocks on those SPEFs, in mode ``func``, since the tree stage balanced them on placement estimates.
  In a partition, delay buffers of the ``clk_rpt`` chain behind the root mux come out, or more go in, one at a time, until the ``clk_rpt`` registers' mean lies within 0.065 ns (half a ``sg13g2_buf_4``) of the history macro's clock pin; on run 033's routed partition they lay 0.257 ns after it, and two of five buffers came out, to 0.045 ns before it.
  At the top, the routed lines put the partitions' ``clk_smp`` pins up to 0.17 ns apart and partition 3's ``clk_rpt`` pin 0.22 ns ahead of its ``clk_smp`` pin (run 033).
  Only delay can be added there, so the latest of the top's ``clk_smp`` registers and the partitions' registers (pin arrival plus latency) sets the target, and the ``clk_smp`` and ``clk_rpt`` root mux outputs and each partition's ``clk_smp`` pin get delay buffers up to it; each ``clk_rpt`` pin then follows its own ``clk_smp`` pin as in the tree stage.
  The ``scan_clk`` pins are left to the shift ECO, which measures them in their own mode: copying the ``clk_smp`` trims there put partition 0's latest registers about 0.1 ns over the insertion target on run 033's layout.
* ``flow/eco_shift.tcl`` first trims, at the top, the partitions' ``scan_clk`` pins and the scan inputs of the ``pclk`` and ``clk_ncr`` muxes up to the latest of the top's ``clk_smp`` registers and the partitions' registers in mode ``shift``; on run 033's layout the ``clk_ncr`` registers lay about 0.3 ns ahead of the ``clk_smp`` registers' mean there.
  At the top it then resizes every ``sg13g2_buf_1`` and ``sg13g2_buf_2`` on a recovery path with less than 0.3 ns of slack to ``sg13g2_buf_4`` (``eco_reset_margin``).
  The raw ``rst_n`` reaches the registers over a buffer tree that placement repair built for slew alone, and the repair below reads the nets of a resized cell on placement estimates: in run 035 it sized that tree to +0.078 ns on its own reading, and sign-off read -0.352 ns. On that layout 22 buffers were resized, and the worst path read +1.723 ns on the routed extraction.
  It then repairs setup (0.05 ns margin) in mode ``shift``, and at the top hold as well (0.1 ns margin, ``eco_shift_hold_margin``).
  In that mode the raw resets reach the registers through the synchronizers' bypass, which no earlier step times, and sign-off found ``rst_n`` recovery 0.397 ns short (run 020).
  At the top the APB read data registers stand at the column's west end, where ``scan_clk`` arrives early, and their outputs missed the tester's hold of 0 ns after the mean arrival by up to 0.019 ns at the fast corner on the routed layout of run 023, which the clock tree step's shift repair had passed on its estimate.
  On that layout the hold repair added 51 delay cells (``apb_prdata`` outputs and the NCR count's synchronizer inputs), and the sign-off's slack check then passed with +0.130 ns of hold.
  The partition leaves hold to the clock tree step: in run 024 the same repair put 13 delay cells on ``cfg_carrier_en`` paths, which then missed setup in ``func`` by 0.243 ns, and the finishing ECO's sizing could not recover it.
  The two modes need separate sessions, because an input delay with a reference pin can't be replaced by another mode's.
* Finishing then repairs setup (0.05 ns margin, 0.3 ns at the top, by sizing only) and hold (0.1 ns margin) in mode ``func`` on the same SPEFs, and mends each pin over its capacitance or slew limit at the driver of its net: a buffer or another cell takes the next drive strength, and a macro output gets a buffer beside its pin.

A net that a repair changes loses its extracted parasitics and is estimated from placement.
At the top the sizing for setup is the exception (``finish_eco_setup_routed``): it runs before any net is estimated, so a resized cell, which keeps its pins, keeps its nets' extracted wire.
With the estimate, each resized net lost its routed wire: on run 040's layout the sizing read +0.338 ns on the matcher's worst paths, where the routed result gave -0.934 ns, because the fanout buffers behind ``u_matcher/g_lane[0].h1_carrier[2]_reg`` drive 0.11 to 0.16 pF of routed wire each and the repair left two of them at ``sg13g2_buf_2``.
On the routed wire the same repair resized 28 cells, those four buffers to ``sg13g2_buf_4`` and ``sg13g2_buf_8`` among them, and read +0.332 ns (run 042).
The nets are routed again after the sizing, and on that layout they came out 0.014 to 0.047 pF heavier than before, so the routed result read -0.139 ns in the flow's timing and +0.125 ns in sign-off's (run 042); a second round of sizing on a new extraction would need the extraction in a session of its own (see above) and is not made.
The estimate comes back after the sizing, for the hold cells' new nets.
The partition keeps the estimate for its sizing, which resized one cell in run 040.
``repair_design`` is not used here: it estimates every net afresh, so it missed two port buffers with 1 mm of wire behind them, and a ``buf_1`` that it added for fanout came out 0.6 ns slower than it had estimated (run 021).
Buffers are never removed, since every port needs its own.
Cells that were placed are locked, the new and resized ones are legalized, and every net whose pins changed loses its wires.
An incremental global route and a detailed route in the finishing session then mend those nets.
Then up to three rounds of diodes and rerouting run while any antenna violation is left, since the detailed route's own round can leave nets that its reroute breaks again (run 017).

The stricter antenna deck runs next, on a GDS streamed from the routed database (``flow/strict_antenna.tcl``).
The kit's deck credits a gate with any diode on its net, even one that only a higher metal joins, and the flow's ``check_antennas`` counts the driver's diffusion as well, so neither sees a long wire on a low metal whose protection joins it higher up.
The stricter copy, which the Makefile makes from the kit's deck at run time (``build/strict_antenna.drc``), counts a layer's area as protected only where a diode joins the net at or below that layer, and never credits a driver.

* The deck's report is read by ``flow/antenna_gates.py``, which lists each flagged gate once at its worst cumulative ratio.
  The deck reports a gate in the frame of the cell that holds the whole fault, so a gate that the partition alone breaks appears in the partition's cell, and the partition's own finishing repairs it.
* Each gate in the level's own cell gets one ``sg13g2_antennanp`` beside the input pin that leads to it.
  At a standard cell that is its nearest input pin.
  At an SRAM, whose pins stand in one row with the input gates up to 40 um behind them, every input pin within 1 um in x of the nearest gets one.
  Inside a partition it is the partition's input pin whose net reaches the gate, found from the partition's own database.
* The diodes are legalized with every other cell held, their nets lose their wires and are routed again, and the deck runs once more.
  Up to two rounds of diodes are made, no pin gets a second one, and the gates that remain are left to the project's antenna check, which runs the same deck on each level's final GDS.
* Each round's figures go to ``8_final_strict_antenna.txt``.
  One run of the deck took about 3 minutes on the partition and 12 to 15 minutes on the top (run 038, 4 and 6 threads).

The diodes do not clear an SRAM input whose own Metal2 nearly fills the ratio.
The SRAM's LEF gives 13.7 um2 of Metal2 on such a pin, about 188 times the gate polygon that the deck flags, which leaves room for about 4.5 um of Metal2 outside it.
The router reaches the pin on Metal2 from some 13 um away and joins the diode, like the tie cell, by Metal3, so the deck counts no protection up to Metal2 (run 038: the time-plan SRAM's ``B_ADDR[6]`` at 269.1 and a window SRAM's address input at 237.9 stayed).
The gate at 237.9 is the window SRAM's ``A_BIST_ADDR[5]``, whose net is a tie cell's, with 12.7 um of Metal2 below the pin (run 040).

Finishing therefore runs the deck once more on the incoming routed layout, before anything else, and puts a Metal2 obstruction below each flagged SRAM input (``block_metal2_approach``): in the pin's own column, no wider than the pin so that its neighbours' columns stay open, from beyond the halo to 0.8 um short of the macro's edge.
The nets lose their wires, and the stage's first detailed route, the timing ECO's, takes them in over Metal3 with a Metal2 stub to the pin.
The order matters: the router reads obstructions only at its first run in a session, and an obstruction made after it had run was routed straight through (run 042).
On run 040's partition the obstructions below ``A_BIST_ADDR[5]``, ``A_ADDR[5]``, ``A_BIST_ADDR[2]`` and ``A_BIST_ADDR[4]`` left a stub of 0.55 um at the pin and no gate for the deck (run 042, 4 threads); the same stage with diodes alone had left the gate at 237.9 after two rounds.
The extra run of the deck costs about 4 minutes on the partition and 14 to 18 minutes on the top.

On release 1.2 the deck flagged eight gates on the top's GDS, where the kit's deck and sign-off passed (run 036).
Six lie in the top's own cell: two hold cells on the ``apb_pwdata[16]`` and ``[17]`` input nets and one on a time-plan input, two inputs of the time-plan SRAM, and a relay buffer, at cumulative ratios of 200.2 to 269.1 up to Metal3 or Metal4.
The seventh is a partition gate behind ``smp_data[24]`` of partition 0 (51.1 up to Metal3, 230.2 up to Metal4).
The top's wire to that pin runs on Metal4 from the relay of partition 1, and the block diode beside the pin was legalized 69 um away, in the strip, where it joins the net only on Metal5; a diode at the pin in finishing clears it.
The eighth lies in the partition's own cell, and so in all four partitions: an input of a window SRAM at 237.9 up to Metal2.

Each port's net then takes the port's name.
A port buffer leaves the driver's net with the port's name, and Verilog takes a net named as a port for the port itself, so the netlist drove each such output twice (run 014).

Only plain filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) are placed, because the kit's decap cells can break M1.b.
Supplies are connected again, and the stage fails on routing markers, antenna violations, an open supply pin or a grid that ``check_power_grid`` rejects.
It writes ``8_final.odb``, ``8_final.def``, the netlist ``8_final.v`` (fill left out), SPEF extracted with the kit flow's OpenRCX rules (``8_final.spef`` nominal, ``8_final_slow.spef`` and ``8_final_fast.spef`` scaled by 1.12 and 0.88) and two pictures.
The partition's timing views are written from ``8_final.odb`` with the SPEF of their corner and propagated clocks, one corner per session, so that they carry the tree's latency.

``flow/stream_gds.py`` streams the GDS from the DEF in KLayout with the kit's cell and SRAM GDS, and at the top with the partition's own GDS.
A ``.lyt`` file counts its LEF paths from the DEF's folder, and a DEF streamed from another folder then loses its vias with only a warning.
The script therefore gives KLayout absolute LEF and layer-map paths, and fails when the result has no shape on Via1.

First run on the partition
--------------------------

The stages ran on a placed partition with 2,931 flops (1,679 x 677 um core, 4 threads).
Stitching took under a second, the clock tree step 141 s, global routing 260 to 290 s until it stopped on overflow, and finishing 41 s.
Clock figures are at the slow corner unless noted, late arrivals include the 5% derate.

=============================================  =======================================
Figure                                         Value
=============================================  =======================================
chains (flops / latches)                       732 / 3, 733 / 1, 733 / 2, 733 / 1
``clk_smp`` registers, arrival                 2.12 to 2.26 ns, mean 2.17 ns
``clk_rpt`` registers, arrival                 2.14 to 2.19 ns, mean 2.16 ns
SRAM clock pins, arrival                       2.20 to 2.22 ns
history macro against readout registers        0.04 ns (0.03 ns at the fast corner)
skew (report_clock_latency, early to late)     0.39 ns ``clk_smp``, 0.29 ns ``clk_rpt``
setup after the tree, slow                     -0.018 ns, one endpoint
hold after the tree, fast                      -0.091 ns, one endpoint
hold cells                                     964 cells, 15,636 um2, 3.4% of 457,985 um2
=============================================  =======================================

The tree is about 0.4 ns longer than the 1.8 ns that the design plan gives a partition.
A path to a flop passes the root mux (0.31 ns), two root buffers, the clock gate (0.19 ns) and eight to nine levels of the H-tree at about 0.12 ns each.
Either the partition's share of the 5.1 ns grows, or the tree needs fewer levels than the builder's binary H-tree gives.

Global routing overflowed in every run, all of it in the north pin gap and along the lower edge of the two north macros:

=================================================  ===========================================
Run                                                Overflow (Metal2 / Metal3 / Metal4 / Metal5)
=================================================  ===========================================
0.65 / 0.5 / 0.15, delay cells at the pins         246 / 379 / 703 / 169
0.65 / 0.5 / 0.15, delay cells at their loads      138 / 262 / 460 / 48
0.3 / 0.3 / 0.15, delay cells at their loads       13 / 19 / 255 / 12
=================================================  ===========================================

The gap (110 um between the north macros) was sized for the 162 north pins alone.
It also has to take the hold padding of those pins (nearly all of the 490 port delay cells and many hold cells) and the first stage of the logic behind them.
Most of the remaining overflow is on Metal4, which the gap shares with the pins.

To try the later stages, the last run continued with the overflow and detailed routing was stopped after five iterations:

==========================================  =====================================
Figure                                      Value
==========================================  =====================================
setup after global-route repair, slow       -0.43 ns, 8 endpoints
hold after global-route repair, fast        -0.017 ns, 2 endpoints
wire length, vias                           1.44 m, 200,035
routing markers by iteration                11,541, 5,028, 4,636, 982, 776
markers left                                776, all north of y = 560 um
antenna nets after routing                  87
filler cells                                39,647
==========================================  =====================================

Of the 776 markers, 541 are shorts on Metal4 and Metal2, and every one lies in the north pin gap or under the north macros.
The stream held 217,105 vias in the top cell.

North padding at the top
------------------------

With the north padding moved to the top, the same flow and settings (layer reductions 0.3, 0.3 and 0.15) routed the partition clean.
The north pin gap now holds only the pins and the first stage of logic behind them, and the 25 port delay cells that are left stand at the readout and chain-head loads.

=============================================  ======================  ======================
Figure                                         North padding inside    North padding at the
                                                                       top
=============================================  ======================  ======================
port delay cells                               455                     25
hold cells                                     877, 4.08%              311, 1.50%
global route overflow (Metal2 to Metal5)       42 / 15 / 52 / 5        0 / 0 / 0 / 0
routing markers left                           776                     0
=============================================  ======================  ======================

The second run, stage by stage:

=============================================  =======================================
Figure                                         Value
=============================================  =======================================
``clk_smp`` registers, arrival                 1.96 to 2.15 ns, mean 2.10 ns
``clk_rpt`` registers, arrival                 2.01 to 2.09 ns, mean 2.08 ns
SRAM clock pins, arrival                       2.05 to 2.08 ns
setup after the tree, slow / fast              +0.043 / +2.19 ns
hold after the tree, slow / fast               +0.159 / +0.051 ns
global route, before repair                    setup -0.222 ns (43 endpoints), hold
                                               -0.053 ns (2 endpoints)
global route, after repair                     no failing endpoint at either corner
routing markers by iteration                   7,644, 3,401, 3,193, 129, 4, 0
antenna round                                  5 nets, 6 diodes, then 178, 18, 25, 0
wire length, vias                              1.08 m, 152,245
stage times (s)                                tree 75, global route 297, detailed
                                               route 1,216
=============================================  =======================================

The worst setup path after the tree starts at ``cfg_carrier_en``, whose own hold cell (1.04 ns at the slow corner) takes most of its slack.

Open points
-----------

These points stood after the first runs on the partition; the partition now signs off (run 018).
What is open is the top's, as run 016 records it:

* The ``pclk`` and ``clk_ncr`` registers take ``scan_clk`` up to 3.86 ns late in ``shift``, since their delay chains were balanced at the fast corner on placement parasitics.
* Matcher registers placed in the strip miss setup into the column by up to 0.6 ns.
* The readout ports have no buffer at the top, and a clock port's buffer stands at the centre of its loads.
* Flat timing finds block skew over 0.8 ns and partition budget misses, most of them on ``shift`` input minimums.
* The block's chains shift clean on the final netlists (``checks/scan_shift``).

Hand-off views
==============

``flow/handoff.mk`` writes the views of both levels from their finished databases into ``build/handoff/LEVEL`` (``make handoff``).
The partition's Liberty and abstract are copies of the views that the top was built with.
The top's are written by ``flow/views.tcl`` in the same way, one corner a session from ``8_final.odb`` with its nominal SPEF.

* Each Liberty view, the partition's and the top's, carries on every clock pin the earliest and latest register arrival of that clock as its min and max clock tree paths, for both edges, counted from the pin.
  ``write_timing_model`` gets them wrong in two ways.
  It leaves the SDC's cell derates (0.95 early, 1.05 late) out of the paths, so the partition's ``clk_smp`` read 1.965 / 2.204 ns at the slow corner where its registers' late arrivals lie at 2.108 / 2.315 ns; without the derates the same session reads 1.962 / 2.208 ns.
  At the top it ends each path at a partition's clock pin and leaves out the partition's own tree, so ``clk_rpt`` read 1.167 / 1.399 ns against 3.87 ns of insertion in flat timing (run 036).
  ``flow/views.tcl`` therefore measures the late arrivals at every register clock pin, adds each partition's figures from its views stage to the arrival at its pin, and ``flow/clock_tree_paths.py`` writes them into the view in place of the model's.
  The paths count from the pin with the driving cell of the SDC left out, as every other arc of the model does.
  The chip's own tree drives the pin, and its delay into the pin's capacitance (0.0895 pF on ``pclk`` at the top) falls to the chip, which is why flat timing, with a ``sg13g2_buf_4`` at every clock port, reads the ``pclk`` registers 0.20 ns later at the slow corner.
  ``checks/lib_clocks.py`` compares the views with flat timing within 0.05 ns.
* ``flow/handoff_extract.tcl`` extracts each finished layout once, with the kit flow's rules, and writes the nominal figures as ``typ`` and the same scaled by 1.12 and 0.88 as ``slow`` and ``fast``.
* ``write_abstract_lef`` writes no antenna figures, so ``flow/handoff_lef.py`` adds them to each signal pin of the abstract.
  From the finished database it sums the gate and diffusion areas that the cells' LEF gives for the pins on the port's net, and the net's metal and cut area on each layer.
  The pins and obstructions stay as written.
* ``flow/handoff_sdc.tcl`` replaces each ``at_mean_arrival`` of the committed SDC by the clock pin that it picks with all three corners loaded, and sets the clocks propagated in place of the sign-off procs.
  A second session reads the result alone and must give the same worst setup and hold slack at every corner, over all paths and over the paths from inputs and to outputs.
* The top's netlist carries the partition's module ahead of its own.

``make hold-report`` writes ``build/hold_report.txt`` with ``checks/hold_buffers.py``, and ``make hold-report-part`` the partition's part alone.
Hold cells are counted as in the hold-buffer check, by cell type and against the standard-cell area.
Each is placed in a region by what its chain of buffers and delay cells joins:

==============================  =============================================================================
Region                          Hold cells
==============================  =============================================================================
ports (partition)               on a chain that reaches one of the partition's ports
inside (partition)              every other one
scan steps (top)                on a chain that reaches a chain port, a scan input or a lock-up latch
partition ports (top)           on a chain that reaches a partition's pin, wherever it stands
strip segments (top)            every other one standing above the partitions
column (top)                    every other one standing west of partition 0
elsewhere (top)                 every other one, under or between the partitions
==============================  =============================================================================

Hold is timed in both modes at the three corners with propagated clocks on the hand-off SPEFs, one session for each mode and corner.
Each level is timed on its own database as sign-off times it, and the block as placed in ``sta`` on the hand-off netlist of the top, with the partition's SPEF read for each ``u_partK``.
``make handoff-bad`` shows each hand-off script and the report failing on its case in ``tests/cases/handoff``.
