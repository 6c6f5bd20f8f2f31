# A net's pins as a sorted list of instance/pin and port names.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Every cell's placement status and master, and every net's pins, ahead of
# the repairs.
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

# Timing sessions of the ECO: both corners on the routed layout's extraction.
# With estimate 0 no net gets a placement estimate, so a repair that only
# resizes keeps each net's extracted wire (see finish.tcl).
proc eco_timing {mode {estimate 1}} {
  global out place_dont_use
  read_timing {slow fast} [expr {$mode eq "shift" ? "_shift_budget" : "_budget"}]
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  set_parasitics
  set_dont_use $place_dont_use
  # Nets that a repair changes lose their extracted parasitics. Estimated
  # from placement they keep their wire, where the default wire-load model
  # would drop it (run 021: a new fanout buffer looked fast and came out
  # 0.6 ns slow).
  if {$estimate} {
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $out/7_route_$corner.spef
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Pins over their capacitance or slew limit in the extracted timing, each
# mended at the driver of its net. Repair_design can't see these loads,
# since it estimates every net afresh and leaves the extracted wire out.
# A buffer is resized to the next buffer that drives the load, and any
# other cell to the next drive strength of its kind. A macro output gets a
# buffer beside its pin: two window SRAM outputs of the partition drove up
# to 74 fF against 64 after the ECO's hold cells (run 022).
proc eco_repair_electrical {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set report [sta::redirect_string_end]
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set mended {}
  set buffered 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
    # The database escapes the brackets of names that the timer prints bare.
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      puts "ECO: $pin over its limit, instance not found"
      continue
    }
    set iterm [$inst findITerm [file tail $pin]]
    set net [$iterm getNet]
    if {![$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set iterm $other
        }
      }
    }
    set driver [$iterm getInst]
    set name [$driver getName]
    if {[[$driver getMaster] isBlock]} {
      set name $name/[[$iterm getMTerm] getName]
    }
    if {[dict exists $mended $name]} {
      continue
    }
    set master_name [[$driver getMaster] getName]
    set at [lsearch -exact $sizes $master_name]
    if {[[$driver getMaster] isBlock]} {
      set box [$iterm getBBox]
      set scale [expr {double([$block getDbUnitsPerMicron])}]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -buffer_name eco_macro_buffer_$buffered \
        -net_name eco_macro_buffer_net_$buffered -location [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}]]
      incr buffered
      dict set mended $name sg13g2_buf_4
      continue
    } elseif {$at >= 0} {
      if {$at == [llength $sizes] - 1} {
        puts "ECO: $pin over its limit, driven by the largest buffer"
        continue
      }
      set master [lindex $sizes [expr {max($at + 1, 2)}]]
    } elseif {[regexp {^(.*_)(\d+)$} $master_name -> stem strength]} {
      set master {}
      foreach candidate {2 4 8 16} {
        if {$candidate > $strength && [[ord::get_db] findMaster $stem$candidate] ne "NULL"} {
          set master $stem$candidate
          break
        }
      }
      if {$master eq {}} {
        puts "ECO: $pin over its limit, driven by $master_name with no stronger kind"
        continue
      }
    } else {
      puts "ECO: $pin over its limit, driven by $master_name"
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $master]
    dict set mended $name $master
  }
  puts "ECO: [expr {[dict size $mended] - $buffered}] drivers resized, $buffered macro outputs buffered"
}

# Every repair in a session goes through the incremental global router, which
# must be started first: a resize without it crashed in the router's
# callback (signal 11 in GlobalRouter::addDirtyNet).
proc eco_route_start {} {
  global grt_metal2_adjustment grt_metal3_adjustment grt_upper_adjustment max_layer clock_min_layer
  set_routing_layers -signal Metal2-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment Metal2 $grt_metal2_adjustment
  set_global_routing_layer_adjustment Metal3 $grt_metal3_adjustment
  set_global_routing_layer_adjustment Metal4-$max_layer $grt_upper_adjustment
  global_route -start_incremental
}

# New and resized cells are legalized with every other cell held in place,
# and each net whose pins changed loses its wires, so that it is routed
# again. Returns the count of cells and of nets.
proc eco_release {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  connect_supplies
  detailed_placement
  dict for {name entry} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $entry 0] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    incr count
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list [llength $changed] $count]
}
