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
# put east of the column go back into it, near their own height. The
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
      lappend moved [list $x $inst]
    }
  }

  # Each cell goes to the nearest 10 um bin west of the edge that stays
  # under 70% full. Put on the edge itself, they filled one column of bins
  # to 870% where the strip's nets enter, and detailed routing there took
  # over three hours (run 048).
  set bin [dbu 10.0]
  set capacity [expr {0.7 * $bin * $bin}]
  set last_column [expr {($column_edge - [dbu 20.0]) / $bin - 1}]
  set movers [dict create]
  foreach item $moved {
    dict set movers [lindex $item 1] 1
  }
  set filled [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movers $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    dict incr filled $key [expr {[$box getDX] * [$box getDY]}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set first_row [expr {[$core yMin] / $bin}]
  set last_row [expr {[$core yMax] / $bin - 1}]
  set placed {}
  foreach item [lsort -integer -index 0 $moved] {
    set inst [lindex $item 1]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set row [expr {([lindex [$inst getLocation] 1] + [$master getHeight] / 2) / $bin}]
    set found 0
    for {set radius 0} {!$found && $radius < 200} {incr radius} {
      for {set step 0} {!$found && $step <= $radius} {incr step} {
        foreach dy [lsort -unique [list [expr {$radius - $step}] [expr {$step - $radius}]]] {
          set column [expr {$last_column - $step}]
          set r [expr {$row + $dy}]
          if {$r < $first_row || $r > $last_row} {
            continue
          }
          set key "$column,$r"
          set used [expr {[dict exists $filled $key] ? [dict get $filled $key] : 0}]
          if {$used + $area <= $capacity} {
            dict incr filled $key $area
            $inst setLocation [expr {$column * $bin + ($bin - [$master getWidth]) / 2}] [expr {$r * $bin}]
            set found 1
            break
          }
        }
      }
    }
    if {!$found} {
      error "column modules: no room in the column for [$inst getName]"
    }
    lappend placed $inst
  }
  set moved $placed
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
