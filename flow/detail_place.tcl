source flow/common.tcl

read_db $out/4_gplace.odb
read_timing slow
read_constraints func
# scan_en is held at 0 for timing, which would leave its net of several
# thousand scan enables unbuffered. It is freed here so that repair buffers it.
# At the top scan_mode is freed too: it selects the four root muxes and the
# partitions' own, across the whole block, and unbuffered it had a slew of
# 29 ns.
foreach port $place_free_ports {
  unset_case_analysis [get_ports $port]
}
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal Metal2-$max_layer -clock $clock_min_layer-$max_layer

# PORT BUFFERS
# Each port that switches meets a buffer first. A port whose net reaches any
# cell other than a buffer, a delay cell or a diode gets one, after scan
# stitching has made the chain ports. At the top a partition's pin counts as
# such a cell, since sign-off looks for a buffer at the top's own port. The
# buffer stands at the centre of the cells that the net joins, not at the
# port: 228 buffers at the partition's ports crowded the 110 um gap between
# its north macros and overflowed Metal4 there, where single port wires had
# routed clean. A net that reaches only partition pins takes the middle
# between the port and those pins, in the rows under the partitions. The
# ports in place_clock_ports get a strong buffer right at the pin.
set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set unbuffered 0
  set xs 0
  set ys 0
  set members 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $blocks} {
      set unbuffered 1
      set box [$iterm getBBox]
    } elseif {![$master isBlock] && ![regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} {
      set unbuffered 1
      set box [[$iterm getInst] getBBox]
    } else {
      set box [[$iterm getInst] getBBox]
    }
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    incr members
  }
  if {!$unbuffered} {
    continue
  }
  set master $port_master
  set pin [$bterm getBBox]
  if {[$bterm getName] in $place_clock_ports} {
    set master [[ord::get_db] findMaster $place_clock_port_master]
    set xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set members 1
  } elseif {[llength $blocks] && [llength [$net getITerms]] == 1
            && [[[[lindex [$net getITerms] 0] getInst] getMaster] getName] in $blocks} {
    incr xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr members
  }
  set buffer [odb::dbInst_create [ord::get_db_block] $master port_buffer_$port_buffers]
  $buffer setLocation [expr {$xs / $members}] [expr {$ys / $members}]
  $buffer setPlacementStatus PLACED
  # Nets are named apart from the cells, since Verilog allows no net named as an instance.
  set inner [odb::dbNet_create [ord::get_db_block] port_buffer_net_$port_buffers]
  $inner setSigType [$net getSigType]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr port_buffers
}
puts "port buffers: $port_buffers"
connect_supplies

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$place_wire_option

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
