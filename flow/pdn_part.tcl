source flow/common.tcl

read_db $out/2_floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 join the TopMetal1 straps by via stacks. TopMetal2 stays
# free for the chip grid, which lands on the TopMetal1 pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and
# carry them up to TopMetal1.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE \
  -grid_over_boundary -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width \
  -pitch $macro_metal5_pitch -offset [expr {$macro_metal5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/3_pdn_$net.rpt} message]} {
    puts "grid: $net fails: $message"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

save_stage 3_pdn
