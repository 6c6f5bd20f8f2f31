source flow/common.tcl
source flow/floorplan_procs.tcl

read_db $out/4_gplace.odb

set block [ord::get_db_block]
set db [ord::get_db]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# SCAN FLOPS
# Synchronizer flops go on the chains in pairs, first stage then second, so
# that a first stage never ends a chain or a clock group.
set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  lappend flops $inst
  if {[regexp {(^|/)u_\w*(sync|reset|alive)/} [$inst getName]]} {
    lappend synchronizers $inst
  }
}

set follower [dict create]
set second_stages {}
foreach inst $synchronizers {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set source [driver $data]
  if {$source ne "NULL" && [$source getInst] in $synchronizers} {
    dict set follower [$source getInst] $inst
    lappend second_stages $inst
  }
}

set units {}
foreach inst $flops {
  if {$inst in $second_stages} {
    continue
  }
  set members [list $inst]
  while {[dict exists $follower [lindex $members end]]} {
    lappend members [dict get $follower [lindex $members end]]
  }
  lassign [center $inst] x y
  lappend units [list $y $x [[clock_net $inst] getName] $members]
}
# Flops of the asynchronous trees come last, so that they all fall in the
# last band. There the trees follow the order that the settings give, and
# the steps between clocks are those that the functional constraints bound.
set ordinary {}
set asynchronous {}
foreach unit [lsort -integer -index 0 $units] {
  if {[lindex $unit 2] in $scan_async_trees} {
    lappend asynchronous $unit
  } else {
    lappend ordinary $unit
  }
}
set units [concat $ordinary $asynchronous]
set total [llength $flops]
puts "scan: $total scan flops, [llength $synchronizers] in synchronizers, [dict size $follower] first stages kept ahead of their second"

