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
# functional pins, whose trees then run back west. Taken at the west pin, the
# pclk and clk_ncr registers were 3.4 ns ahead of the clk_smp registers at
# the fast corner; 63 and 66 delay buffers balanced them there on placement
# parasitics, but routed they came out 1.47 ns late at the fast corner and
# 3.86 ns at the slow one (run 016). Their muxes' scan inputs therefore take
# scan_clk where it reaches the centre muxes, through a line of buffers back
# west like the clk_smp trunk, so that both paths run out and back on
# buffered lines and scale alike between corners. Delay buffers then take up
# what is left. Func mode selects the other input and sees none of it.
if {[llength $blocks]} {
  set block [ord::get_db_block]
  set ::shift_reference [clock_sinks u_smp_mux/u_mux]
  foreach mux {u_apb_mux u_ncr_mux} {
    set ::shift_sinks($mux) [clock_sinks $mux/u_mux]
  }
  # scan_clk at the centre is the input net of the buffer on the clk_smp
  # mux's scan input.
  set smp_scan [[$block findInst u_smp_mux/u_mux] findITerm A1]
  foreach iterm [[$smp_scan getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set centre_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set line_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
  set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

  # A line's root buffer stands at the clk_smp mux and takes scan_clk there.
  proc line_root {prefix} {
    set block [ord::get_db_block]
    set root [odb::dbInst_create $block $::line_master ${prefix}_root]
    $root setLocation {*}[[$block findInst u_smp_mux/u_mux] getLocation]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $::centre_net
    set net [odb::dbNet_create $block ${prefix}_net]
    $net setSigType CLOCK
    [$root findITerm X] connect $net
    return $net
  }

  # Each load pin gets a tap buffer of its own at the given place.
  proc line_tap {prefix name iterm x y line_net} {
    set block [ord::get_db_block]
    $iterm disconnect
    set tap [odb::dbInst_create $block $::tap_master ${prefix}_tap_$name]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_tap_net_$name]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    $iterm connect $net
    [$tap findITerm A] connect $line_net
    return $tap
  }

  set return_net [line_root scan_return]
  set taps {}
  foreach mux {u_apb_mux u_ncr_mux} {
    set inst [$block findInst $mux/u_mux]
    lappend taps [line_tap scan_return $mux [$inst findITerm A1] {*}[$inst getLocation] $return_net]
  }
  trunk_lines $return_net $taps $cts_buffer_distance $line_master scan_return

  # The partitions' scan_clk pins take scan_clk from the centre too, through
  # a line of their own along the strip, as their clk_smp pins take clk_smp
  # from its pin there: taken from the west pin, their delay chains were
  # balanced at the fast corner and came out up to 3.3 ns off at the slow one
  # (run 016).
  set parts_net [line_root scan_parts]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set box [[$inst findITerm scan_clk] getBBox]
    lappend taps [line_tap scan_parts [$inst getName] [$inst findITerm scan_clk] \
      [$box xMin] [expr {[$box yMax] + [dbu 10.0]}] $parts_net]
  }
  trunk_lines $parts_net $taps $cts_buffer_distance $line_master scan_parts
  connect_supplies
  detailed_placement
  estimate_parasitics -placement

  set items {}
  foreach mux {u_apb_mux u_ncr_mux} {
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

# PARTITION SCAN CLOCK PINS
# A partition takes scan_clk through the line above, while the top's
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
