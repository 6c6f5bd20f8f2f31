source flow/common.tcl
source flow/floorplan_procs.tcl

read_physical
read_timing slow
read_verilog $out/1_synth.v
link_design $top

# SYNTHESIS BUFFERS
remove_buffers

# CORE SIZE
# Two macros stand side by side on the south edge and two on the north edge,
# with a gap between each pair for the pins of that edge.
set history [macro_instances $history_macro]
set windows [lsort -command compare_names [macro_instances $window_macro]]
set cell_area [standard_cell_area]
set history_master [$history getMaster]
set window_master [[lindex $windows 0] getMaster]
set history_width [um [$history_master getWidth]]
set history_height [um [$history_master getHeight]]
set window_width [um [$window_master getWidth]]
set window_height [um [$window_master getHeight]]
set core_width [snap_up [expr {$history_width + $window_width + $pin_gap}] $site_width]

# Each macro lies in a corner of the core, so its halo counts on two sides.
set blocked [expr {
  ($history_width + $halo) * ($history_height + $halo)
  + ($window_width + $halo) * ($window_height + $halo) * 3
}]
set free [expr {$cell_area * $growth / $target_utilization}]
set core_height [snap_up [expr {($free + $blocked) / $core_width}] $row_height]
puts [format "floorplan: cell area %.0f um2, free core %.0f um2, blocked %.0f um2, core %.2f x %.2f um" \
  $cell_area $free $blocked $core_width $core_height]

set core_x $margin_x
set core_y $margin_y
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_x $core_y $core_right $core_top]
make_routing_tracks

# MACROS
# Every macro faces the one band of logic between the two pairs: the history
# and window 0 on the south edge with their pins up, windows 1 and 2 on the
# north edge with their pins down.
place_at $history $core_x $core_y $history_orient
foreach window $windows orient $window_orients side $window_sides edge $window_edges {
  set x [expr {$side eq "west" ? $core_x : $core_right - $window_width}]
  set y [expr {$edge eq "south" ? $core_y : [snap_down [expr {$core_top - $window_height}] $row_height $core_y]}]
  place_at $window $x $y $orient
}

# Rows end a halo away from every macro, so no cell can enter it.
cut_rows -halo_width_x $halo -halo_width_y $halo
block_halos $halo

# PINS
# North pins lie in the gap between windows 1 and 2, readout pins in the gap
# between the history and window 0.
set north_start [expr {[lindex [macro_box [lindex $windows 1]] 2] + $halo}]
set north_end [expr {[lindex [macro_box [lindex $windows 2]] 0] - $halo}]
set south_start [expr {[lindex [macro_box $history] 2] + $halo}]
set south_end [expr {[lindex [macro_box [lindex $windows 0]] 0] - $halo}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $north_start $north_end] -pin_names [port_list $pins_north]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_start $south_end] -pin_names [port_list $pins_south]
set_io_pin_constraint -region left:* -pin_names [port_list $pins_west]
set_io_pin_constraint -region right:* -pin_names [port_list $pins_east]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
# The kit's scan_replace crashes once the grid exists, so it runs here.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace
hold_scan_inputs

save_stage 2_floorplan
