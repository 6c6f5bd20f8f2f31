source flow/common.tcl
source flow/eco_procs.tcl
source flow/strict_antenna.tcl

read_db $out/7_eco_shift.odb

# SRAM PIN APPROACH
# The stricter deck on the incoming layout; each flagged SRAM input gets a
# Metal2 obstruction below it (block_metal2_approach), and the next detailed
# route takes its net in over a higher metal. On run 040's partition this
# cleared the window SRAM's A_BIST_ADDR[5] (237.9), which two rounds of
# diodes had left, with a Metal2 stub of 0.55 um at the pin (run 042).
set handle [open $out/8_final_strict_antenna.txt w]
write_def $out/8_antenna.def
if {[lindex [stream_layout $out/8_antenna.def $out/8_antenna.gds] 0]} {
  puts "finish: GDS for the stricter antenna deck not written"
  exit 1
}
set gates [strict_antenna_gates $out/8_antenna.gds $out/8_antenna_routed.lyrdb]
puts $handle "routed: [llength $gates] gates"
set sram_targets {}
foreach target [antenna_targets $gates] {
  lassign $target inst_name pin net
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  if {[$master isBlock] && [$master getName] ni $blocks} {
    lappend sram_targets $target
    puts $handle "  Metal2 obstructed below $inst_name/$pin ([$net getName])"
  }
}
set approach_pending [expr {[llength $sram_targets] ? [block_metal2_approach $sram_targets] : 0}]
flush $handle

