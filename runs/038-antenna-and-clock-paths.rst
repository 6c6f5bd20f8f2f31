=====================================================================
Run 038: stricter antenna deck, clock tree paths, flat timing's SPEF
=====================================================================

Run 038 is a set of stage runs on run 035's finished build (release 1.2), each in a scratch folder with links to that build's inputs: the partition's and the top's finishing from ``7_eco_shift.odb`` with the new antenna step (partition 4 threads, top 6, beside other work, so their times are long), the views of both levels from ``8_final.odb``, flat timing and the two new checks.
Nothing here is a release; run 039 builds release 1.3 from empty.

Antennas
========

The stricter copy of the kit's deck (``signoff help closing``) counts a layer's area as protected only where a diode joins the net at or below that layer, and credits no driver.
On run 036's top GDS it flagged eight gates, and ``flow/antenna_gates.py`` reads its report:

::

    GATE bpd_top 330.055 181.060 269.1 Ant.b_Metal3
    GATE bpd_part 402.140 568.370 237.9 Ant.b_Metal2
    GATE bpd_top 2754.445 613.375 230.2 Ant.b_Metal4
    GATE bpd_top 292.315 219.108 216.7 Ant.b_Metal3
    GATE bpd_top 105.805 344.995 200.9 Ant.b_Metal3
    GATE bpd_top 102.445 329.875 200.4 Ant.b_Metal3
    GATE bpd_top 300.205 254.275 200.3 Ant.b_Metal3
    GATE bpd_top 4685.885 673.875 200.2 Ant.b_Metal4
    CHECK antenna_top: FAIL 8 gates flagged, worst ratio 269.1

The deck reports a gate in the frame of the cell that holds the whole fault.
The second line is in the partition's own cell, so it stands in all four partitions, and the partition's GDS alone shows it too.
Release 1.2's notes had placed it at a report register of the top, read in the top's frame; it is an input of a window SRAM.

==========================================  ============  ======================================================================
Gate                                        Ratio         Cause
==========================================  ============  ======================================================================
time-plan SRAM, ``B_ADDR[6]``               269.1 (M3)    SRAM input, see below
window SRAM of the partition, address pin   237.9 (M2)    SRAM input, see below
partition 0 behind ``smp_data[24]``         230.2 (M4)    Metal4 from the relay of partition 1; block diode 69 um off, on Metal5
time-plan SRAM, ``A_DIN[15]``               216.7 (M3)    long Metal3 into the SRAM
hold cells on ``apb_pwdata[17]``, ``[16]``  200.9, 200.4  input nets from the west edge on Metal3
hold cell on a time-plan input              200.3         Metal3
relay buffer of partition 2                 200.2 (M4)    Metal4 along the strip
==========================================  ============  ======================================================================

Finishing now streams the routed level, runs the deck, puts an ``sg13g2_antennanp`` beside the input pin that leads to each flagged gate in its own cell, reroutes those nets, and runs the deck again.
Figures of this run (``8_final_strict_antenna.txt``):

=========  ========================  =================  =============================  =============
Level      Round 0                   Diodes             Round 1                        Deck run
=========  ========================  =================  =============================  =============
partition  1 gate (237.9)            4 on the SRAM row  1 gate (237.9)                 167 to 190 s
top        7 gates, 1 in the part    7                  1 gate (269.1), 1 in the part  740 to 915 s
=========  ========================  =================  =============================  =============

Six of the top's seven gates cleared in one round, partition 0's gate among them.
The two SRAM inputs did not, with diodes on every input pin within 1 um in x of the gate.
Their nets reach the pin on Metal2 from about 13 um away, and the router joins each new diode by Metal3, as it joins the tie cell, so the deck counts no protection up to Metal2.
The SRAM's own Metal2 on such a pin is 13.7 um2 in its LEF, which is about 188 times the gate polygon that the deck flags (0.13 x 0.56 um).
That is our estimate from the LEF and the report, not a figure from the deck, and it leaves room for about 4.5 um of Metal2 outside the SRAM.
Finishing now places no second diode on a pin that has one, so such a gate ends the step after one round.

Clock tree paths
================

In one session of the partition's views at the slow corner, the register arrivals read:

==========================================  =====================
``clk_smp``, partition of run 035, slow     min / max (ns)
==========================================  =====================
``write_timing_model`` clock tree paths     1.965 / 2.204
registers, SDC derates removed              1.962 / 2.208
registers, late arrivals (as sign-off)      2.108 / 2.315
==========================================  =====================

So the model leaves out the 5% cell derates.
At the top it also stops at each partition's clock pin: its ``clk_rpt`` paths read 1.167 / 1.399 ns against 3.87 ns in flat timing.
The views now set each clock pin's paths to the earliest and latest late register arrival, partition registers included, timed with the SDC's driving cell at the pin and with that cell's own delay into the pin's load taken off.
``checks/lib_clocks.py`` compares them with flat timing from the first cell on each pin's net:

::

    CHECK lib_clocks: FAIL (127 misses, first bpd_top_slow.lib clk_smp ...)       release 1.2 views
    CHECK lib_clocks: PASS (128 clock tree paths within 0.050 ns at slow and fast) new views

The largest difference of the new views is 0.045 ns, at partition 0's ``clk_rpt`` (slow), whose pin sees a slew of 0.121 ns in flat timing where the view's driving cell gives less.

Flat timing's SPEF
==================

Flat timing's driver put the corner's name into its SPEF variables in place, so every session after the first read the slow corner's parasitics: both fast sessions of runs 030 to 037 used the slow SPEF.
On run 035's build with the fast SPEF, the fast figures move as follows, and the slow ones do not:

==================================  =============  ===========
Fast corner, run 035's build        as read        fast SPEF
==================================  =============  ===========
``func`` hold WNS                   0.109 ns       0.103 ns
``clk_smp`` insertion               1.990 ns       1.867 ns
hand-off hold ``clk_smp`` to rpt    0.213 ns       0.181 ns
``scan_clk`` insertion              2.607 ns       2.423 ns
==================================  =============  ===========

Bench
=====

The top bench's ``resets`` run now takes 14 pulses on ``presetn`` and ``rst_ncr_n``, 0.5 ns to three cycles wide.
``signoff run signoff/bpd_top.toml --only lock,design,gatesim`` on run 035's netlists passed with it (22 of 22 items), and the function checks passed with coverage and mutants unchanged.
