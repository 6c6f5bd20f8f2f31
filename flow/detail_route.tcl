source flow/common.tcl

read_db $out/6_grt.odb

# DETAILED ROUTE
set_routing_layers -signal Metal2-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64 -verbose 1
# A restart point: the top's first detailed route takes over three hours.
save_stage 7_route_first

# ANTENNAS
# One more round of diodes where rerouted nets broke the rule again. Each
# round reruns the router's first passes.
if {[check_antennas -report_file $out/7_route_antennas.rpt]} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin $antenna_margin
  check_placement -verbose
  connect_supplies
  detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $out/7_route_antennas.rpt
}

if {![design_is_routed]} {
  puts "detailed route: nets left unrouted"
  save_stage 7_route_failed
  exit 1
}

save_stage 7_route
