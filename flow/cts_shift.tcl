source flow/common.tcl
source flow/stage_reports.tcl

read_db $out/5_cts_func.odb
read_timing fast
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
set_dont_use $place_dont_use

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
