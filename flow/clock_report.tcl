source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/clock_procs.tcl

# Clock arrivals of one mode at one corner on a placed or routed top, with
# each partition's registers estimated from its pin and the latency range of
# its timing view, as flat timing will measure them.
set stage $::env(CLOCK_STAGE)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
read_db $out/$stage.odb
read_timing $corner
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_parasitics
if {$stage eq "6_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set file $out/${stage}_clocks_${mode}_$corner.txt
set handle [open $file w]
puts $handle [format "%-22s %6s %8s %8s %8s" sinks count min_ns max_ns mean_ns]
set clocks [expr {$mode eq "func" ? {clk_smp clk_rpt} : {scan_clk}}]
foreach clock $clocks {
  set times [register_arrivals $clock]
  set all {}
  if {![llength $times]} {
    error "no $clock register with an arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%-22s %6d %8.3f %8.3f %8.3f" "$clock top" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  lappend all [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
  set names {}
  foreach cell [get_cells -filter "ref_name == bpd_part"] {
    lappend names [get_full_name $cell]
  }
  foreach inst [lsort $names] {
    set arrival [get_property [get_pins $inst/$clock] arrival_max_rise]
    lassign [view_range bpd_part $clock $corner $mode] low high
    puts $handle [format "%-22s %6s %8.3f %8.3f %8.3f  pin %.3f" "$clock $inst" - \
      [expr {$arrival + $low}] [expr {$arrival + $high}] [expr {$arrival + ($low + $high) / 2}] $arrival]
    lappend all [expr {$arrival + $low}] [expr {$arrival + $high}]
  }
  puts $handle [format "%-22s %6s %8.3f  insertion %.3f" "$clock block skew" - \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [tcl::mathfunc::max {*}$all]]
}
close $handle
puts [exec cat $file]
