source flow/common.tcl
source flow/floorplan_procs.tcl

read_db $out/3_pdn.odb
read_timing slow
read_constraints func
# scan_en is held at 0 for timing, which would leave its net of several
# thousand scan enables unbuffered. It is freed here so that repair buffers it.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal Metal2-$max_layer -clock $clock_min_layer-$max_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
connect_supplies

# COLUMN MODULES
# Cells of the modules named in place_column_modules that global placement
# put east of the column go back to its east edge, at the same height. The
# buffers that timing-driven placement put on their nets are removed, since
# they would still run out to the old places and back, and repair at detailed
# placement buffers those nets again. This comes ahead of scan stitching:
# moved after it, each moved flop took its chain across the column's edge
# twice, and the wires across that edge doubled (475 against 221) and
# overflowed global routing there (run 020).
if {[llength $place_column_modules]} {
  set column_edge {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
      set edge [expr {[[$inst getBBox] xMin] - [dbu $halo]}]
      if {$column_edge eq {} || $edge < $column_edge} {
        set column_edge $edge
      }
    }
  }
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lindex [split [$inst getName] /] 0] ni $place_column_modules
        || [regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x + [$master getWidth] > $column_edge} {
      $inst setLocation [expr {$column_edge - [dbu 20.0] - [$master getWidth]}] $y
      lappend moved $inst
    }
  }
  set buffers {}
  set queue $moved
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}
          || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]] && ![dict exists $buffers [$cell getName]]} {
          dict set buffers [$cell getName] 1
          lappend queue $cell
        }
      }
    }
  }
  if {[dict size $buffers]} {
    remove_buffers {*}[dict keys $buffers]
  }
  puts "column modules: [llength $moved] cells moved back to the column, [dict size $buffers] buffers removed"
}

estimate_parasitics -placement

# REPORTS
report_design_area
timing_summary $out/4_gplace_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/4_gplace_paths.rpt

save_stage 4_gplace
