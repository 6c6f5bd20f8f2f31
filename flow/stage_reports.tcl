# Worst and total slack for setup and hold at each loaded corner.
proc corner_summary {file} {
  set handle [open $file w]
  puts $handle [format "%-6s %-6s %9s %10s %8s" corner check wns_ns tns_ns failing]
  foreach name [sta::scenes] {
    foreach {check delay} {setup max hold min} {
      set worst 0.0
      foreach path [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [$path slack])}]
      }
      set total 0.0
      set count 0
      foreach path [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
        incr count
      }
      puts $handle [format "%-6s %-6s %9.3f %10.3f %8d" $name $check [expr {$worst * 1e9}] \
        [expr {$total * 1e9}] $count]
    }
  }
  close $handle
  puts [exec cat $file]
}

# Insertion delay and arrival spread of each clock at its registers.
proc clock_summary {file} {
  set handle [open $file w]
  close $handle
  foreach corner [sta::scenes] {
    set handle [open $file a]
    puts $handle "corner $corner"
    close $handle
    report_clock_latency -scenes $corner >> $file
  }
}

# Standard-cell area, fill and macros left out.
proc cell_area {{names {}}} {
  set area 0.0
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[llength $names] && ![dict exists $names [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  }
  return $area
}
