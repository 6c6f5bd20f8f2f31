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
