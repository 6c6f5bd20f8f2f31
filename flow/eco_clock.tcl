source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl

read_db $out/7_route.odb

# CLOCK ECO
# The clock tree stage balances on placement estimates, and the routed
# layout differs from them by more than the targets allow. A partition's
# clk_rpt registers came out 0.19 to 0.28 ns after the history macro at the
# slow corner (runs 032, 033), and at the top the routed lines put the
# partitions' clk_smp pins up to 0.17 ns apart and partition 3's clk_rpt pin
# 0.22 ns ahead of its clk_smp pin (run 033). Both are trimmed here on the
# routed layout's extraction, before the shift ECO and finishing repair
# hold and setup on the clocks as they stand. Changed nets lose their wires
# and are routed at finish.
eco_timing func
set snapshot [eco_snapshot]
eco_route_start
set delay_prefix clock_trim

# The routed trees differ from the estimate by a few tenths of a
# nanosecond, so each trim goes one sg13g2_buf_4 at a time (0.124 ns at the
# slow corner) until it lies within half of one.
set trim_tolerance 0.065
proc trim {kind target location script} {
  set before [eval $script]
  set short $before
  set count 0
  while {$short > $::trim_tolerance && $count < 12} {
    add_delay $kind $target 1 $location
    set short [eval $script]
    incr count
  }
  puts [format "clock trim: %s, %d delay buffers, %.3f ns short before, %.3f ns after" $target $count $before $short]
  return $count
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc pin_location {name} {
  lassign [split $name /] inst_name term_name
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $term_name] getBBox]
  return [list [um [$box xMin]] [expr {[um [$box yMax]] + 10.0}]]
}

# PARTITION
# The clk_rpt registers aim at the history macro's clock pin, since the
# offset target counts from it. Delay buffers of the clk_rpt chain behind the
# root mux come out, or more go in, one at a time.
if {![llength $blocks]} {
  set macro [macro_instances $history_macro]
  if {[llength $macro] != 1} {
    error "clock ECO: [llength $macro] history macros"
  }
  set macro_pin [$macro getName]/A_CLK
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    # insert_buffer appends a number to the name that the tree gave.
    if {[regexp {(^|/)clk_rpt_delay_\d+$} [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  set chain [lsort -dictionary $chain]
  set late [expr {[mean_arrival clk_rpt] - [pin_arrival $macro_pin]}]
  puts [format "clock ECO: clk_rpt registers %.3f ns after the history macro, %d delay buffers" $late [llength $chain]]
  while {$late > $trim_tolerance && [llength $chain]} {
    set name [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    if {[get_cells -quiet $name] eq ""} {
      error "clock ECO: $name not found"
    }
    remove_buffers $name
    set late [expr {[mean_arrival clk_rpt] - [pin_arrival $macro_pin]}]
    puts [format "clock ECO: %s removed, %.3f ns" $name $late]
  }
  lassign [mux_output u_rpt_mux] rpt_net rpt_location
  trim net $rpt_net $rpt_location "expr {\[pin_arrival $macro_pin\] - \[mean_arrival clk_rpt\]}"
}

# TOP
# Each partition's registers lie its view's mean latency after its clock
# pin. Only delay can be added, so the latest of the top's clk_smp
# registers and the partitions sets the target. The top's own clk_smp and
# clk_rpt registers are delayed behind their root muxes, which shift mode
# passes too, and each partition's clk_smp pin ahead of the pin. Each
# clk_rpt pin then follows its own clk_smp pin so that the partition's
# clk_rpt registers meet its history macro's clock. The scan_clk pins are
# left to the shift ECO, which measures them in their own mode: copying
# these trims there put partition 0's latest registers 0.1 ns over the
# insertion target.
if {[llength $blocks]} {
  set parts {}
  foreach inst [lsort -command compare_names [macro_instances [lindex $blocks 0]]] {
    lappend parts [$inst getName]
  }
  set block_name [lindex $blocks 0]
  set smp_latency [view_latency $block_name clk_smp]
  set rpt_latency [view_latency $block_name clk_rpt]
  set macro_latency [view_macro $block_name]
  set target [mean_arrival clk_smp]
  foreach part $parts {
    set target [expr {max($target, [pin_arrival $part/clk_smp] + $smp_latency)}]
  }
  puts [format "clock trim: clk_smp target %.3f ns, top registers at %.3f ns" $target [mean_arrival clk_smp]]

  lassign [mux_output u_smp_mux] smp_net smp_location
  trim net $smp_net $smp_location "expr {$target - \[mean_arrival clk_smp\]}"
  lassign [mux_output u_rpt_mux] rpt_net rpt_location
  trim net $rpt_net $rpt_location "expr {\[mean_arrival clk_smp\] - \[mean_arrival clk_rpt\]}"

  foreach part $parts {
    trim pin $part/clk_smp [pin_location $part/clk_smp] \
      "expr {$target - $smp_latency - \[pin_arrival $part/clk_smp\]}"
    trim pin $part/clk_rpt [pin_location $part/clk_rpt] \
      "expr {\[pin_arrival $part/clk_smp\] + $macro_latency - $rpt_latency - \[pin_arrival $part/clk_rpt\]}"
  }
  foreach part $parts {
    puts [format "clock trim: %s clk_smp registers at %.3f ns, clk_rpt registers %.3f ns after its history macro" $part \
      [expr {[pin_arrival $part/clk_smp] + $smp_latency}] \
      [expr {[pin_arrival $part/clk_rpt] + $rpt_latency - [pin_arrival $part/clk_smp] - $macro_latency}]]
  }
  puts [format "clock trim: top clk_smp registers at %.3f ns, clk_rpt at %.3f ns" \
    [mean_arrival clk_smp] [mean_arrival clk_rpt]]
}

lassign [eco_release $snapshot] cells nets
global_route -end_incremental
puts "clock ECO: $cells cells added or resized, $nets nets to route again"

save_stage 7_eco_clock
