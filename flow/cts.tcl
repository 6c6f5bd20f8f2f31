source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/stage_reports.tcl
source flow/clock_procs.tcl

read_db $out/4_place.odb
read_timing {slow fast}
read_constraints func
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal Metal2-$max_layer -clock $clock_min_layer-$max_layer

# TIE CELLS
# Synthesis leaves one tie cell for hundreds of reset pins, while the kit
# allows a fanout of 8.
repair_tie_fanout -separation 5 -max_fanout 8 */sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 -max_fanout 8 */sg13g2_tielo/L_LO

# CLOCK LINES
# At the top the registers of each functional clock lie in the column and in
# the strip above each partition, over 9 mm, and each partition has a tree of
# its own below its pins. Each region gets a tap buffer at the centre of its
# sinks and a tree below it. The taps, the partitions' clock pins and the
# scan inputs of the root muxes are then reached from the clock pins by
# clock lines of one length and stage count, so that every path has the
# same buffers and about the same wire per stage. Delay buffers take up only
# what the trees below differ by. Trims fitted at one corner on paths of
# different length missed at the other by up to 2.7 ns (runs 016 to 021).
set region_pins {}
set tree_nets {}
if {[llength $blocks]} {
  set block [ord::get_db_block]
  set parts [lsort -command compare_names [macro_instances [lindex $blocks 0]]]
  set bounds [list [lindex [macro_box [lindex $parts 0]] 0]]
  foreach part $parts {
    lappend bounds [lindex [macro_box $part] 2]
  }
  set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
  set line_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
  # Lines are built of inverters, which take about 0.09 ns a stage at the
  # slow corner where a buf_16 takes 0.17 ns. Every path then passes an even
  # number of them, so each line has an odd count of stages.
  set stage_master [[ord::get_db] findMaster $clock_line_cell]
  set core_top [[$block getCoreArea] yMax]
  set row [dbu $row_height]
  # Each entry: clock, root net, load pin, load place.
  set lines {}

  proc centre {iterms} {
    set xs 0
    set ys 0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      incr xs [$box xMin]
      incr ys [$box yMin]
    }
    return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
  }

  # Region taps behind each functional root mux. Region 0 is the column and
  # region k the strip above partition k - 1.
  # The mux is weak for five lines, so a root buffer like the port buffer
  # that feeds the partitions' lines stands behind it.
  foreach {clock mux_name} {clk_smp u_smp_mux clk_rpt u_rpt_mux} {
    set mux [$block findInst $mux_name/u_mux]
    set mux_net [[$mux findITerm X] getNet]
    set loads [detach_loads $mux_net]
    set root [odb::dbInst_create $block $line_master clock_root_$clock]
    $root setLocation {*}[$mux getLocation]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $mux_net
    set trunk [odb::dbNet_create $block clock_root_net_$clock]
    $trunk setSigType CLOCK
    [$root findITerm X] connect $trunk
    set members {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set region 0
      while {$region < [llength $bounds] && $x >= [lindex $bounds $region]} {
        incr region
      }
      dict lappend members $region $iterm
    }
    dict for {region iterms} $members {
      set tap [odb::dbInst_create $block $tap_master clock_tap_${clock}_$region]
      $tap setLocation {*}[centre $iterms]
      $tap setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_tap_net_${clock}_$region]
      $net setSigType CLOCK
      [$tap findITerm X] connect $net
      set names {}
      foreach iterm $iterms {
        $iterm connect $net
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      dict set region_pins $clock $region $names
      lappend tree_nets [$net getName]
      lappend lines [list $clock $trunk [$tap findITerm A] {*}[centre $iterms] tap_${region}]
      puts "clock region $clock $region: [llength $iterms] sinks"
    }
  }

  # The partitions' clock pins hang on the net behind each clock port's
  # buffer, beside the root mux. The last stage of a line stands 10 um above
  # the pin.
  foreach clock {clk_smp clk_rpt} {
    set net [[$block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
      if {[string match port_buffer_* [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm X] getNet]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
        set box [$iterm getBBox]
        lappend lines [list $clock $net $iterm [$box xMin] [expr {[$box yMax] + [dbu 10.0]}] \
          [[$iterm getInst] getName]]
      }
    }
  }

  # scan_clk enters at the west pin and runs along the strip to the root
  # muxes under the functional pins, where it takes the same lines to the
  # partitions' scan_clk pins. The pclk and clk_ncr muxes in the column take
  # it through lines of the same length, like the column's tap.
  set scan_net [[$block findBTerm scan_clk] getNet]
  foreach iterm [$scan_net getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} {
      set scan_net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set smp_mux [$block findInst u_smp_mux/u_mux]
  lassign [$smp_mux getLocation] root_x root_y
  set scan_root [odb::dbInst_create $block $line_master scan_root]
  $scan_root setLocation $root_x [expr {$core_top - 4 * $row}]
  $scan_root setPlacementStatus PLACED
  set scan_root_net [odb::dbNet_create $block scan_root_net]
  $scan_root_net setSigType CLOCK
  [$scan_root findITerm X] connect $scan_root_net
  foreach iterm [detach_loads $scan_net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$name in {u_smp_mux/u_mux u_rpt_mux/u_mux}} {
      $iterm connect $scan_root_net
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend lines [list scan_clk $scan_root_net $iterm [$box xMin] [expr {[$box yMax] + [dbu 10.0]}] $name]
    } elseif {$name in {u_apb_mux/u_mux u_ncr_mux/u_mux}} {
      lappend lines [list scan_clk $scan_root_net $iterm {*}[$inst getLocation] [lindex [split $name /] 0]]
    } else {
      error "scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [[[$block findBTerm scan_clk] getBBox] xMin] scan_x
  set west_length [expr {abs($root_x - $scan_x)}]
  set west_stages [expr {int(ceil(double($west_length) / [dbu $clock_line_spacing])) | 1}]
  clock_line $scan_net $scan_x [$scan_root findITerm A] $root_x [expr {$core_top - 4 * $row}] $west_length \
    $west_stages [list [expr {$core_top - 4 * $row}] [expr {$core_top - 4 * $row}]] $stage_master line_scan_clk_west

  # One length and stage count for every line, from the farthest load. Each
  # clock's lines run out on a row of their own and back on another.
  set rows {clk_smp {2 6} clk_rpt {3 7} scan_clk {4 8}}
  proc driver_x {net} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        return [lindex [[$driver getInst] getLocation] 0]
      }
    }
    error "clock line: [$net getName] has no driver"
  }
  set length 0
  foreach line $lines {
    lassign $line clock net iterm x y name
    set line_y [expr {$core_top - [lindex [dict get $rows $clock] 0] * $row}]
    set reach [expr {abs($x - [driver_x $net]) + abs($line_y - $y)}]
    if {$reach > $length} {
      set length $reach
      set farthest "$clock $name"
    }
  }
  set stages [expr {int(ceil(double($length) / [dbu $clock_line_spacing])) | 1}]
  puts [format "clock lines: %d lines of %.0f um in %d stages, set by %s" [llength $lines] [um $length] $stages $farthest]
  foreach line $lines {
    lassign $line clock net iterm x y name
    set driver_x [driver_x $net]
    lassign [dict get $rows $clock] line_row return_row
    clock_line $net $driver_x $iterm $x $y $length $stages \
      [list [expr {$core_top - $line_row * $row}] [expr {$core_top - $return_row * $row}]] $stage_master line_${clock}_$name
  }
  # The west line's last stage stands at the root and drives the root's
  # eight loads itself (the two root muxes and six line stages, the kit's
  # fanout limit), so the root buffer, which every scan_clk path passed,
  # comes out again: scan_clk was 0.23 ns over its insertion target (run 030).
  set west_net [[$scan_root findITerm A] getNet]
  set loads {}
  foreach iterm [$scan_root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 8} {
    error "scan_clk root: [llength $loads] loads, over the fanout limit"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $west_net
  }
  odb::dbInst_destroy $scan_root
  odb::dbNet_destroy $scan_root_net
  puts "scan_clk root: the west line drives [llength $loads] loads"
  connect_supplies
  detailed_placement
  foreach name {u_apb_mux u_ncr_mux} {
    lappend tree_nets [[[[$block findInst $name/u_mux] findITerm X] getNet] getName]
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. In a partition trunk buffers stand 200 um apart, because at
# 100 um each upper level of the H-tree took two buffers. The root nets get
# no non-default rule, since later repair can stop on one (ODB-0445).
repair_clock_inverters
set tree_options {}
if {[llength $tree_nets]} {
  puts "clock tree nets: $tree_nets"
  set tree_options [list -clk_nets $tree_nets]
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load {*}$tree_options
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

# REGION BALANCE
# Each region's tree is as deep as its register count asks, so the taps of
# the shallower regions get delay buffers up to the latest region's mean of
# the same clock.
proc region_mean {clock region} {
  set total 0.0
  set count 0
  foreach name [dict get $::region_pins $clock $region] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

proc region_target {clock} {
  set latest 0.0
  foreach region [dict keys [dict get $::region_pins $clock]] {
    set latest [expr {max($latest, [region_mean $clock $region])}]
  }
  return $latest
}

# The target is fixed for each round, so that no region chases another.
foreach clock [dict keys $region_pins] {
  set items {}
  foreach region [dict keys [dict get $region_pins $clock]] {
    set box [[[ord::get_db_block] findInst clock_tap_${clock}_$region] getBBox]
    lappend items [list pin clock_tap_${clock}_$region/A [list [um [$box xMin]] [um [$box yMin]]] \
      "expr {\$::region_latest - \[region_mean $clock $region\]}"]
  }
  if {[llength $items] > 1} {
    set region_latest [region_target $clock]
    balance $items
    set region_latest [region_target $clock]
    balance $items
  }
}

# CLOCK GROUP
# clk_rpt has few sinks, so its tree comes out shorter than that of clk_smp.
# Buffers after the clk_rpt root mux bring its registers to the mean arrival
# of the clk_smp registers at the slow corner (in a partition, the history
# macro's clock pin; see below). They sit behind the mux so
# that shift mode, where scan_clk passes both muxes, keeps the same balance.
# At the top, the partitions' registers lie later than their clock pins by
# the latency of their own trees, which their timing views give as clock
# tree paths. The top's registers are first delayed behind the clk_smp mux
# until no partition's registers are later than theirs, and then each
# partition pin gets delay buffers up to the top registers' mean arrival
# less its tree latency.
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
  # One buffer at a time, since those in a chain add more than the first
  # one before the root buffer: balanced in two steps, six buffers came out
  # 0.15 ns over, and every partition pin then took one more.
  lassign [mux_output u_smp_mux] smp_net smp_location
  set short [eval $script]
  set step 0.0
  set count 0
  while {$short > max(0.03, $step / 2) && $count < 24} {
    insert_buffer -net [get_nets $smp_net] -buffer_cell sg13g2_buf_4 -buffer_name clk_smp_delay_$count \
      -net_name clk_smp_delay_net_$count -location $smp_location
    estimate_parasitics -placement
    set next [eval $script]
    set step [expr {$short - $next}]
    set short $next
    incr count
  }
  puts [format "clock group: %d delay buffers behind the clk_smp mux, partitions %.3f ns later than the top" $count $short]
}

# In a partition the clk_rpt registers aim at the history macro's clock pin
# instead of the clk_smp registers' mean, since the offset target counts
# from the macro: at the registers' mean, run 030's routed partition had its
# clk_rpt registers 0.20 to 0.27 ns after the macro at the slow corner, with
# the pins aligned, and the top can only delay a pin.
proc rpt_reference {} {
  global blocks history_macro
  if {[llength $blocks] || ![info exists history_macro]} {
    return [mean_arrival clk_smp]
  }
  set macro [macro_instances $history_macro]
  if {[llength $macro] != 1} {
    error "clock group: [llength $macro] history macros"
  }
  set arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock group: no clock arrival at [$macro getName]/A_CLK"
  }
  return $arrival
}

lassign [mux_output u_rpt_mux] rpt_net rpt_location
set offset [expr {[rpt_reference] - [mean_arrival clk_rpt]}]
puts [format "clock group: clk_rpt %.3f ns ahead of its reference" $offset]
set step 0.0
set count 0
while {$offset > $step / 2 && $count < 24} {
  insert_buffer -net [get_nets $rpt_net] -buffer_cell sg13g2_buf_4 -buffer_name clk_rpt_delay_$count \
    -net_name clk_rpt_delay_net_$count -location $rpt_location
  estimate_parasitics -placement
  set next [expr {[rpt_reference] - [mean_arrival clk_rpt]}]
  set step [expr {$offset - $next}]
  set offset $next
  incr count
}
puts [format "clock group: %d delay buffers, clk_rpt %.3f ns ahead of its reference" $count $offset]

# The pclk and clk_ncr trees are short. Both clocks are asynchronous to
# clk_smp in func mode, where their budgets count from their own mean
# arrival, so they are not delayed here. In shift mode, where every tree
# carries scan_clk, the shift session delays scan_clk ahead of their muxes.

# Each partition's clk_rpt pin then follows its own clk_smp pin, so that its
# clk_rpt registers' mean meets the history macro's clock, where the offset
# target counts from, and the offset does not add the rounding of two trims
# against two means. Each scan_clk
# pin takes the same trim as the clk_smp pin beside it: the two lines are
# alike, so shift mode keeps the balance at every corner.
foreach wanted {clk_smp clk_rpt} {
  set items {}
  foreach item $partition_pins {
    lassign $item pin clock latency box
    if {$clock ne $wanted} {
      continue
    }
    set location [list [um [$box xMin]] [expr {[um [$box yMax]] + 10.0}]]
    if {$clock eq "clk_smp"} {
      set script "expr {\[mean_arrival clk_smp\] - $latency - \[get_property \[get_pins $pin\] arrival_max_rise\]}"
    } else {
      set part [lindex [split $pin /] 0]
      set macro_latency [view_macro [[[[ord::get_db_block] findInst $part] getMaster] getName]]
      set script "expr {\[get_property \[get_pins $part/clk_smp\] arrival_max_rise\] + $macro_latency - $latency\
        - \[get_property \[get_pins $pin\] arrival_max_rise\]}"
    }
    lappend items [list pin $pin $location $script]
  }
  # A second round takes up what the first step's estimate missed.
  if {[llength $items]} {
    set first [balance $items]
    set second [balance $items]
    if {$wanted eq "clk_smp"} {
      foreach item $items count_first $first count_second $second {
        lassign $item kind pin location
        set scan_pin [lindex [split $pin /] 0]/scan_clk
        add_delay pin $scan_pin [expr {$count_first + $count_second}] $location
        puts "clock balance: $scan_pin, [expr {$count_first + $count_second}] delay buffers as $pin"
      }
    }
  }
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
# the centre of the cells that the port net reaches. A partition counts by
# its pin, not its middle, so that a readout port's chain stands in the rows
# under the partition.
proc padding_location {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] in $::blocks} {
      set box [$iterm getBBox]
    } else {
      set box [[$iterm getInst] getBBox]
    }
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
  # A port buffer stays at the port, and the chain goes on its far side.
  set endpoint $bterm
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match port_buffer_* [$inst getName]]} {
      if {$direction eq "input"} {
        set net [[$inst findITerm X] getNet]
      } else {
        set endpoint [$inst findITerm A]
      }
    }
  }
  set loads {}
  if {$direction eq "input"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  } else {
    set net [$endpoint getNet]
    $endpoint disconnect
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
    $endpoint connect $net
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
