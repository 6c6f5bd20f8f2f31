source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/stage_reports.tcl

read_db $out/7_route.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# PARASITICS
# The nominal extraction serves both corners. Sign-off scales it by 1.12 at
# the slow corner and 0.88 at the fast one, which the repair margins cover.
read_spef -corner slow $out/7_route.spef
read_spef -corner fast $out/7_route.spef
corner_summary $out/7_eco_timing_before.txt

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The incremental router needs the global routes of the unchanged nets, so
# they are routed again first, with the global route stage's adjustments.
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-$max_layer 0.15
global_route
global_route -start_incremental

# PORT BUFFERS
# Every port that switches gets a buffer of its own between the pin and the
# logic, so that the top drives and loads one known cell. The clock pins are
# left to the tree.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk_smp clk_rpt scan_clk pclk clk_ncr}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
    continue
  }
  # The buffer stands at the cells on the net, since the north pins share a
  # narrow gap between two macros that 224 buffers at the pins overflowed.
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$buffered]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set outer [odb::dbNet_create $block port_buffer_net_$buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    # Loads move to the buffer's output, and the port keeps its net name.
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $outer
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
    $bterm connect $outer
  }
  incr buffered
}
puts "port buffers: $buffered"
connect_supplies
detailed_placement

# TIMING REPAIR
# New nets have no parasitics until they are routed, which the margins cover.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
connect_supplies
detailed_placement
check_placement -verbose

# REROUTE
# Nets of every new, resized or moved cell lose their wires and are routed
# again, the rest keep theirs.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets rerouted"
global_route -end_incremental -congestion_report_file $out/7_eco_congestion.rpt
detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $out/7_eco_antennas.rpt]} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  check_placement -verbose
  connect_supplies
  detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $out/7_eco_antennas.rpt
}
if {![design_is_routed]} {
  puts "eco: nets left unrouted"
  save_stage 7_eco_failed
  exit 1
}

# REPORTS
# Rerouted nets keep the parasitics of their first route or none, so this is
# an estimate. Sign-off extracts the finished layout afresh.
corner_summary $out/7_eco_timing.txt
save_stage 7_eco
