set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
set kit $::env(KIT)
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# Settings that only the top gives.
if {![info exists place_free_ports]} {
  set place_free_ports {scan_en}
}
foreach name {place_clock_ports place_column_modules finish_eco_hold_margin} {
  if {![info exists $name]} {
    set $name {}
  }
}
if {![info exists grt_metal2_adjustment]} {
  set grt_metal2_adjustment 0.3
}
if {![info exists grt_metal3_adjustment]} {
  set grt_metal3_adjustment 0.3
}
if {![info exists grt_upper_adjustment]} {
  set grt_upper_adjustment 0.15
}
if {![info exists antenna_margin]} {
  set antenna_margin 10
}
if {![info exists clock_min_layer]} {
  set clock_min_layer Metal2
}
if {![info exists clock_line_spacing]} {
  set clock_line_spacing 600.0
}
if {![info exists clock_line_cell]} {
  set clock_line_cell sg13g2_inv_16
}
set place_wire_option {}
if {[info exists place_max_wire_length]} {
  set place_wire_option [list -max_wire_length $place_max_wire_length]
}

set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram

# Liberty names per corner: cells first, then the SRAMs, whose fast corner is
# characterized at -55 C.
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
}

proc read_physical {} {
  global cell_dir sram_dir macros blocks
  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef $::env(BUILD_DIR)/$block/views/$block.lef
  }
}

proc read_timing {corners {view _budget}} {
  global cell_dir sram_dir macros blocks corner_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign [dict get $corner_libs $corner] cell_name sram_name
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $cell_dir/lib/sg13g2_stdcell_$cell_name.lib
    foreach macro $macros {
      read_liberty {*}$option $sram_dir/lib/${macro}_$sram_name.lib
    }
    # The flow times the partitions with their budget views, whose input
    # hold checks stand at the port budgets (flow/views.tcl).
    foreach block $blocks {
      read_liberty {*}$option $::env(BUILD_DIR)/$block/views/${block}_$corner$view.lib
    }
  }
}

proc read_constraints {mode} {
  global level
  read_sdc constraints/$level.$mode.sdc
}

# Layer and via resistance and capacitance as correlated for the stock IHP
# platform.
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}

# Worst and total negative slack by capturing clock.
proc timing_summary {file} {
  set worst {}
  set total {}
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set clock [clock_name $path]
    set slack [$path slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set clock [clock_name $path]
    dict incr failing $clock
    if {![dict exists $total $clock]} {
      dict set total $clock 0.0
    }
    dict set total $clock [expr {[dict get $total $clock] + [$path slack]}]
  }
  set handle [open $file w]
  puts $handle [format "%-10s %9s %10s %8s" clock wns_ns tns_ns failing]
  dict for {clock slack} $worst {
    set tns [expr {[dict exists $total $clock] ? [dict get $total $clock] : 0.0}]
    set count [expr {[dict exists $failing $clock] ? [dict get $failing $clock] : 0}]
    puts $handle [format "%-10s %9.3f %10.3f %8d" $clock [expr {$slack * 1e9}] [expr {$tns * 1e9}] $count]
  }
  close $handle
  puts [exec cat $file]
}

proc clock_name {path} {
  set clock [$path target_clk]
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}
