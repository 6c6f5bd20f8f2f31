source flow/common.tcl
source flow/eco_procs.tcl

read_db $out/7_route.odb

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
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning
  if {$eco_shift_hold_margin ne {}} {
    repair_timing -hold -hold_margin $eco_shift_hold_margin -skip_pin_swap
  }
  lassign [eco_release $snapshot] cells nets
  global_route -end_incremental
  puts "shift ECO: $cells cells added or resized, $nets nets to route again"
}

save_stage 7_eco_shift