# ECO
# Swaps listed for the level, each in place and no wider than the cell it
# replaces, and a detailed route that mends the nets on the swapped pins.
source flow/eco/$level.tcl
set_routing_layers -signal Metal2-$max_layer -clock $clock_min_layer-$max_layer
foreach {name master_name} $eco_swaps {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || [$master getWidth] > [[$inst getMaster] getWidth]} {
    puts "ECO: cannot swap $name to $master_name"
    exit 1
  }
  puts "ECO: $name [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
}
if {[llength $eco_swaps] || ($approach_pending && $finish_eco_hold_margin eq {})} {
  check_placement -verbose
  detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# TIMING ECO
# At the top the clock trunks' wire delays on global-route parasitics were
# twice those extracted from the routed layout, so sign-off found hold
# misses of up to 0.09 ns where the global route's repair saw 0.16 ns to
# spare (run 016), and a few nets that global routing took round the strip's
# crowded entrance after repair came out with edges of 4 ns (run 020).
# Capacitance, setup and hold are repaired once more on the routed layout's
# own extraction at both corners (7_route_slow.spef and 7_route_fast.spef,
# scaled as sign-off scales them). Setup is mended by sizing only, since a
# buffer that repair_design added for fanout came out 0.6 ns slower than it
# had estimated (run 021). Placed cells stay where they are, new and resized
# ones are legalized, and the nets they touch are routed again.
# Where finish_eco_setup_routed is set, the sizing reads no placement
# estimate: a resized cell keeps its pins, so its nets keep their extracted
# wire. With the estimate, each resized net lost its routed wire to a
# placement estimate, and the top's sizing read +0.338 ns where the routed
# result gave -0.934 (run 040: the matcher's fanout buffers from
# g_lane[0].h1_carrier[2] drive 0.11 to 0.16 pF of routed wire each, and
# the repair left two of them at sg13g2_buf_2). The estimate comes back
# after the sizing, for the hold cells' new nets.
if {![info exists finish_eco_setup_margin]} {
  set finish_eco_setup_margin 0.05
}
if {![info exists finish_eco_setup_routed]} {
  set finish_eco_setup_routed 0
}
if {$finish_eco_hold_margin ne {}} {
  eco_timing func [expr {!$finish_eco_setup_routed}]
  report_check_types -max_slew -max_capacitance -violators
  set snapshot [eco_snapshot]
  eco_route_start
  repair_timing -setup -setup_margin $finish_eco_setup_margin -sequence sizeup -skip_pin_swap
  if {$finish_eco_setup_routed} {
    puts "timing ECO: setup after sizing on the routed wire"
    report_worst_slack -max -digits 3
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $out/7_route_$corner.spef
    }
  }
  repair_timing -hold -hold_margin $finish_eco_hold_margin -skip_pin_swap
  eco_repair_electrical
  lassign [eco_release $snapshot] cells nets
  global_route -end_incremental
  puts "timing ECO: $cells cells added or resized, $nets nets routed again"
  check_placement -verbose
  detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# ANTENNAS
# The detailed route's own round of diodes can leave nets that its reroute
# breaks again (two SRAM input nets of the partition, run 017). Up to three
# more rounds of diodes, with a wider margin, and rerouting, until none is
# left; the checks below still fail on any that remain.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  check_placement -verbose
  connect_supplies
  detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# STRICTER ANTENNA DECK
# Up to two rounds of diodes where the stricter deck flags gates on the
# routed layout, each followed by the deck. Gates that remain are left to
# the project's antenna check (release 1.2: eight gates at the top).
set diode_pins {}
for {set round 0} {$round < 3} {incr round} {
  write_def $out/8_antenna.def
  if {[lindex [stream_layout $out/8_antenna.def $out/8_antenna.gds] 0]} {
    puts "finish: GDS for the stricter antenna deck not written"
    exit 1
  }
  set gates [strict_antenna_gates $out/8_antenna.gds $out/8_antenna_$round.lyrdb]
  puts $handle "round $round: [llength $gates] gates"
  foreach gate $gates {
    puts $handle "  gate [join $gate { }]"
  }
  flush $handle
  if {![llength $gates] || $round == 2} {
    break
  }
  # A pin that already has a diode of this stage gets no second one. An
  # SRAM input whose own Metal2 nearly fills the ratio stays flagged with its
  # diode, which the router joins on Metal3 (run 038).
  set targets {}
  foreach target [antenna_targets $gates] {
    lassign $target inst_name pin net
    if {[dict exists $diode_pins $inst_name/$pin]} {
      puts $handle "  $inst_name/$pin ([$net getName]) has a diode already"
      continue
    }
    dict set diode_pins $inst_name/$pin 1
    lappend targets $target
    puts $handle "  diode at $inst_name/$pin ([$net getName])"
  }
  if {![llength $targets]} {
    break
  }
  add_strict_diodes $targets $round
}
close $handle

# FILL
# Plain filler only, since the kit's decap cells can break M1.b.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
connect_supplies
check_placement -verbose

# CHECKS
set failures {}
set handle [open $out/7_route_drc.rpt]
set markers [regexp -all -line {violation type} [read $handle]]
close $handle
if {$markers} {
  lappend failures "$markers routing markers in 7_route_drc.rpt"
}
set antennas [check_antennas -report_file $out/8_final_antennas.rpt]
if {$antennas} {
  lappend failures "$antennas antenna violations"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins unconnected"
}

# PORT NET NAMES
# A buffer put at an output port leaves the driver's net with the port's name
# and gives the port a new net. Verilog takes a net named as a port for the
# port itself, so the netlist then drove each such port twice (run 014).
# Each port's net takes the port's name, and a net that held it is renamed.
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set holder [[ord::get_db_block] findNet $name]
  if {$holder ne "NULL"} {
    $holder rename port_driver_net_$renamed
  }
  $net rename $name
  incr renamed
}
puts "port net names: $renamed nets renamed"

# OUTPUTS
save_stage 8_final
write_def $out/8_final.def
write_verilog -remove_cells $fillers $out/8_final.v

# Parasitics with the kit flow's extraction rules for the views, nominal and
# scaled as sign-off scales them at the slow and fast corners (see
# extract.tcl).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/8_final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/8_final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/8_final_fast.spef

# GDS
lassign [stream_layout $out/8_final.def $out/8_final.gds] status lefs
if {$status} {
  lappend failures "GDS not written"
}

# PICTURES
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
foreach {name width} {8_final.png 800 8_final_large.png 3000} {
  catch {exec $klayout -zz -r flow/picture.py -rd design=$out/8_final.def -rd lefs=$lefs \
    -rd png=$out/$name -rd width=$width 2>@1}
}

report_design_area
if {[llength $failures]} {
  puts "finish: [join $failures {, }]"
  exit 1
}
puts "finish: routed clean, fill placed, GDS written"
