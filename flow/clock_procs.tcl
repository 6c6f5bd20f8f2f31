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

# Late arrivals at the clock pins of a clock's registers, macros and
# hardened blocks left out.
proc register_arrivals {clock} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend times $arrival
    }
  }
  return $times
}

# Earliest and latest late arrival of a clock's rising and falling edges at
# its registers, counted from each edge: {rise_min rise_max fall_min
# fall_max}. A hardened block's registers count from its clock pin, with the
# block's own figures from its views stage.
proc register_span {clock corner mode} {
  global blocks
  # The clock's own waveform is in seconds, arrivals in ns.
  set edge [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
  set rises {}
  set falls {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend rises [get_property $pin arrival_max_rise]
    lappend falls [expr {[get_property $pin arrival_max_fall] - $edge}]
  }
  foreach block $blocks {
    foreach inst [get_cells -quiet -filter "ref_name == $block" *] {
      set pin [get_pins -quiet [get_full_name $inst]/$clock]
      if {![llength $pin]} {
        continue
      }
      lassign [view_paths $block $clock $corner $mode] rise_low rise_high fall_low fall_high
      set rise [get_property $pin arrival_max_rise]
      set fall [expr {[get_property $pin arrival_max_fall] - $edge}]
      lappend rises [expr {$rise + $rise_low}] [expr {$rise + $rise_high}]
      lappend falls [expr {$fall + $fall_low}] [expr {$fall + $fall_high}]
    }
  }
  foreach time [concat $rises $falls] {
    if {![string is double -strict $time]} {
      error "$clock: a register without a clock arrival"
    }
  }
  if {![llength $rises]} {
    error "$clock: no register"
  }
  return [list [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises] \
    [tcl::mathfunc::min {*}$falls] [tcl::mathfunc::max {*}$falls]]
}

# A partition's clock tree paths of one clock, as its views carry them:
# {rise_min rise_max fall_min fall_max} from its clock pin.
proc view_paths {block clock {corner slow} {mode func}} {
  set name ${block}_$corner[expr {$mode eq "func" ? "" : "_$mode"}]
  set handle [open $::env(BUILD_DIR)/$block/views/$name.clocks]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq "path" && [lindex $line 1] eq $clock} {
      return [lrange $line 2 5]
    }
  }
  error "no $clock clock tree paths in $name.clocks"
}

# The earliest arrival of a clock's rising and falling edge at the first
# cells on its port's net, which finishing names after the port.
proc clock_load_arrival {clock} {
  set edge [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
  set rises {}
  set falls {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $clock]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lappend rises [get_property $pin arrival_max_rise]
    lappend falls [expr {[get_property $pin arrival_max_fall] - $edge}]
  }
  if {![llength $rises]} {
    error "no load on the net of clock port $clock"
  }
  return [list [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::min {*}$falls]]
}

# A partition's register arrivals of one clock at one corner, as its views
# stage measured them from the clock pin: mean, minimum and maximum.
proc view_clock {block clock {corner slow} {mode func}} {
  set name ${block}_$corner[expr {$mode eq "func" ? "" : "_$mode"}]
  set handle [open $::env(BUILD_DIR)/$block/views/$name.clocks]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq "clock" && [lindex $line 1] eq $clock} {
      return [lrange $line 2 4]
    }
  }
  error "no $clock arrivals in $name.clocks"
}

proc view_range {block clock {corner slow} {mode func}} {
  return [lrange [view_clock $block $clock $corner $mode] 1 2]
}

proc view_latency {block clock {corner slow} {mode func}} {
  return [lindex [view_clock $block $clock $corner $mode] 0]
}

# The history macro's clock arrival from the partition's clock pin.
proc view_macro {block {corner slow}} {
  set handle [open $::env(BUILD_DIR)/$block/views/${block}_$corner.clocks]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[lindex $line 0] eq "macro"} {
      return [lindex $line 2]
    }
  }
  error "no macro arrival in ${block}_$corner.clocks"
}

# Buffers go in one at a time on a net (ahead of all its loads) or ahead of
# one pin, each new one nearest to the loads.
set delay_index 0
set delay_prefix clock_delay
proc add_delay {kind target count location} {
  global delay_index delay_prefix
  for {set index 0} {$index < $count} {incr index} {
    set names [list -buffer_cell sg13g2_buf_4 -buffer_name ${delay_prefix}_$delay_index \
      -net_name ${delay_prefix}_net_$delay_index -location $location]
    if {$kind eq "net"} {
      insert_buffer -net [get_nets $target] {*}$names
    } else {
      insert_buffer -load_pins [get_pins $target] {*}$names
    }
    incr delay_index
  }
}

proc mux_output {name} {
  set mux [get_cells $name/u_mux]
  set location [[[ord::get_db_block] findInst [get_full_name $mux]] getLocation]
  return [list [get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]] \
    [list [um [lindex $location 0]] [um [lindex $location 1]]]]
}

