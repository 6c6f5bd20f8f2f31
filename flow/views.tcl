source flow/common.tcl

set corner $::env(CORNER)
file mkdir $out/views

set stage $::env(VIEW_STAGE)
read_db $out/$stage.odb
read_timing $corner

# After the clock tree the views carry its latency, which the top's tree
# balances against.
set ::clock_tree_built [expr {$stage ni {4_place}}]

# write_timing_model counts the port's driving cell into every arc, so the
# views are written from the SDC without it.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_parasitics
if {$stage eq "8_final"} {
  read_spef $out/8_final.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top adds its own source latency, so the model starts at the pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $out/views/${top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
}
