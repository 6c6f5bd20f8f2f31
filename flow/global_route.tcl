source flow/common.tcl
source flow/stage_reports.tcl

read_db $out/5_cts.odb
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $place_dont_use

# LAYERS
# Metal1 serves pin access only. The floorplan already set tracks on the
# cells' grid (0.48 um by 0.42 um). Each level sets its reductions
# (flow/settings): in the partition, 0.65 on Metal2 and 0.5 on Metal3 would
# speed detailed routing, but they overflowed its north pin gap and the rows
# under the north macros, where the port nets and their hold cells meet.
set_routing_layers -signal Metal2-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment Metal2 $grt_metal2_adjustment
set_global_routing_layer_adjustment Metal3 $grt_metal3_adjustment
set_global_routing_layer_adjustment Metal4-$max_layer $grt_upper_adjustment

# BLOCK ANTENNAS
# A partition's abstract carries no antenna values, so nets across its edge
# can break the rule in the GDS while check_antennas passes. Each block input
# and each gate that a block drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master block_antenna_$diodes]
      set box [$target getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
if {$diodes} {
  puts "block antennas: $diodes diodes"
  connect_supplies
  detailed_placement
}

# GLOBAL ROUTE
pin_access
if {[catch {global_route -congestion_report_file $out/6_grt_congestion.rpt -verbose} message]} {
  puts "global route: $message"
  save_stage 6_grt_failed
  exit 1
}
estimate_parasitics -global_routing
corner_summary $out/6_grt_timing_before.txt

# REPAIR
# Setup reads worse here than after extraction, but a repair without a margin
# left the partition 0.046 ns short at sign-off (run 010), so setup keeps
# 0.05 ns. Hold margins of 0.02 and 0.05 ns left it 0.031 and 0.010 ns short
# at the fast corner (runs 010 and 014), so hold keeps 0.1 ns.
# Sign-off takes 1.12 times the nominal extracted capacitance at the slow
# corner, and three SRAM outputs that met the placement's 20% margin here came
# out up to 35% above this estimate there (68.98 fF against 64, run 014), and
# one more at 35% (64.03 fF, run 029), so capacitance keeps 40%. Changed nets
# are rerouted incrementally.
repair_design -slew_margin $slew_margin -cap_margin 40 {*}$place_wire_option
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# Hold is repaired on the placement estimate. On the global route's
# parasitics the repair legalized and rerouted after every pass, and 49 hold
# buffers took 25 minutes in the partition (run 022). Hold paths are short,
# their delay lies in the cells, and the margin of 0.1 ns stands. The
# incremental route starts first, so that it knows the new cells' nets:
# started after them, legalization crashed in the router's callback.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_grt_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out/6_grt_antennas.rpt
connect_supplies

# REPORTS
estimate_parasitics -global_routing
report_design_area
corner_summary $out/6_grt_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_grt_drv.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} > $out/6_grt_paths.rpt

save_stage 6_grt
