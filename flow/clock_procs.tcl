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

proc view_latency {block clock {corner slow}} {
  set handle [open $::env(BUILD_DIR)/$block/views/${block}_$corner.lib]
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
  set mux [get_cells $name/u_mux]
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
      set step [expr {$first - $short}]
      set count 0
      if {$step > 0.02} {
        set count [expr {min(40, max(0, int(round($short / $step))))}]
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
}

# A trunk is a line of buffers along the row of its driver, one line to the
# west and one to the east, with a buffer every spacing um. Each tap takes
# the clock from the line segment over its own x. The tree builder would
# place its root buffer at the taps' centroid, a millimetre from the mux,
# and leave the mux a long wire to drive.
proc trunk_lines {net taps spacing master {prefix clock_trunk}} {
  set block [ord::get_db_block]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] origin_x origin_y
  set count 0
  foreach side {-1 1} {
    set members {}
    foreach tap $taps {
      set x [lindex [$tap getLocation] 0]
      if {($x - $origin_x) * $side >= 0 && !($side == 1 && $x == $origin_x)} {
        lappend members [list [expr {abs($x - $origin_x)}] $tap]
      }
    }
    if {![llength $members]} {
      continue
    }
    set members [lsort -integer -index 0 $members]
    set reach [lindex $members end 0]
    set step [dbu $spacing]
    set segment $net
    set position 0
    set index 0
    while {1} {
      set buffer [odb::dbInst_create $block $master ${prefix}_${side}_$index]
      $buffer setLocation [expr {$origin_x + $side * $position}] $origin_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $segment
      set segment [odb::dbNet_create $block ${prefix}_net_${side}_$index]
      $segment setSigType CLOCK
      [$buffer findITerm X] connect $segment
      incr count
      # Taps up to the next buffer hang on this segment.
      set next [expr {$position + $step}]
      while {[llength $members] && [lindex $members 0 0] < $next} {
        set tap [lindex $members 0 1]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $segment
        set members [lrange $members 1 end]
      }
      if {![llength $members]} {
        break
      }
      set position $next
      incr index
    }
  }
  puts "clock trunk [$net getName]: $count buffers"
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
