source flow/common.tcl
source flow/floorplan_procs.tcl
source flow/stage_reports.tcl
source flow/clock_procs.tcl

read_db $out/5_cts_func.odb
# The top reads the slow corner too, for the scan clock balance below.
# Partitions are timed with their shift views (flow/views.tcl).
read_timing [expr {[llength $blocks] ? {slow fast} : {fast}}] _shift_budget
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
set_dont_use $place_dont_use

# TOP SCAN CLOCK BALANCE
# The pclk and clk_ncr muxes take scan_clk through lines as long as those of
# the other trees (cts.tcl), but their own trees are short. Delay buffers on
# their scan inputs bring their registers to the clk_smp registers' mean at
# the slow corner, where the functional trims were fitted too. Func mode
# selects the other input and sees none of them. The partitions' scan_clk
# pins took the trims of their clk_smp pins in cts.tcl.
if {[llength $blocks]} {
  set block [ord::get_db_block]
  set ::shift_reference [clock_sinks u_smp_mux/u_mux]
  set items {}
  foreach mux {u_apb_mux u_ncr_mux} {
    set ::shift_sinks($mux) [clock_sinks $mux/u_mux]
    set location [[$block findInst $mux/u_mux] getLocation]
    lappend items [list pin $mux/u_mux/A1 [list [um [lindex $location 0]] [um [lindex $location 1]]] \
      "expr {\[pins_mean \$::shift_reference\] - \[pins_mean \$::shift_sinks($mux)\]}"]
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
# shift mode is repaired here after the functional repair.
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
