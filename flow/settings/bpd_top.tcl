# SYNTHESIS
set top bpd_top
set design_json design.json
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {bpd_part}
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 8680

# FLOORPLAN
# The first row of 7.2 um routing cells under the partitions was mostly
# partition with a margin of 3.78 um, and the readout nets overflowed there;
# so did the column of cells east of partition 3 with 4.8 um, where the chain
# heads leave its east edge (run 015).
set margin_x 15.36
set margin_y 15.12
# The partitions stand ten rows above the core's south edge. Their halo
# takes three, and the seven left under each partition hold the readout
# ports' buffers, for which no row was left when they stood on the edge (run
# 016). With two rows the 75 buffers of a partition spread 190 um sideways
# from its 36 um pin group, and the readout nets overflowed global routing
# there (run 020).
set part_raise 37.8
set target_utilization 0.55           ;# top column
set growth 1.20
set halo 10.0
set channel 20.0                      ;# between partitions, plain
set strip_layers 2                    ;# Metal3 and Metal5 run east-west
set strip_track_pitch 0.42
set strip_track_share 0.4              ;# 0.5 gave 81 overflows where the strip meets the column (run 020)
set strip_station_height 20.0         ;# rows for the relay registers
set timeplan_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set timeplan_orient MX
set part_orient R0
set max_layer TopMetal1
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pins_north {s_smp_*}
set pins_clock {clk_smp clk_rpt}
set clock_pin_span 40.0               ;# centred where the clock lines are equally long
set pins_south {rd0_* rd1_* rd2_* rd3_* m_rpt_*}
set report_pin_span 100.0              ;# 49 report pins, two tracks apart on Metal2 and Metal4
set pins_west {apb_* pclk presetn clk_ncr rst_ncr_n rst_n scan_*}
set scan_chains 4
set scan_async_trees {apb_root ncr_root}  ;# all in the last band
set scan_tree_order {rpt_root smp_root apb_root ncr_root}

# POWER GRID
set rail_width 0.44
set topmetal1_width 4.0
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set topmetal2_width 5.0
set topmetal2_pitch 75.6
set topmetal2_offset 20.0
set macro_metal5_width 2.0
set macro_metal5_pitch 20.0

# PLACEMENT
set place_density 0.60
set place_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_padding 0
set place_free_ports {scan_en scan_mode}  ;# freed for repair, see detail_place.tcl
# A 5 mm wire from the strip to the column, driven by one buffer, took 3.1 ns
# at the slow corner without breaking any limit, and timing repair left it.
set place_max_wire_length 1000
# The clock ports meet a strong buffer at the pin: placed at the centre of
# the loads, the clk_smp port's buf_4 drove the four partitions' pins over
# 6 mm, 301 fF with a 0.49 ns edge (run 016). scan_clk starts its line there.
set place_clock_ports {clk_smp clk_rpt scan_clk}
set place_clock_port_master sg13g2_buf_16
# Matcher cells that global placement drew into the strip, up to 5 mm east
# of the column, go back into the column before legalization: in
# run 016 its h2 registers there missed setup by 0.6 ns. The relay registers
# then carry the distance, with a full cycle and no logic.
set place_column_modules {u_matcher}
set slew_margin 20
set cap_margin 20

# CLOCK TREE
# Clock nets route on Metal4 and up, so that the long clock lines along the
# strip run on Metal5, at about half the resistance of the lower layers, and
# alike on every line. Their estimate before routing keeps the stock clock
# wire, whose delay per length is that of the stock signal wire: the timer
# took the lines to the partitions' pins for signal nets, and with a clock
# wire of Metal5's resistance those lines read 0.6 ns slower than the
# others.
set cts_buffer_distance 600.0
set clock_min_layer Metal4
set clock_line_spacing 750.0
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# the last one is the root buffer

# GLOBAL ROUTE
# East-west top wires run only in the strip, on Metal3 and Metal5. The strip
# overflowed by one track in a few cells with Metal3 reduced by 0.3 (run
# 015), and where it meets the column by 81 with both reduced by 0.15 (run
# 020); the partition's reasons for 0.3 (its north pin gap) do not hold here.
set grt_metal3_adjustment 0.05
set grt_upper_adjustment 0.05
# Metal2 keeps the partition's 0.3. With 0.65 (run 047) the first detailed
# route's early passes left fewer markers, but its tail was no shorter: 6
# markers after 28 passes, where 0.3 reached none after 25 (run 046).
set grt_metal2_adjustment 0.3

# A stricter reading of the kit's antenna rule, in which a diode protects a
# gate only at the metal levels that already join the two, found 5 top nets
# at cumulative ratios of 200 to 239 against 200 where the kit's deck passed
# (run 021). Diodes go in from 70% of the limit.
set antenna_margin 30

# FINISH
set finish_eco_hold_margin 0.1           ;# timing ECO on the routed layout, see finish.tcl
set eco_shift_hold_margin 0.1            ;# hold repair in the shift ECO, see eco_shift.tcl
set eco_reset_margin 0.3                 ;# reset tree sizing in the shift ECO, see eco_shift.tcl
# The ECO's setup repair sized the matcher's worst paths in the column up to
# +0.143 ns on its own reading, and sign-off read -0.078 ns on the same
# endpoint (run 032), so it repairs to a wider margin at the top.
set finish_eco_setup_margin 0.3
# The sizing there keeps each resized net's extracted wire (see finish.tcl).
# The partition keeps the placement estimate: its finishing resizes one cell
# (run 040) and it signs off at +0.195 ns.
set finish_eco_setup_routed 1
# Three neighbouring time-plan SRAM inputs flagged by the stricter deck
# (A_DIN[8], A_BIST_DIN[8], B_BIST_DIN[8], 0.51 um apart) left finishing's
# route at 2 Metal2 spacing markers after 64 passes with their obstructions
# 0.8 um short of the macro's edge. At 1.6 um the same route of those nets
# ended with none after four passes (run 049).
set approach_gap 1.6
