# SYNTHESIS
set top bpd_part
set design_json designs/bpd_part.json
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {}
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 8680

# FLOORPLAN
set pin_gap 110.0                     ;# between the macros of an edge, for the north pins
set margin_x 4.8
set margin_y 3.78
set target_utilization 0.52
set growth 1.345                      ;# scan, clock tree and repair on top of synthesis, as finished in run 018
set halo 10.0
set history_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set window_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set history_orient MX
set window_orients {MX R0 R0}
set window_sides {east west east}
set window_edges {south north north}
set max_layer Metal5
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set pins_north {clk_smp clk_rpt scan_clk rst_n scan_en scan_mode smp_* cfg_* det_*}
set pins_south {rd_*}
set pins_west {scan_in*}
set pins_east {scan_out*}
set scan_chains 4
set scan_async_trees {}
set scan_tree_order {}

# POWER GRID
set rail_width 0.44
set topmetal1_width 4.0
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set macro_metal5_width 2.0
set macro_metal5_pitch 20.0

# PLACEMENT
set place_density 0.60
set place_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_padding 0
set slew_margin 20
set cap_margin 20

# CLOCK TREE
# Trunk buffers 400 um apart. At 200 um the clk_smp path passed eight
# sg13g2_buf_8 levels below the clock gate, and the partition's insertion
# delay was 2.55 ns at the slow corner in run 031, against the plan's 1.8 ns
# share; scan_clk, which adds the top's west line, missed the block's 5.1 ns.
# On run 031's placed partition the tree's estimate at 400 um was 1.83 to
# 2.28 ns (skew 0.45 ns), against 1.98 to 2.47 ns (0.49 ns) at 200, 1.78 to
# 2.27 ns (0.50 ns) at 600 and 1.84 to 2.85 ns at 1,000.
set cts_buffer_distance 400.0
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}  ;# the last one is the root buffer

# FINISH
set finish_eco_hold_margin 0.1           ;# timing ECO on the routed layout, see finish.tcl
set eco_shift_hold_margin {}             ;# no hold repair in the shift ECO, see eco_shift.tcl
