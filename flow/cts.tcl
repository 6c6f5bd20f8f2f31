source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/stage_reports.tcl

read_db $out/4_place.odb
read_timing {slow fast}
read_constraints func
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal Metal2-$max_layer -clock Metal2-$max_layer

# TIE CELLS
# Synthesis leaves one tie cell for hundreds of reset pins, while the kit
# allows a fanout of 8.
repair_tie_fanout -separation 5 -max_fanout 8 */sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 -max_fanout 8 */sg13g2_tielo/L_LO

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. Trunk buffers stand 200 um apart, because at 100 um each
# upper level of the H-tree took two buffers on the partition. The root nets
# get no non-default rule, since later repair can stop on one (ODB-0445).
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FANOUT
# The tree builder can give a trunk buffer more children than the kit's
# fanout limit of 8 (16 at the clk_rpt root). Every load of such a net gets
# one more buffer, in groups of at most 8 by location, so the branches stay
# level with each other.
set split 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [$box xMin] [$box yMin] [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set loads [lsort -integer -index 0 $loads]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set x 0
    set y 0
    foreach member $members {
      lassign $member load_x load_y load_inst load_pin
      lappend pins [get_pins [$load_inst getName]/$load_pin]
      incr x $load_x
      incr y $load_y
    }
    set location [list [um [expr {$x / [llength $members]}]] [um [expr {$y / [llength $members]}]]]
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name clock_split_$split \
      -net_name clock_split_net_$split -location $location
    incr split
  }
}
puts "clock fanout: $split buffers added"
estimate_parasitics -placement

# CLOCK GROUP
# clk_rpt has few sinks, so its tree comes out shorter than that of clk_smp.
# Buffers after the clk_rpt root mux bring its registers to the mean arrival
# of the clk_smp registers at the slow corner. They sit behind the mux so
# that shift mode, where scan_clk passes both muxes, keeps the same balance.
# At the top, the partitions' registers lie later than their clock pins by
# the latency of their own trees, which their timing views give as clock
# tree paths. The top's registers are first delayed behind the clk_smp mux
# until no partition's registers are later than theirs, and then each
# partition pin gets delay buffers up to the top registers' mean arrival
# less its tree latency.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc view_latency {block clock} {
  set handle [open $::env(BUILD_DIR)/$block/views/${block}_slow.lib]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$clock\")" $text]
  set body [string range $text $start [expr {[string first "pin(" $text [expr {$start + 4}]] - 1}]]
  set values [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $body]
  return [expr {([lindex $values 1] + [lindex $values 3]) / 2}]
}

# Buffers go in one at a time on a net (ahead of all its loads) or ahead of
# one pin, each new one nearest to the loads.
set delay_index 0
proc add_delay {kind target count location} {
  global delay_index
  for {set index 0} {$index < $count} {incr index} {
    if {$kind eq "net"} {
      insert_buffer -net [get_nets $target] -buffer_cell sg13g2_buf_4 -buffer_name clock_delay_$delay_index \
        -net_name clock_delay_net_$delay_index -location $location
    } else {
      insert_buffer -load_pins [get_pins $target] -buffer_cell sg13g2_buf_4 -buffer_name clock_delay_$delay_index \
        -net_name clock_delay_net_$delay_index -location $location
    }
    incr delay_index
  }
}

