source flow/common.tcl
source flow/eco_procs.tcl
source flow/floorplan_procs.tcl
source flow/clock_procs.tcl

read_db $out/7_eco_clock.odb

# SHIFT MODE ECO
# The raw resets reach the registers through the synchronizers' bypass in
# shift mode only, and no earlier step repairs setup in that mode (rst_n
# recovery -0.397 ns at the slow corner, run 020). The two modes need
# sessions of their own, since one SDC's input delays with a reference pin
# can't be replaced by another's. The changed nets lose their wires here and
# are routed at finish.
# At the top, hold in shift is repaired here too: the APB read data
# registers stand at the column's west end, where scan_clk comes early, and
# their outputs missed the tester's hold of 0 ns after the mean arrival by up
# to 0.019 ns at the fast corner on the routed layout (run 023). The
# partition leaves it out, because its delay cells on cfg_carrier_en broke
# setup in func by 0.243 ns (run 024).
if {$finish_eco_hold_margin ne {}} {
  eco_timing shift
  set snapshot [eco_snapshot]
  eco_route_start

  # SCAN CLOCK TRIM
  # At the top, scan_clk reaches the pclk and clk_ncr muxes and the
  # partitions' scan_clk pins through lines of their own, which the routed
  # layout moved against the estimate: the clk_ncr registers came out 0.3 ns
  # ahead of the clk_smp registers' mean in shift mode (run 033). Each gets
  # delay buffers, one sg13g2_buf_4 at a time, up to the latest of the top's
  # clk_smp registers and the partitions.
  if {[llength $blocks]} {
    set delay_prefix scan_trim
    set block_name [lindex $blocks 0]
    set scan_latency [view_latency $block_name scan_clk slow shift]
    set reference [clock_sinks u_smp_mux/u_mux]
    set parts {}
    foreach inst [lsort -command compare_names [macro_instances $block_name]] {
      lappend parts [$inst getName]
    }
    set target [pins_mean $reference]
    foreach part $parts {
      set target [expr {max($target, [get_property [get_pins $part/scan_clk] arrival_max_rise] + $scan_latency)}]
    }
    puts [format "scan clock trim: target %.3f ns, top clk_smp registers at %.3f ns" $target [pins_mean $reference]]
    foreach part $parts {
      set box [[[[ord::get_db_block] findInst $part] findITerm scan_clk] getBBox]
      set count 0
      while {$count < 12} {
        set short [expr {$target - $scan_latency - [get_property [get_pins $part/scan_clk] arrival_max_rise]}]
        if {$short <= 0.065} {
          break
        }
        add_delay pin $part/scan_clk 1 [list [um [$box xMin]] [expr {[um [$box yMax]] + 10.0}]]
        incr count
      }
      puts [format "scan clock trim: %s/scan_clk, %d delay buffers, %.3f ns short" $part $count $short]
    }
    foreach mux {u_apb_mux u_ncr_mux} {
      set sinks [clock_sinks $mux/u_mux]
      set location [[[ord::get_db_block] findInst $mux/u_mux] getLocation]
      set count 0
      while {$count < 12} {
        set short [expr {$target - [pins_mean $sinks]}]
        if {$short <= 0.065} {
          break
        }
        add_delay pin $mux/u_mux/A1 1 [list [um [lindex $location 0]] [um [lindex $location 1]]]
        incr count
      }
      puts [format "scan clock trim: %s, %d delay buffers, %.3f ns short" $mux $count $short]
    }
  }

  # RESET TREE
  # In shift mode the raw rst_n reaches every register through the
  # synchronizers' bypass, over a buffer tree that placement repair built for
  # slew alone. The repair below reads the nets of a resized buffer on
  # placement estimates: in run 035 it sized that tree to +0.078 ns of
  # recovery slack on its own reading, where the routed layout gave
  # -0.389 ns. Every sg13g2_buf_1 and sg13g2_buf_2 on a recovery path with
  # less than eco_reset_margin of slack therefore becomes an sg13g2_buf_4
  # first.
  if {[info exists eco_reset_margin]} {
    set weak {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max $eco_reset_margin] {
      if {![string match */RESET_B [get_full_name [$end pin]]]} {
        continue
      }
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] eq "output"
            && [get_property [get_cells -of_objects $pin] ref_name] in {sg13g2_buf_1 sg13g2_buf_2}} {
          dict set weak [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    foreach name [dict keys $weak] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
      }
      if {$inst eq "NULL"} {
        error "reset tree: $name not found"
      }
      $inst swapMaster $master
    }
    puts "reset tree: [dict size $weak] buffers resized to sg13g2_buf_4"
  }

  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  if {$eco_shift_hold_margin ne {}} {
    repair_timing -hold -hold_margin $eco_shift_hold_margin -skip_pin_swap
  }
  lassign [eco_release $snapshot] cells nets
  global_route -end_incremental
  puts "shift ECO: $cells cells added or resized, $nets nets to route again"
}

save_stage 7_eco_shift
