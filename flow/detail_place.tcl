source flow/common.tcl

read_db $out/4_gplace.odb
read_timing slow
read_constraints func
# scan_en is held at 0 for timing, which would leave its net of several
# thousand scan enables unbuffered. It is freed here so that repair buffers it.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP REPAIR
# Synthesis leaves small drivers on long nets, which only placement shows.
# Sizing them now lets placement be judged against the setup target.
repair_timing -setup -skip_pin_swap
connect_supplies

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
timing_summary $out/4_place_timing.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_place_drv.rpt

save_stage 4_place
write_def $out/4_place.def