proc mux_output {name} {
  set mux [lindex [get_cells $name/*] 0]
  set location [[[ord::get_db_block] findInst [get_full_name $mux]] getLocation]
  return [list [get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]] \
    [list [um [lindex $location 0]] [um [lindex $location 1]]]]
}

# Each item is {kind target location shortfall}, the shortfall a script in
# ns. One buffer goes in at each target and is timed, and the rest that its
# step calls for follow.
proc balance {items} {
  set counts {}
  set before {}
  foreach item $items {
    lassign $item kind target location script
    set short [eval $script]
    lappend before $short
    if {$short > 0.03} {
      add_delay $kind $target 1 $location
    }
  }
  estimate_parasitics -placement
  set index 0
  foreach item $items {
    lassign $item kind target location script
    set short [eval $script]
    set first [lindex $before $index]
    set count 0
    if {$first > 0.03} {
      set step [expr {max(0.02, $first - $short)}]
      set count [expr {max(0, int(round($short / $step)))}]
      add_delay $kind $target $count $location
      incr count
    }
    lappend counts $count
    incr index
  }
  estimate_parasitics -placement
  set index 0
  foreach item $items {
    lassign $item kind target location script
    puts [format "clock balance: %s, %d delay buffers, %.3f ns short before, %.3f ns after" $target \
      [lindex $counts $index] [lindex $before $index] [eval $script]]
    incr index
  }
}

set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $blocks} {
    foreach clock {clk_smp clk_rpt} {
      lappend partition_pins [list [$inst getName]/$clock $clock [view_latency $master $clock] [[$inst findITerm $clock] getBBox]]
    }
  }
}

if {[llength $partition_pins]} {
  set script {
    set latest 0.0
    foreach entry $::partition_pins {
      lassign $entry pin clock latency
      if {$clock eq "clk_smp"} {
        set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise] + $latency)}]
      }
    }
    expr {$latest - [mean_arrival clk_smp]}
  }
  lassign [mux_output u_smp_mux] net location
  balance [list [list net $net $location $script]]
}

lassign [mux_output u_rpt_mux] rpt_net rpt_location
set offset [expr {[mean_arrival clk_smp] - [mean_arrival clk_rpt]}]
puts [format "clock group: clk_rpt %.3f ns ahead of clk_smp" $offset]
set step 0.0
set count 0
while {$offset > $step / 2 && $count < 24} {
  insert_buffer -net [get_nets $rpt_net] -buffer_cell sg13g2_buf_4 -buffer_name clk_rpt_delay_$count \
    -net_name clk_rpt_delay_net_$count -location $rpt_location
  estimate_parasitics -placement
  set next [expr {[mean_arrival clk_smp] - [mean_arrival clk_rpt]}]
  set step [expr {$offset - $next}]
  set offset $next
  incr count
}
puts [format "clock group: %d delay buffers, clk_rpt %.3f ns ahead of clk_smp" $count $offset]

set items {}
foreach item $partition_pins {
  lassign $item pin clock latency box
  set location [list [um [$box xMin]] [expr {[um [$box yMax]] + 10.0}]]
  lappend items [list pin $pin $location \
    "expr {\[mean_arrival $clock\] - $latency - \[get_property \[get_pins $pin\] arrival_max_rise\]}"]
}
# A second round takes up what the first step's estimate missed.
if {[llength $items]} {
  balance $items
  balance $items
}
detailed_placement

# CONSTRAINTS
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_summary $out/5_cts_clocks.rpt
corner_summary $out/5_cts_timing_before.txt

# PORT HOLD PADDING
# Ports whose minimum budget asks for padding at the fast corner (now the
# readout ports and the scan chain heads; the north ports' padding lies in the
# top's strip) get a chain of delay cells on the port net first, as long as
# its setup slack allows. Hold repair alone put such padding deep in the
# cones behind the port, where it broke setup.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
set pad_delay 0.25e-9                 ;# sg13g2_dlygate4sd3_1 at the fast corner
set pad_slow_delay 0.85e-9            ;# and at the slow corner
set pad_setup_margin 0.5e-9
set pad_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The north pins share a gap of about 110 um between two macros, and chains
# of delay cells there overflowed global routing. A chain stands instead at
# the centre of the cells that the port net reaches.
proc padding_location {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set padded 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $port -path_delay min -scenes fast -group_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set count [expr {min(8, int(floor(-[[lindex $paths 0] slack] / $pad_delay)))}]
  set paths [find_timing_paths $option $port -path_delay max -scenes slow -group_path_count 1]
  if {[llength $paths]} {
    set count [expr {min($count, int(floor(([[lindex $paths 0] slack] - $pad_setup_margin) / $pad_slow_delay)))}]
  }
  if {$count <= 0} {
    continue
  }
  set bterm [[ord::get_db_block] findBTerm [get_name $port]]
  set net [$bterm getNet]
  set loads [expr {$direction eq "input" ? [$net getITerms] : {}}]
  if {$direction ne "input"} {
    $bterm disconnect
  }
  set location [padding_location $net]
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create [ord::get_db_block] $pad_master port_hold_$padded]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    # Nets are named apart from the cells, since Verilog allows no net named as an instance.
    set net [odb::dbNet_create [ord::get_db_block] port_hold_net_$padded]
    [$cell findITerm X] connect $net
    incr padded
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$direction ne "input"} {
    $bterm connect $net
  }
}
connect_supplies
detailed_placement
puts "port hold padding: $padded delay cells"
estimate_parasitics -placement

# TIMING REPAIR
set setup_margin 0.1
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement

# Legalizing the delay cells crowds the north pin gap and stretches nets
# there. Setup is repaired once more by sizing alone, which keeps every hold
# cell, and the hold misses that the larger cells make are repaired again.
estimate_parasitics -placement
repair_timing -setup -sequence sizeup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set hold_cells [$inst getName] 1
  }
}
connect_supplies
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
corner_summary $out/5_cts_timing.txt

# Arrivals at the registers of each clock and at every macro clock pin, late
# at the slow corner and early at the fast one.
set handle [open $out/5_cts_arrivals.txt w]
puts $handle [format "%-44s %6s %8s %8s %8s %8s" sinks count slow_min slow_max slow_mean fast_mean]
# Pins that the clock does not reach are counted apart.
proc arrival_line {handle name pins} {
  set late {}
  set early {}
  set missing 0
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      incr missing
      continue
    }
    lappend late $max
    lappend early $min
  }
  if {![llength $late]} {
    puts $handle [format "%-44s %6d no arrival" $name [llength $pins]]
    return
  }
  puts $handle [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f%s" $name [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {$missing ? "  ($missing without arrival)" : ""}]]
}
foreach clock {clk_smp clk_rpt} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      arrival_line $handle [get_full_name $pin] [list $pin]
    } else {
      lappend registers $pin
    }
  }
  arrival_line $handle "$clock registers" $registers
}
close $handle
puts [exec cat $out/5_cts_arrivals.txt]

set total_area [cell_area]
set hold_area [cell_area $hold_cells]
set handle [open $out/5_cts_hold.txt w]
puts $handle [format "hold cells %d, %.0f um2 of %.0f um2 standard-cell area (%.2f%%)" \
  [dict size $hold_cells] $hold_area $total_area [expr {100.0 * $hold_area / $total_area}]]
close $handle
puts [exec cat $out/5_cts_hold.txt]
report_cts -out_file $out/5_cts_tree.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $out/5_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_cts_drv.rpt

save_stage 5_cts_func
