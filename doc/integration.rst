=================
Integration notes
=================

Tukums-BPD is delivered as one hard block, ``bpd_top``, which holds four placed copies of the partition ``bpd_part`` and 17 SRAMs.
These notes give what the chip must provide around the block and what it can rely on.
Each figure names the run in ``runs/`` that gave it.
Figures marked *estimate* rest on the SRAMs' Liberty and LEF abstracts rather than on their layout.
The views and figures are those of release 1.4: run 050, one ``make signoff`` from an empty ``build/`` at commit ``48c45f6``, with ``make handoff`` and ``make hold-report`` on its build.

Views
=====

``make handoff`` writes the views from the finished databases into ``build/handoff/bpd_top``, and the partition's into ``build/handoff/bpd_part``.

========================  ==============================================================================
File                      Content
========================  ==============================================================================
``bpd_top.gds``           full layout, partitions and SRAMs included
``bpd_top.lef``           abstract with pins, obstructions and the antenna figures of each signal pin
``bpd_top_CORNER.lib``    interface timing model in mode ``func`` at ``slow``, ``typ`` and ``fast``
``bpd_top.v``             final netlist, with the ``bpd_part`` module in the same file
``bpd_top_CORNER.spef``   parasitics of the top at each corner
``bpd_part_CORNER.spef``  parasitics of the partition (in ``bpd_part/``), read once for each ``u_partK``
``bpd_top.MODE.sdc``      the constraints the block was signed off with, for ``func`` and ``shift``
========================  ==============================================================================

* The SPEFs are the nominal extraction at ``typ``, scaled by 1.12 at ``slow`` and 0.88 at ``fast`` as the block's sign-off scales them.
* The Liberty models are written from the nominal extraction at every corner, one corner a session, in the same way as the partition's views that the top was built with.
* The SDC files name the clock pin of the register nearest each clock's mean arrival as the reference of the port delays, so they read in any STA with the netlist and the SPEFs.
  The hand-off run checks that each one times the layout exactly as the committed constraints do.
* No view rests on a typical-only SRAM model, since the kit's SRAM Liberty covers all three corners.
  The SRAMs are the kit's black boxes in DRC and LVS, and the power and IR-drop figures rest on their Liberty power tables, so those figures are *estimates*.
* ``make hold-report`` gives the hold cells and the hold timing of each level and of the block as placed, per mode and corner. For this release it is ``runs/hold_report_050.txt``: hold cells are 2.19% of the partition's standard-cell area, 2.10% of the top's and 2.15% as placed, against the specification's 10%.

Outline and pins
================

The die is 8,939.52 x 778.68 um, 11.5:1 (run 050).
Signals and the block's own grid use Metal1 to TopMetal1, and TopMetal2 carries the supply straps.
The abstract obstructs every layer up to TopMetal2 over the whole block, apart from the pins, so the chip routes no signal over the block and its grid joins the block only at the supply pins.

=====  ===================================================================  ======================================================
Edge   Ports                                                                Where
=====  ===================================================================  ======================================================
north  ``s_smp_tdata``, ``s_smp_tvalid``                                    above the top column
north  ``clk_smp``, ``clk_rpt``                                             at x = 4,118.4 and 4,119.4 um (run 050, ``bpd_top.lef``)
south  ``rdK_req``, ``rdK_addr``, ``rdK_data``, ``rdK_valid``               under partition K (K = 0 to 3)
south  ``m_rpt_tdata``, ``m_rpt_tvalid``                                    under the top column, east of the time plan
west   APB, ``pclk``, ``presetn``, ``clk_ncr``, ``rst_ncr_n``, ``rst_n``,   above the time plan
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=====  ===================================================================  ======================================================

Signal pins are on Metal2 and Metal4 along the north and south edges and on Metal3 along the west edge.

Power
=====

==========================  ==========================================================================================================================
Item                        Value
==========================  ==========================================================================================================================
supply pins                 ``VDD`` and ``VSS`` on TopMetal2, 5 um straps at 75.6 um pitch and 20 um offset, running east to west over the whole block
block grid                  Metal1 rails and TopMetal1 straps (4 um at 75.6 um), Metal5 straps over the SRAMs
power at typical, workload  210.9 mW, of which 4 x 33.5 mW in the partitions (run 050), *estimate*
==========================  ==========================================================================================================================

The specification limits the static IR drop to 3% of each rail and shares it 1.5% to each level, because the drops add along the supply path.
For the chip, the block is one level: the chip grid may drop at most 1.5% of each rail up to the block's TopMetal2 pins, and the block's two grids share the other 1.5%.

=======================================  ==================================  ========
Drop                                     Measured                            Run
=======================================  ==================================  ========
top grid, from the TopMetal2 pins        0.095% (1.14 mV)                    050
partition grid, from its TopMetal1 pins  0.071% (0.86 mV)                    050
block, the two added                     0.166%                              050
=======================================  ==================================  ========

