====================================
004 Top placement after the matcher
====================================

Run 003 left the top at -0.039 ns on ``clk_smp`` after sizing, and -1.154 ns before it, with nothing left for the clock tree and routing.
The worst paths ran from the matcher's event stage, which selected a carrier's slot state through a 32-way multiplexer, compared it and wrote it back in one cycle::

    Startpoint: u_matcher/ev_carrier[1]_reg
    Endpoint:   u_matcher/close_at[309]_reg
    31 stages, data arrival 8.08 ns

A second path decoded the settings bus in the relay station in the cycle it arrived over about 2 mm of strip.

Fix
===

* The matcher's first stage now registers the selected carrier's state, slot, page and disabled flag and a one-hot carrier, forwarding the write-back and a plan-entry load of the same edge.
  The hit lanes register a carrier's window and best hit the same way.
* Each relay station decodes the settings from its own output register, which adds one cycle a station (23 cycles to partition 3, within the 64 the interface allows).

The matcher's old and new versions were run side by side on 24 M random cycles with back-to-back events of one carrier, loads, hits, enable changes and page switches, and their reports agreed on every cycle.
Both testbenches pass (top 512 of 512 bursts).

Result
======

Commit ``4b98bbd``, ``NUM_BINS`` = 4, slow corner, ideal clocks.

===============================  ==================  ==================
Figure                           run 003             run 004
===============================  ==================  ==================
clk_smp WNS / failing endpoints  -0.039 ns / 7       +0.191 ns / 0
clk_smp WNS before sizing        -1.154 ns           -0.179 ns
flip-flops                       6,966               7,279
logic cells after synthesis      33,624              34,206
die                              8,920.32 x 684.18   8,968.32 x 684.18
===============================  ==================  ==================

From ``build/bpd_top/4_place_timing.txt``::

    clock         wns_ns     tns_ns  failing
    clk_smp        0.191      0.000        0
    clk_rpt        3.801      0.000        0

The worst path is now in a hit lane (``h1_carrier`` to ``h2_count_late``, +0.19 ns), with 4.0 ns at synthesis, so it is a placement and wire effect.
Not checked here: hold, and anything after placement.
