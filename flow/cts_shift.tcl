source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/stage_reports.tcl
source flow/clock_procs.tcl

read_db $out/5_cts_func.odb
read_timing fast
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
set_dont_use $place_dont_use

# TOP SCAN CLOCK BALANCE
# scan_clk comes in at the west pin, beside the pclk and clk_ncr muxes, and
# runs across the block to the clk_smp and clk_rpt muxes under their
# functional pins. The pclk and clk_ncr registers would so take scan_clk
# several nanoseconds ahead of the clk_smp registers, and hold repair would
# pad every functional path between them. scan_clk is therefore delayed ahead
# of each of these two muxes, on its scan input alone, up to the mean arrival
# of the registers behind the clk_smp mux. Func mode selects the other input
# and sees none of it.
if {[llength $blocks]} {
  set ::shift_reference [clock_sinks u_smp_mux/u_mux]
  set items {}
  foreach mux {u_apb_mux u_ncr_mux} {
    set sinks [clock_sinks $mux/u_mux]
    set ::shift_sinks($mux) $sinks
    set location [[[ord::get_db_block] findInst $mux/u_mux] getLocation]
    lappend items [list pin $mux/u_mux/A1 [list [um [lindex $location 0]] [um [lindex $location 1]]] \
      "expr {\[pins_mean \$::shift_reference\] - \[pins_mean \$::shift_sinks($mux)\]}"]
  }
  balance $items
  balance $items
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}

# PARTITION SCAN CLOCK PINS
# A partition takes scan_clk straight from the top's pin, while the top's
# registers take it through their own trees. Each partition's scan_clk pin
# is brought to the top registers' mean arrival less the partition's tree
# latency, which its clk_smp view gives, as its functional pins are.
if {[llength $blocks]} {
  set items {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks} {
      continue
    }
    set pin [$inst getName]/scan_clk
    set box [[$inst findITerm scan_clk] getBBox]
    lappend items [list pin $pin [list [um [$box xMin]] [expr {[um [$box yMax]] + 10.0}]] \
      "expr {\[mean_arrival scan_clk\] - [view_latency $master clk_smp fast] - \[get_property \[get_pins $pin\] arrival_max_rise\]}"]
  }
  balance $items
  balance $items
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}

# SHIFT HOLD
# The scan chains and the ports timed against scan_clk have hold checks of
# their own. Both modes can't share one session, because an input delay that
# counts from the mean arrival can't be given again for another clock, so
# shift mode is repaired here at the fast corner after the functional repair.
set before [llength [[ord::get_db_block] getInsts]]
corner_summary $out/5_cts_shift_before.txt
repair_timing -hold -hold_margin 0.05
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
corner_summary $out/5_cts_shift.txt
set handle [open $out/5_cts_hold.txt a]
puts $handle "shift mode hold cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
close $handle

save_stage 5_cts