Each level was analysed with ideal supplies at its own pins, and the figures are *estimates*.

Clocks
======

Port budgets count from the mean clock arrival at the block's registers.
The chip's clock tree must therefore bring each functional clock pin ahead of its own registers on the far side of the block's ports by the block's latency, which the Liberty models carry as their clock tree paths.
The setup uncertainty of 3% of each period and the hold uncertainty of 50 ps must cover the chip's jitter.

============  ===========  ==============================================  ==========================  ===============================
Pin           Period (ns)  Required at the pin                             Insertion and skew, slow /  Clock tree path in the Liberty,
                                                                           fast (flat, run 050)        slow, min / max (run 050)
============  ===========  ==============================================  ==========================  ===============================
``clk_smp``   8.68         reference of the sample domain                  3.96 / 1.86 ns, skew 0.52   3.407 / 3.931 ns
                                                                           / 0.26 ns
``clk_rpt``   17.36        rising edge on every second ``clk_smp`` rising  3.78 / 1.75 ns, skew 0.34   3.588 / 3.740 ns
                           edge, within 0.15 ns of it either way           / 0.17 ns
``pclk``      20.0         asynchronous                                    1.75 / 0.72 ns, skew 0.16   1.515 / 1.673 ns
                                                                           / 0.08 ns
``clk_ncr``   37.03        asynchronous                                    1.34 / 0.54 ns, skew 0.01   1.247 / 1.259 ns, no port
                                                                           / 0.02 ns                   counts from it
``scan_clk``  40.0         mode ``shift`` only                             5.04 / 2.53 ns, skew 0.57   not modelled (``func`` only)
                                                                           / 0.33 ns
============  ===========  ==============================================  ==========================  ===============================

The offset between the ``clk_smp`` and ``clk_rpt`` pins is timed as 0.15 ns in both directions, added to the uncertainty of every path between the two clocks.
A larger offset at the pins eats into the hold margin of the readout hand-offs and the report port, and is not covered.
Insertion and skew are those of flat timing over the whole block, all within the specification's 5.1 ns and 0.8 ns.
Each Liberty model's clock tree paths, min and max, rise and fall, are the earliest and latest register arrival of that clock behind the pin, the partitions' registers included, on the sign-off parasitics of its corner, counted from the first cell on the pin's net; the table gives the rising ones at the slow corner.
All of them lie within 0.050 ns of flat timing at the slow and fast corners (``checks/lib_clocks.py``, run 050; typical is not compared, since flat timing has no typical corner), so the chip's clock tree can balance the block with them.
Insertion in the table counts from the port and the Liberty's paths from the pin's first load, which is why ``clk_smp`` reads 3.96 ns against 3.931 ns.

Resets
======

The three resets are asynchronous and active low, and each is synchronized inside the block.
No order is required between them.
The sample and readout ports take transfers from the third edge of their clock after ``rst_n`` is released.
The APB slave takes its first transfer at the fourth ``pclk`` edge after ``presetn`` rises.
After ``rst_n`` or ``presetn``, plan writes are refused until ``PAGE_STATE`` bit 4 (copy valid) is set, about 8 ``pclk`` cycles later.
In mode ``shift`` the tester holds all three inactive.

=============  ==========================================  ============================================================================================================
Reset          Clears                                      Asserted alone (design plan, "Resets alone")
=============  ==========================================  ============================================================================================================
``rst_n``      every ``clk_smp`` and ``clk_rpt`` register  Settings return to zero, so every carrier is disabled, and no page is active.
               of the top and the partitions               APB accesses to the sample domain end at once with ``apb_pslverr``, and a transfer in flight is dropped.
                                                           Both plan pages stay locked until the sample domain runs again.
``presetn``    the APB slave and the ``pclk`` side of      A settings write that the sample domain has seen completes, and one it has not seen is dropped.
               both handshakes                             Both plan pages stay locked until the first refresh, and a plan write in progress may or may not take place.
``rst_ncr_n``  the NCR counter                             ``NCR_TIME`` may read any value for two ``clk_smp`` cycles after the reset falls or rises.
                                                           Nothing else changes.
=============  ==========================================  ============================================================================================================

After ``rst_n``, software must write the settings again and request a page switch, which takes effect at the next superframe marker.

Port budgets
============

Budgets are the specification's, in ns, with every input driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.
The sign-off of run 050 meets all of them, with worst setup slack +0.462 ns in ``func`` and +0.564 ns in ``shift`` at the slow corner and worst hold slack +0.122 ns in both modes at the fast corner.
Flat timing, with the partition's budgets at all four placements, meets every budget too; the narrowest margin is 0.038 ns (``smp_data[0]`` of partition 2, ``shift`` input minimum, fast).

