=======================
020 Top, second pass
=======================

The top was taken again from synthesis towards GDS against the partition of run 018 (its views written from the finished partition, one corner a session), with the scripts of this commit.
Floorplan to global route ran at 6 threads, detailed route at 8.
Three trials before it, each stopped at global route, decided the floorplan; they are described below.

Changes against run 016, each from one of its sign-off misses:

* The partitions stand ten rows above the core's south edge, and each readout port gets a buffer in the seven rows left under its partition (``electrical``, 300 unbuffered ports).
* ``clk_smp`` and ``clk_rpt`` meet an ``sg13g2_buf_16`` at the pin, and the partitions' clock pins hang on their own buffer behind it.
  In run 016 the clock tree script took the port net itself, so that buffer had no load and the port's ``buf_4`` drove the four partition pins (``slack``).
* Matcher cells that global placement drew into the strip go back to the column's east edge before scan stitching, and the buffers on their nets are removed (``slack``, setup, 260 endpoints).
* The ``pclk`` and ``clk_ncr`` muxes and the partitions' ``scan_clk`` pins take ``scan_clk`` from the centre through buffer lines (``slack``, shift hold, and ``clocks``, shift port skew).
* A timing ECO at the finish stage, which repairs slew, capacitance, setup and hold once more on the routed layout's own extraction (``slack``, func hold, 7 endpoints); it stopped in its reroute (see Finish) and is off.
* A fix in the clock scripts: the mux lookup for the clock-group delay took the first cell of the mux's module, which had become the scan input's buffer, so 24 delay buffers went on the scan side in the first trial and ``clk_rpt`` stayed 0.55 ns early.

Trials
======

All three stopped at global route with the congestion report read by region.

=====  ===============================================  ==========================  =========================================================
Trial  Change                                           Global route                Cause found
=====  ===============================================  ==========================  =========================================================
a      partitions 5 rows up, matcher moved after        3,166 overflows, 5.48 m     matcher flops moved after stitching took their chains
       stitching                                                                    across the column edge twice (475 crossing nets, 221 in
                                                                                    run 016); 75 readout buffers in two rows spread 190 um
b      partitions 10 rows up, matcher moved before      81 overflows, 4.84 m        all at the strip's west end, where the column's wires
       stitching                                                                    enter it (274 crossing after placement)
c      as b, Metal3 and upper layers reduced by 0.05    0 overflows, 4.76 m         nets rerouted round the crowded entrance after repair:
       instead of 0.15                                                              4 ns edges, 0.67 pF, setup -0.76 ns
=====  ===============================================  ==========================  =========================================================

The run itself adds a strip sized for 40% of its tracks (109.62 um) to trial c.

Placement and clock tree
========================

Floorplan: strip 109.62 um, column 1,974.72 um, core 8,799.36 x 729.54 um, die 8,830.08 x 759.78 um (11.6:1).
Global placement put 186 matcher cells east of the column; they were moved back and 214 buffers on their nets removed.
Placement added 428 port buffers, and setup slack after placement was +0.008 ns.

From the clock tree step (slow corner, placement parasitics)::

    clock trunk smp_root: 12 buffers
    clock group: 7 delay buffers, clk_rpt -0.041 ns ahead of clk_smp
    clk_smp registers    7063    3.922    4.184    4.026
    clk_rpt registers      49    4.026    4.193    4.108
    u_part0/clk_smp to u_part3/clk_smp: 1.735 to 1.861 ns
    hold cells 196, 3201 um2 of 839915 um2 standard-cell area (0.38%)
    clock balance: u_apb_mux/u_mux/A1, 3 delay buffers, 0.175 ns short before, 0.014 ns after
    clock balance: u_ncr_mux/u_mux/A1, 6 delay buffers, 0.341 ns short before, 0.018 ns after
    clock balance: u_part1/scan_clk, 15 delay buffers, 0.842 ns short before, 0.030 ns after
    shift mode hold cells 121

The placement picture is ``pictures/bpd_top_place_020.png``: the column on the west with the time plan in its south-west corner, the strip along the north edge, and the readout buffers in the rows under each partition.

Global route: 0 overflows, 4.67 m of wire, with 888 diodes beside the partitions' pins and 142 jumpers and 5 diodes from antenna repair.
Before repair, setup read -0.309 ns (48 endpoints) and hold -0.264 ns at the fast corner; after it both met at both corners, with no slew or capacitance miss::

    Metal2          438112        126871           28.96%             0 /  0 /  0
    Metal3          802188        280292           34.94%             0 /  0 /  0
    Metal4          611275         22496            3.68%             0 /  0 /  0
    Metal5          806950         75322            9.33%             0 /  0 /  0

Stage times: floorplan 5 s, power grid 3 s, global placement 480 s, scan stitching 2 s, detailed placement 175 s, clock tree 496 s, shift hold 165 s, global route 691 s.

Detailed route
==============

Detailed routing converged more slowly than in run 016: its first passes took 17.6 and 16.7 minutes against 12.7, and the markers went 28,843, 14,591, then 294, 150 and 95 at the sixth pass, where run 016 had none left after its fifth::

    [INFO DRT-0199]   Number of violations = 95.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing       18      0      2      4
    Short               30     19     13      9

The seventh and eighth passes (guides-tiles passes) each spent over an hour with one worker searching in its maze router (``FlexGridGraph::getCosts`` in a debugger's backtrace) on a single thread, 72 and 84 minutes, and both ended at 75 markers.
The ninth, a stubborn-tiles pass, cleared them in 16 minutes::

    [INFO DRT-0195] Start 9th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3736687 um.

The first detailed route took 4 h 3 min in all, against 53 minutes in run 016.
Antenna checking then found 89 nets, 146 diodes went in, and the second detailed route ended clean too (the stage took 16,760 s in all).

Finish
======

The finish stage's timing ECO read setup +0.083 ns and hold -0.005 ns at the nominal extraction, inserted 21 buffers for 42 capacitance misses and 24 hold buffers, and legalized them (largest move 110 um).
Its detailed route then stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(49.44, 234.78) end=(50.4, 237.6), layer Metal2 on net net26544
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1950.72, 0.42) end=(1950.24, 0.84), layer Metal2 on net port_buffer_net_84

Run 016's routed database had stopped the same way in a trial of the ECO.
The ECO is therefore off at the top until the cause is found.
The finish stage then ran again without it from the same routed database, in 918 s, and ended ``finish: routed clean, fill placed, GDS written`` (no router marker, no antenna violation, 303 port nets renamed).
Its sign-off, and the finishing stage done again with a working timing ECO, are in run 021.



What was not checked
====================

* Neither the sign-off command nor the project's own checks had run on run 020's GDS and netlist when this record was written; run 021 has both.
* Where the 75 markers of the seventh and eighth passes were is not known, since the router writes its markers only when it ends. The readout buffers under partition 0 fill 16% of their rows, so the rows are not crowded there.