# CHAIN ENDS
# The RTL ties the partition's scan outputs low. At the top, each scan output
# is driven by the last partition's, which then starts the top's own chain.
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set source [driver $net]
  $port disconnect
  if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
    if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $net
    }
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set start [center [$block findBTerm "scan_in\[$chain\]"]]
  } else {
    # Synthesis buffers the scan output port, and the buffer stands at the
    # port. It is removed, so that the top's chain starts at the partition's
    # pin and runs from there towards the port.
    while {$source ne "NULL" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      set buffer [$source getInst]
      set input [[$buffer findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input
      set source [driver $net]
    }
    $net rename "scan_head\[$chain\]"
    set head $net
    set start [center $source]
  }
  lappend ends [list [expr {[lindex $start 1] + [lindex [center $port] 1]}] $chain $head $start $port]
}

# BANDS
# Chains take horizontal bands of equal flop count from south to north, in
# the order of their ports' height. A pair that would overrun its band gives
# way to the next single flop.
set band_of {}
set band 0
foreach end [lsort -integer -index 0 $ends] {
  dict set band_of $band [lindex $end 1]
  incr band
}
set band_units [lrepeat $scan_chains {}]
set band_sizes [lrepeat $scan_chains 0]
set band 0
while {[llength $units]} {
  set target [expr {($total + $scan_chains - 1 - $band) / $scan_chains}]
  set index 0
  if {$band < $scan_chains - 1
      && [lindex $band_sizes $band] + [llength [lindex $units 0 3]] > $target} {
    for {set next 0} {$next < [llength $units]} {incr next} {
      if {[llength [lindex $units $next 3]] == 1} {
        set index $next
        break
      }
    }
  }
  set unit [lindex $units $index]
  set units [lreplace $units $index $index]
  lset band_units $band [linsert [lindex $band_units $band] end $unit]
  lset band_sizes $band [expr {[lindex $band_sizes $band] + [llength [lindex $unit 3]]}]
  if {$band < $scan_chains - 1 && [lindex $band_sizes $band] >= $target} {
    incr band
  }
}

# ORDER
# Each clock tree forms one group of the chain, walked as a serpentine in
# columns from the chain's start towards its end. Column width follows from
# the group's area and flop count.
proc serpentine {units direction} {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend ys [lindex $unit 0]
    lappend xs [lindex $unit 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set width [expr {max(1.0, sqrt(2.0 * max(1, $x_max - $x_min) * $y_span / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    set offset [expr {$direction > 0 ? [lindex $unit 1] - $x_min : $x_max - [lindex $unit 1]}]
    set column [expr {int($offset / $width)}]
    set height [expr {$column % 2 ? -[lindex $unit 0] : [lindex $unit 0]}]
    lappend keyed [list $column $height $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# LOCK-UP LATCHES
# A latch on the last flop's clock, transparent while that clock is low,
# hands the bit over at every change of clock tree and at a partition's
# scan output.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set scan_enable [$block findNet scan_en]

proc add_latch {name data clock near} {
  global block latch_master tie_master
  set location [$near getLocation]
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  set reset [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  # The net gets its own name, since Verilog allows no net named as an instance.
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  return [list $latch $output]
}

# STITCHING
set lines {}
set summary {}
for {set band 0} {$band < $scan_chains} {incr band} {
  set chain [dict get $band_of $band]
  lassign [lindex $ends [lsearch -integer -index 1 $ends $chain]] - - head start port
  set direction [expr {[lindex [center $port] 0] >= [lindex $start 0] ? 1 : -1}]

  set groups {}
  foreach unit [lindex $band_units $band] {
    dict lappend groups [lindex $unit 2] $unit
  }
  set order {}
  dict for {tree members} $groups {
    set mean 0.0
    foreach unit $members {
      set mean [expr {$mean + [lindex $unit 1]}]
    }
    set key [expr {$direction * $mean / [llength $members]}]
    if {$tree in $scan_tree_order} {
      set key [expr {1e12 + [lsearch $scan_tree_order $tree]}]
    }
    lappend order [list $key $tree]
  }

  set previous $head
  set flop_count 0
  set latch_count 0
  set length 0
  lassign $start last_x last_y
  lappend lines "$chain port [[$block findBTerm "scan_in\[$chain\]"] getName] -"
  if {[$head getName] ne "scan_in\[$chain\]"} {
    set source [driver $head]
    lappend lines "$chain pin [[$source getInst] getName]/[[$source getMTerm] getName] -"
  }
  set group_index 0
  set group_count [llength $order]
  foreach item [lsort -real -index 0 $order] {
    set tree [lindex $item 1]
    foreach unit [serpentine [dict get $groups $tree] $direction] {
      foreach inst [lindex $unit 3] {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set enable [$inst findITerm SCE]
        if {[$enable getNet] ne $scan_enable} {
          $enable disconnect
          $enable connect $scan_enable
        }
        set previous [output_net $inst Q]
        lassign [center $inst] x y
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        lappend lines "$chain flop [$inst getName] $tree"
        incr flop_count
        set last $inst
      }
    }
    incr group_index
    if {$group_index < $group_count || ![llength $blocks]} {
      set clock [clock_net $last]
      lassign [add_latch scan_lockup_${chain}_$latch_count $previous $clock $last] latch previous
      lappend lines "$chain latch [$latch getName] [$clock getName]"
      incr latch_count
    }
  }

  if {[$block findNet [$port getName]] eq "NULL" && [llength [$previous getITerms]] == 1} {
    $previous rename [$port getName]
  }
  $port connect $previous
  lappend lines "$chain port [$port getName] -"
  set length [expr {$length + abs([lindex [center $port] 0] - $last_x) + abs([lindex [center $port] 1] - $last_y)}]
  dict set summary $chain [list $flop_count $latch_count $group_count [um $length]]
}

# UNLOADED BUFFERS
# Timing-driven placement buffered the scan enable net, and the stitching
# above ties every SCE pin to that net directly, so the buffers that it added
# drive nothing now. They are removed, leaf first, and detailed placement
# buffers the net again.
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || (![llength [$net getBTerms]] && [llength [$net getITerms]] == 1)} {
      lappend unloaded $inst $net
    }
  }
  if {![llength $unloaded]} break
  foreach {inst net} $unloaded {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "unloaded buffers removed: $removed"

# REPORTS
set handle [open $out/scan_chains.txt w]
puts $handle [join $lines \n]
close $handle

set handle [open $out/scan_chains.rpt w]
puts $handle [format "%-6s %6s %8s %7s %12s" chain flops latches trees length_um]
foreach chain [lsort -integer [dict keys $summary]] {
  lassign [dict get $summary $chain] flop_count latch_count group_count length
  puts $handle [format "%-6d %6d %8d %7d %12.0f" $chain $flop_count $latch_count $group_count $length]
}
close $handle
puts [exec cat $out/scan_chains.rpt]

connect_supplies
save_stage 4_gplace