======================================  ========  ===============  ================  ============
Ports                                   Clock     Input min / max  Output min / max  In ``shift``
======================================  ========  ===============  ================  ============
``s_smp_tdata``, ``s_smp_tvalid``       clk_smp   0.4 / 3.9                          0.4 / 10.0
``rdK_req``, ``rdK_addr``               clk_rpt   0.8 / 6.9                          0.8 / 10.0
``rdK_data``, ``rdK_valid``             clk_rpt                    0.8 / 6.9         0.8 / 10.0
``m_rpt_tdata``, ``m_rpt_tvalid``       clk_rpt                    0.0 / 7.8         0.0 / 10.0
APB                                     pclk      0.0 / 10.0       0.0 / 10.0        0.0 / 10.0
``scan_in``, ``scan_en``, ``scan_out``  scan_clk                                     0.0 / 10.0
======================================  ========  ===============  ================  ============

In mode ``shift`` every port is timed against ``scan_clk``.

* A readout request taken at a ``clk_rpt`` edge is answered with ``rdK_valid`` at the third edge after it, so launch to capture is exactly 4 ``clk_rpt`` cycles, and a request can be made every cycle (Tukums-BPD interface, "Readout ports").
* A reported burst stays readable for at least 8,192 ``clk_smp`` cycles after its report, even after its carrier has been disabled.
* The channelizer and report ports have no TREADY, so the receiver of ``m_rpt`` must take a report in every ``clk_rpt`` cycle in which ``m_rpt_tvalid`` is high.

Scan
====

Shift runs with ``scan_mode`` and ``scan_en`` high, the functional clocks held low and the resets inactive.
Block chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of partitions 0 to 3, then the top's chain ``k``, to ``scan_out[k]``.

=====  ======================  ==========================
Chain  Shift cycles (run 050)  Shift simulation (run 050)
=====  ======================  ==========================
0      4,233                   pass
1      4,229                   pass
2      4,233                   pass
3      4,229                   pass
=====  ======================  ==========================

* A lock-up latch (``sg13g2_dllrq_1``, open while the clock of the flop before it is low) stands ahead of each partition's ``scan_out`` and at every change of clock tree inside a chain.
  The latches add no shift cycle.
* ``scan_out[k]`` follows the last flop of the top's chain through its port buffer, so it changes after the rising edge of ``scan_clk``.
* Capture is not timed.

Antennas
========

Behind every input pin that switches, the block's own net reaches only a buffer, a delay cell or a diode, and every output pin is driven by a buffer.

==========================================  ===================================================  ============
Figure                                      Value                                                Run
==========================================  ===================================================  ============
figures on each signal pin of the abstract  partial metal and cut area of the pin's net on each  hand-off
                                            layer, gate area, diffusion area
largest gate area on an input pin           1.45 um2 (``scan_clk``; ``clk_smp`` and ``clk_rpt``  050
                                            the same, each a ``sg13g2_buf_16``)
inputs with no diode inside the block       130 of 134                                           050
kit deck on the block's GDS                 no violation (sign-off antenna check)                050
stricter deck on the block's GDS            no gate over 200, in the partitions or the top's     050
                                            own cell (release 1.3: 1 gate at 237.9, the window
                                            SRAM's ``A_BIST_ADDR[5]`` inside each partition)
==========================================  ===================================================  ============

The partial metal areas count the whole net on each layer, so they overstate a net that reaches its gate only through a higher layer.
The chip's antenna check must protect each input pin from the chip's own wire with these figures.

Open items and what was not checked
===================================

* Release 1.4 (run 050) passes sign-off at both levels in ``make signoff`` from an empty ``build/`` and in its release runs, and every one of the project's own checks passes on it. Every figure in these notes is release 1.4's unless it names another run.
* The specification's placed-cell count (about 83,000) is not met: the block places 142,604 cells, the clock trees, repairs, scan and tie cells included. It asks nothing of the chip.
* The top's DRC ran without the kit's extra rules (README); the partition's ran with them.
* The Liberty models cover mode ``func`` only. They rest on the extraction scaled as sign-off scales it at the slow and fast corners, and on the nominal one at typical.
* DRC density was not checked.
* Pulses of any width on ``rst_n``, ``presetn`` and ``rst_ncr_n`` are specified (Tukums-BPD interface, "Short rst_n pulses", "Short presetn pulses" and "Short rst_ncr_n pulses") and tested in the top testbench's ``resets`` run, down to 0.5 ns, in mid-traffic and with an access in the first cycle after each pulse. Sign-off runs the same bench on the synthesized and the final netlists as well (run 050: the top's ``gatesim`` check passed 24 of 24 items on release 1.4's netlists).
* IR drop was analysed for each level with ideal supplies at its pins, and the chip grid was not modelled.
