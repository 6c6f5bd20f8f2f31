source flow/common.tcl

read_db $out/3_pdn.odb
read_timing slow
read_constraints func
# scan_en is held at 0 for timing, which would leave its net of several
# thousand scan enables unbuffered. It is freed here so that repair buffers it.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
connect_supplies
estimate_parasitics -placement

# REPORTS
report_design_area
timing_summary $out/4_gplace_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/4_gplace_paths.rpt

save_stage 4_gplace
