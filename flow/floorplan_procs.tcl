set site_width 0.48
set row_height 3.78

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc snap_down {value step {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Lower-left corner of the turned outline goes to x y, on the site grid.
proc place_at {inst x y orient} {
  global site_width
  $inst setOrient $orient
  $inst setLocation [dbu [snap_down $x $site_width]] [dbu $y]
  $inst setPlacementStatus FIRM
  lassign [macro_box $inst] x0 y0 x1 y1
  puts [format "macro %s %s at %.2f %.2f %.2f %.2f" [$inst getName] $orient $x0 $y0 $x1 $y1]
}

proc port_list {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_name $port]
    }
  }
  return $ports
}

proc make_routing_tracks {} {
  global site_width
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Until the chains are stitched, each scan flop takes scan_en and loops its
# own Q into its scan input, so that no scan pin floats or goes untimed.
proc hold_scan_inputs {} {
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    if {$scan_in eq "NULL" || $scan_enable eq "NULL"} {
      continue
    }
    if {[$scan_enable getNet] eq "NULL"} {
      $scan_enable connect $enable
    }
    set output [$inst findITerm Q]
    if {[$scan_in getNet] eq "NULL" && [$output getNet] ne "NULL"} {
      $scan_in connect [$output getNet]
    }
    incr count
  }
  puts "scan: $count scan flops, chains not stitched"
}

# Hard placement blockages over each macro and its halo keep the global
# placer out as well as the legalizer.
proc block_halos {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [dbu $halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
      [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
  }
}

# Horizontal span of an instance's pins whose names match the pattern.
proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [um [$box xMin]] [um [$box xMax]]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
