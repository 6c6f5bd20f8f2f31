source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/clock_procs.tcl

set corner $::env(CORNER)
# A partition's views are written per mode: the functional one for the top's
# timing and sign-off, and one of shift mode, clocked at the scan_clk pin,
# for the top's shift hold repair.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_name ${top}_$corner[expr {$mode eq "func" ? "" : "_$mode"}]
file mkdir $out/views

set stage $::env(VIEW_STAGE)
read_db $out/$stage.odb
read_timing $corner {}

# After the clock tree the views carry its latency, which the top's tree
# balances against.
set ::clock_tree_built [expr {$stage ni {4_place}}]

# write_timing_model counts the port's driving cell into every arc, so the
# views are written from the SDC without it.
rename set_driving_cell set_driving_cell_kept
set sdc_driving_cells {}
proc set_driving_cell {args} {
  lappend ::sdc_driving_cells $args
}
read_constraints $mode
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_parasitics
# The slow and fast views read the finished layout's extraction scaled as
# sign-off scales it. With the nominal one, the partition's registers read
# 0.07 ns earlier at the slow corner than in flat timing (run 033).
if {$stage eq "8_final"} {
  read_spef $out/8_final[expr {$corner eq "typ" ? "" : "_$corner"}].spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top adds its own source latency, so the model starts at the pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $view_name -cell_name $top $out/views/$view_name.lib

# CLOCK LATENCY
# The top balances its trees against the partition's register arrivals,
# written here beside the view. The view's own clock tree paths came out
# 0.26 ns below the registers' mean arrival at the slow corner, so that the
# top's trees put the partitions that much late (run 033).
set handle [open $out/views/$view_name.clocks w]
foreach clock [expr {$mode eq "func" ? {clk_smp clk_rpt} : {scan_clk}}] {
  set times [register_arrivals $clock]
  if {![llength $times]} {
    puts "views: no register arrival of $clock"
    exit 1
  }
  puts $handle [format "clock %s %.4f %.4f %.4f %d" $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
if {$mode eq "func" && [info exists history_macro]} {
  set macro [macro_instances $history_macro]
  if {[llength $macro] != 1} {
    puts "views: [llength $macro] history macros"
    exit 1
  }
  set arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "views: no clock arrival at the history macro"
    exit 1
  }
  puts $handle [format "macro clk_smp %.4f" $arrival]
}
close $handle

# BUDGET VIEW
# A partition's views only. The top's flow times the partition with a copy
# whose input hold checks are raised to the port budgets' minimums, counted
# from the mean register arrival as the budgets are. Its hold repair then
# pads each segment into the partition up to the budget, where the plain view
# asks only for what the registers behind the pin need (run 023: inputs down
# to -0.70 ns against -0.1).
# At the slow corner each budgeted output also leaves at its budget's maximum,
# so that the top's setup repair fits the segment beyond it into the rest of
# the period: with the plain view the top saw 2.2 ns of slack on det_carrier
# of partition 3, whose segment flat timing put 0.276 ns over the budget
# (run 027). The fast view keeps the real outputs, since hold binds there.
# The shift view's inputs hold against the scan_clk budgets' minimums in the
# same way: without it the top timed no partition input in shift mode, and
# flat timing found shift minimums at partition 0 down to -0.318 ns against
# -0.1 (run 030). Its outputs stay real, since shift has 40 ns for setup.
if {![llength $blocks]} {
  set means {}
  foreach clock [expr {$mode eq "func" ? {clk_smp clk_rpt} : {scan_clk}}] {
    lassign [::clock_arrival::measure $clock] name pins mean
    if {![dict size $mean]} {
      puts "views: no mean arrival of $clock"
      exit 1
    }
    lappend means --mean $clock=[expr {[lindex [dict values $mean] 0] * 1e9}]
  }
  puts [exec python3 flow/budget_view.py --lib $out/views/$view_name.lib --out $out/views/${view_name}_budget.lib \
    --budgets signoff/$top.toml --mode $mode {*}$means \
    {*}[expr {$corner eq "slow" && $mode eq "func" ? "--outputs" : ""}]]
}

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
}

# CLOCK TREE PATHS
# write_timing_model leaves the SDC's cell derates out of its clock tree
# paths (the partition's clk_smp read 1.965 / 2.204 ns at the slow corner,
# against register arrivals of 2.108 / 2.315 ns), and at the top it ends
# them at each partition's clock pin (clk_rpt 1.167 / 1.399 ns against
# 3.87 ns in flat timing, run 036). Every clock pin's paths are set to the
# earliest and latest register arrival instead, partition registers
# included, with the SDC's driving cell at the pin as sign-off has it. The
# driving cell's own delay into the pin's load is taken off, since the
# chip's tree, which drives the pin, times that from the pin's capacitance.
set ideal_loads {}
foreach clock [all_clocks] {
  dict set ideal_loads [get_name $clock] [clock_load_arrival [get_name $clock]]
}
foreach arguments $sdc_driving_cells {
  set_driving_cell {*}$arguments
}
set paths {}
set handle [open $out/views/$view_name.clocks a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [register_span $name $corner $mode] rise_min rise_max fall_min fall_max
  lassign [dict get $ideal_loads $name] rise_ideal fall_ideal
  lassign [clock_load_arrival $name] rise_driven fall_driven
  set rise_drive [expr {$rise_driven - $rise_ideal}]
  set fall_drive [expr {$fall_driven - $fall_ideal}]
  set span [list [expr {$rise_min - $rise_drive}] [expr {$rise_max - $rise_drive}] \
    [expr {$fall_min - $fall_drive}] [expr {$fall_max - $fall_drive}]]
  lappend paths --path $name {*}$span
  puts $handle [format "path %s %.4f %.4f %.4f %.4f" $name {*}$span]
  puts $handle [format "load %s %.4f %.4f" $name $rise_ideal $fall_ideal]
}
close $handle
foreach lib [glob $out/views/$view_name.lib $out/views/${view_name}_budget.lib] {
  if {[file exists $lib]} {
    puts [exec python3 flow/clock_tree_paths.py --lib $lib {*}$paths]
  }
}
