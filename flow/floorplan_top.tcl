source flow/common.tcl
source flow/floorplan_procs.tcl

read_physical
read_timing slow
read_verilog $out/1_synth.v
link_design $top

# SYNTHESIS BUFFERS
remove_buffers

# SIZES
set parts [lsort -command compare_names [macro_instances bpd_part]]
set timeplan [macro_instances $timeplan_macro]
set part_master [[lindex $parts 0] getMaster]
set part_width [um [$part_master getWidth]]
set part_height [um [$part_master getHeight]]
set timeplan_master [$timeplan getMaster]
set timeplan_width [um [$timeplan_master getWidth]]
set timeplan_height [um [$timeplan_master getHeight]]

# The strip carries the sample and settings buses and four beat streams west
# of partition 0, on half the east-west tracks of Metal3 and Metal5.
set handle [open rtl/common/bpd_pkg.sv]
regexp {NUM_BINS\s*=\s*(\d+)} [read $handle] -> bins
close $handle
set strip_wires [expr {30 + 15 + 4 * (13 + 17 * $bins / 4)}]
set strip_height [snap_up [expr {$strip_wires * $strip_track_pitch / ($strip_layers * $strip_track_share)
  + $strip_station_height}] $row_height]

set core_height [expr {$part_raise + [snap_up $part_height $row_height] + $strip_height}]
set cell_area [standard_cell_area]
set column_area [expr {$cell_area * $growth / $target_utilization
  + ($timeplan_width + $halo) * ($timeplan_height + $halo)}]
set column_width [snap_up [expr {$column_area / $core_height}] $site_width]
set core_width [expr {$column_width + $halo + 4 * $part_width + 3 * $channel}]
set core_width [snap_up $core_width $site_width]
puts [format "floorplan: %d bins, %d strip wires, strip %.2f um, top cell area %.0f um2, column %.2f um, core %.2f x %.2f um" \
  $bins $strip_wires $strip_height $cell_area $column_width $core_width $core_height]

set core_x $margin_x
set core_y $margin_y
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_x $core_y $core_right $core_top]
make_routing_tracks

# MACROS
# The partitions stand in a row near the south edge, east of the top column,
# so that each readout port lies on the south edge. They stand part_raise above the
# core's edge, so that rows outside their halos remain under them
# for the readout ports' buffers. The time plan lies in the column's
# south-west corner with its pins up, beside the APB pins.
set x [expr {$core_x + $column_width + $halo}]
foreach part $parts {
  place_at $part $x [expr {$core_y + $part_raise}] $part_orient
  set x [expr {[lindex [macro_box $part] 2] + $channel}]
}
place_at $timeplan $core_x $core_y $timeplan_orient

cut_rows -halo_width_x $halo -halo_width_y $halo
block_halos $halo

# PINS
# Readout pins lie under their partition's own readout pins, and the report
# pins under the column east of the time plan.
set column_right [expr {$core_x + $column_width}]
set_io_pin_constraint -region [format "top:0-%.2f" $column_right] -pin_names [port_list $pins_north]

# The clock pins stand where the clock lines (cts.tcl) to the farthest load
# on each side are equally long: in the west the report queue's clk_rpt
# registers beside their pins at the foot of the column, in the east the
# last partition's pins under the strip.
set row_right [lindex [macro_box [lindex $parts end]] 2]
set last_centre [expr {$row_right - $part_width / 2}]
set report_centre [expr {[lindex [macro_box $timeplan] 2] + $halo + $report_pin_span / 2}]
set clock_x [expr {($report_centre + $last_centre - $core_height + $strip_height) / 2}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$clock_x - $clock_pin_span / 2}] \
  [expr {$clock_x + $clock_pin_span / 2}]] -pin_names [port_list $pins_clock]
# Each readout pin stands right under the partition's pin of the same name:
# with 3.78 um between the die's south edge and the partitions, readout nets
# that ran sideways there overflowed global routing (run 015).
foreach part $parts {
  set index [string index [$part getName] end]
  foreach iterm [$part getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match rd_* $name]} {
      continue
    }
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set pin_box [$iterm getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    place_pin -pin_name [string map [list rd_ rd${index}_] $name] -layer $layer \
      -location [list $x 0] -pin_size [list [um [$pin_box dx]] [um [$pin_box dy]]] -force_to_die_boundary
  }
}
# The report queue fills the column above the time plan, so its pins stand
# on the south edge right beside the macro's halo. Allowed the whole column
# east of it, they went to its east end, 1 mm from their drivers.
set report_start [expr {[lindex [macro_box $timeplan] 2] + $halo}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $report_start [expr {$report_start + $report_pin_span}]] \
  -pin_names [port_list m_rpt_*]
# scan_clk enters at the north end of the west edge, where its line runs
# east along the strip to the root muxes.
set west_start [expr {[lindex [macro_box $timeplan] 3] + $halo}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$core_top - 20.0}] $core_top] -pin_names scan_clk
set_io_pin_constraint -region [format "left:%.2f-%.2f" $west_start [expr {$core_top - 20.0}]] \
  -pin_names [lsearch -all -inline -not -exact [port_list $pins_west] scan_clk]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks

# CLOCK ROOTS
# Each functional clock's root mux stands in the strip right under its pin.
# Left to the placer, the clk_smp mux went to the column's registers, 4 mm
# west, and the tree then started back at the middle of the block.
set row_y [expr {$core_top - $row_height}]
foreach {port mux} {clk_smp u_smp_mux/u_mux clk_rpt u_rpt_mux/u_mux} {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == [dbu $row_y]} {
      set row_orient [$row getOrient]
    }
  }
  place_at [[ord::get_db_block] findInst $mux] [um [$pin_box xMin]] $row_y $row_orient
  set row_y [expr {$row_y - $row_height}]
}

# The pclk and clk_ncr muxes stand at the west end of the column's top row,
# above their registers and still no farther from the clock pins than the
# last partition's pins. Left to the placer beside their west pins, lower
# down, they set the length of every line; at the column's north-east
# corner their trees ran 2 mm back west and spread their registers over
# 0.65 ns.
set row_y [expr {$core_top - $row_height}]
foreach mux {u_apb_mux/u_mux u_ncr_mux/u_mux} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == [dbu $row_y]} {
      set row_orient [$row getOrient]
    }
  }
  place_at [[ord::get_db_block] findInst $mux] [expr {$core_x + 20.0}] $row_y $row_orient
  set row_y [expr {$row_y - $row_height}]
}

# SCAN FLOPS
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace
hold_scan_inputs

save_stage 2_floorplan