# Each item is {kind target location shortfall}, the shortfall a script in
# ns. One buffer goes in at each target and is timed, and the rest that its
# step calls for follow, rounded down, since a buffer in a chain adds more
# than the first one beside a larger load (0.17 ns over after six at the
# clk_smp root). A first buffer goes in only for a shortfall of half a buf_4
# at the slow corner, since below that it overshoots further.
set balance_threshold 0.065
proc balance {items} {
  set counts {}
  set before {}
  foreach item $items {
    lassign $item kind target location script
    set short [eval $script]
    lappend before $short
    if {$short > $::balance_threshold} {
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
    if {$first > $::balance_threshold} {
      set step [expr {$first - $short}]
      set count 0
      if {$step > 0.02} {
        set count [expr {min(40, max(0, int(floor($short / $step))))}]
      }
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
  return $counts
}

# Loads of a clock net, traced through the buffers that placement repair put
# on it. Those buffers and their nets are removed, and the loads are left
# unconnected for the lines below.
proc detach_loads {net} {
  set loads {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match sg13g2_inv* $name]} {
        error "clock line: inverter [$inst getName] on [$net getName]"
      } elseif {[string match sg13g2_buf* $name]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $loads
}

# Point at arc length along a path of {x y} corners.
proc path_point {corners distance} {
  lassign [lindex $corners 0] x y
  foreach corner [lrange $corners 1 end] {
    lassign $corner next_x next_y
    set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $step && $step > 0} {
      set share [expr {double($distance) / $step}]
      return [list [expr {round($x + ($next_x - $x) * $share)}] [expr {round($y + ($next_y - $y) * $share)}]]
    }
    set distance [expr {$distance - $step}]
    set x $next_x
    set y $next_y
  }
  return [list $x $y]
}

# A clock line is a chain of stages from a root net to one load pin. Every
# line has about the same length and the same stage count, so that all of
# them scale alike between corners. A load nearer than the length gets a
# detour: out along the line row beyond the load's x (or away from it where
# the core ends), down to the return row, and back. The buffer at the turn
# stands at the turn, so that no stage loses its wire there. Lengths and
# places are in database units.
proc clock_line {root_net root_x iterm load_x load_y length stages rows master prefix} {
  lassign $rows row_y return_y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set offset [expr {abs($load_x - $root_x)}]
  set direction [expr {$load_x >= $root_x ? 1 : -1}]
  set drop [expr {abs($row_y - $return_y) + abs($return_y - $load_y)}]
  set spare [expr {$length - $drop - $offset}]
  if {$offset + abs($row_y - $load_y) > $length + [dbu 1.0]} {
    error "clock line $prefix: load beyond [um $length] um"
  }
  if {$spare < [dbu 20.0]} {
    set corners [list [list $root_x $row_y] [list $load_x $row_y] [list $load_x $load_y]]
    set turn_stage $stages
  } else {
    set reach [expr {($length - $drop + $offset) / 2}]
    set turn_x [expr {$root_x + $direction * $reach}]
    if {$turn_x < [$core xMin] || $turn_x > [$core xMax]} {
      set reach [expr {($length - $drop - $offset) / 2}]
      set turn_x [expr {$root_x - $direction * $reach}]
    }
    set corners [list [list $root_x $row_y] [list $turn_x $row_y] [list $turn_x $return_y] \
      [list $load_x $return_y] [list $load_x $load_y]]
    set turn_stage [expr {max(1, min($stages - 1, round(double($reach) / $length * $stages)))}]
  }
  set total 0
  set previous [lindex $corners 0]
  foreach corner [lrange $corners 1 end] {
    incr total [expr {abs([lindex $corner 0] - [lindex $previous 0]) + abs([lindex $corner 1] - [lindex $previous 1])}]
    set previous $corner
  }
  set turn_arc [expr {$turn_stage == $stages ? $total : abs([lindex $corners 1 0] - $root_x)}]
  set output [expr {[string match *_inv_* [$master getName]] ? "Y" : "X"}]

  # Stage 0 stands at the root and the last stage at the load.
  set net $root_net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    if {$stage <= $turn_stage} {
      set arc [expr {$turn_arc * $stage / double($turn_stage)}]
    } else {
      set arc [expr {$turn_arc + ($total - $turn_arc) * ($stage - $turn_stage) / double($stages - $turn_stage)}]
    }
    lassign [path_point $corners $arc] x y
    set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm $output] connect $net
  }
  $iterm connect $net
  puts [format "clock line %s: %.0f um in %d stages, turn after stage %d" $prefix [um $total] $stages $turn_stage]
}

# Register clock pins (and macro clock pins) behind an instance's output,
# found through buffers and inverters.
proc clock_sinks {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set pins {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)} $name]} {
        lappend queue [[$load findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]] getNet]
      } elseif {![string match sg13g2_antenna* $name]} {
        lappend pins [$load getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc pins_mean {names} {
  set total 0.0
  set count 0
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}
