# The kit's antenna deck credits a gate with any diode or driver on its net,
# even one that only a higher metal joins, so nets into SRAMs and across a
# partition's edge can pass it and the flow's own check. A stricter copy of
# the deck (build/strict_antenna.drc, made by the Makefile) credits a diode
# only from the layer at which it joins. Its flagged gates each get a diode
# beside the gate's pin, or beside the partition pin that leads to it.

proc stream_layout {def gds} {
  global kit cell_dir sram_dir macros blocks top
  set tech [file normalize $kit/../libs.tech/klayout/tech/sg13g2.lyt]
  set lefs [list $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef]
  set streams [list $cell_dir/gds/sg13g2_stdcell.gds]
  foreach macro $macros {
    lappend lefs $sram_dir/lef/$macro.lef
    lappend streams $sram_dir/gds/$macro.gds
  }
  foreach block $blocks {
    lappend lefs $::env(BUILD_DIR)/$block/views/$block.lef
    lappend streams $::env(BUILD_DIR)/$block/8_final.gds
  }
  set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
  set status [catch {exec $klayout -zz -r flow/stream_gds.py -rd tech=$tech -rd design=$top \
    -rd def_file=$def -rd lefs=$lefs -rd gds=$streams -rd out=$gds 2>@1} message]
  puts $message
  return [list $status $lefs]
}

# Gates that the deck flags on a GDS in the level's own cell, each as
# {x y ratio rule}. Gates that it reports in a partition's cell are the
# partition's own, which its finishing repairs. A deck or report that can't
# be read is an error.
proc strict_antenna_gates {gds report} {
  global top
  # KLayout takes a relative report path from the input's folder.
  set gds [file normalize $gds]
  set report [file normalize $report]
  set deck $::env(BUILD_DIR)/strict_antenna.drc
  if {![file exists $deck]} {
    error "no stricter antenna deck at $deck"
  }
  set started [clock seconds]
  set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
  exec $klayout -b -r $deck -rd input=$gds -rd topcell=$top -rd report=$report \
    -rd threads=$::env(THREADS) -rd log=[file rootname $report].log >@stdout 2>@1
  catch {exec python3 flow/antenna_gates.py --report $report --name strict_antenna} result
  puts $result
  if {![regexp -line {^CHECK strict_antenna: (PASS|FAIL)} $result -> verdict]} {
    error "stricter antenna deck gave no verdict on $gds"
  }
  set gates {}
  set others 0
  foreach {line cell x y ratio rule} [regexp -all -inline -line {^GATE (\S+) (\S+) (\S+) (\S+) (\S+)$} $result] {
    if {$cell eq $top} {
      lappend gates [list $x $y $ratio $rule]
    } else {
      incr others
    }
  }
  if {$verdict eq "FAIL" && ![llength $gates] && !$others} {
    error "stricter antenna deck failed on $gds: $result"
  }
  puts "stricter antenna deck: [llength $gates] gates, $others more in other cells, [expr {[clock seconds] - $started}] s"
  return $gates
}

# Input pins of a partition that lead to gates inside it, from the
# partition's own database in a session of its own. Points are in the
# partition's coordinates.
proc block_ports {block points} {
  set ::env(PORTS_ODB) $::env(BUILD_DIR)/$block/8_final.odb
  set ::env(PORTS_POINTS) $points
  set result [exec openroad -no_init -no_splash -exit -threads 1 flow/antenna_ports.tcl 2>@1]
  set ports {}
  foreach {line x y port} [regexp -all -inline -line {^PORT (\S+) (\S+) (\S+)$} $result] {
    lappend ports $port
  }
  if {[llength $ports] != [llength $points]} {
    error "partition ports of [llength $points] gates not found: $result"
  }
  return $ports
}

# The pins that may lead to each flagged gate: at a standard cell the
# nearest input pin and any within 0.3 um more; at an SRAM, whose pins lie
# in one row with the input gates up to 40 um behind them, every input pin
# within 1 um in x of the nearest; in a partition, the partition's input pin
# that leads to the gate. Returns {instance pin net x y} in database units.
proc antenna_targets {gates} {
  global blocks
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set index 0
    foreach gate $gates {
      lassign $gate x y
      set px [expr {round($x * $scale)}]
      set py [expr {round($y * $scale)}]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]
          && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        dict lappend found $index [list $inst $px $py]
      }
      incr index
    }
  }
  set targets {}
  set index 0
  foreach gate $gates {
    if {![dict exists $found $index] || [llength [dict get $found $index]] != 1} {
      puts "stricter antenna deck: gate at [lrange $gate 0 1] lies in\
        [expr {[dict exists $found $index] ? [llength [dict get $found $index]] : 0}] cells, no diode"
      incr index
      continue
    }
    lassign [lindex [dict get $found $index] 0] inst px py
    set master [$inst getMaster]
    if {[$master getName] in $blocks} {
      if {[$inst getOrient] ne "R0"} {
        error "partition [$inst getName] is [$inst getOrient], only R0 is mapped"
      }
      lassign [$inst getOrigin] origin_x origin_y
      lappend block_gates([$master getName]) [list $inst \
        [format "%.3f %.3f" [expr {($px - $origin_x) / double($scale)}] [expr {($py - $origin_y) / double($scale)}]]]
    } else {
      set pins {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        set dx [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 - $px)}]
        set dy [expr {abs(([$pin yMin] + [$pin yMax]) / 2.0 - $py)}]
        set distance [expr {[$master isBlock] ? $dx : hypot($dx, $dy)}]
        lappend pins [list $distance $iterm]
      }
      if {![llength $pins]} {
        puts "stricter antenna deck: gate at [lrange $gate 0 1] in [$inst getName] has no connected input pin, no diode"
        incr index
        continue
      }
      set pins [lsort -real -index 0 $pins]
      set reach [expr {[lindex $pins 0 0] + ([$master isBlock] ? 1.0 : 0.3) * $scale}]
      foreach entry $pins {
        lassign $entry distance iterm
        if {$distance > $reach} {
          break
        }
        set pin [$iterm getBBox]
        lappend targets [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getNet] [$pin xMin] [$pin yMin]]
      }
    }
    incr index
  }
  foreach block_name [array names block_gates] {
    set points {}
    foreach entry $block_gates($block_name) {
      lappend points [lindex $entry 1]
    }
    foreach entry $block_gates($block_name) port [block_ports $block_name $points] {
      set inst [lindex $entry 0]
      if {$port eq "-"} {
        puts "stricter antenna deck: gate at [lindex $entry 1] in [$inst getName] leads to no partition pin, no diode"
        continue
      }
      set iterm [$inst findITerm $port]
      set pin [$iterm getBBox]
      lappend targets [list [$inst getName] $port [$iterm getNet] [$pin xMin] [$pin yMin]]
    }
  }
  set unique {}
  foreach target $targets {
    dict set unique [lindex $target 0]/[lindex $target 1] $target
  }
  return [dict values $unique]
}

# One diode beside each target pin, legalized with every other cell held,
# and the nets routed again.
proc add_strict_diodes {targets round} {
  global out
  set snapshot [eco_snapshot]
  eco_route_start
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  foreach target $targets {
    lassign $target inst_name pin net x y
    set diode [odb::dbInst_create [ord::get_db_block] $master strict_antenna_${round}_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "stricter antenna deck: diode strict_antenna_${round}_$index at $inst_name/$pin ([$net getName])"
    incr index
  }
  lassign [eco_release $snapshot] cells nets
  global_route -end_incremental
  check_placement -verbose
  detailed_route -output_drc $out/7_route_drc.rpt -droute_end_iter 64 -verbose 1
  puts "stricter antenna deck: $cells diodes placed, $nets nets routed again"
}

# An SRAM input whose own Metal2 nearly fills the ratio stays flagged with
# a diode beside it: the router reaches the pin on Metal2 from beyond the
# halo and joins the diode on Metal3, so nothing protects the gate up to
# Metal2 (run 040: a window SRAM's A_BIST_ADDR[5], 237.9, with 12.7 um of
# Metal2 below the pin). A Metal2 obstruction in the pin's own column, from
# beyond the halo to approach_gap short of the macro's edge, leaves the router a
# higher metal to bring the net in on and a Metal2 stub to the pin. It is
# no wider than the pin, so the neighbouring pins' columns stay open. The
# router reads obstructions only at its first run in a session (one made
# after it was routed through, run 042), so the obstructions go in ahead of
# finishing's first detailed route, which routes the nets again. Returns
# the count of pins.
proc block_metal2_approach {targets} {
  global halo approach_gap
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer Metal2]
  set reach [expr {round(($halo + 2.0) * $scale)}]
  if {![info exists approach_gap]} {
    set approach_gap 0.8
  }
  set short [expr {round($approach_gap * $scale)}]
  eco_route_start
  set count 0
  foreach target $targets {
    lassign $target inst_name pin net
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    if {[$box yMin] == [$macro yMin]} {
      set y0 [expr {[$macro yMin] - $reach}]
      set y1 [expr {[$macro yMin] - $short}]
    } elseif {[$box yMax] == [$macro yMax]} {
      set y0 [expr {[$macro yMax] + $short}]
      set y1 [expr {[$macro yMax] + $reach}]
    } else {
      puts "stricter antenna deck: $inst_name/$pin lies on no horizontal edge, no obstruction"
      continue
    }
    odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # Reconnecting the pin marks the net for the incremental global route.
    $iterm disconnect
    $iterm connect $net
    puts "stricter antenna deck: Metal2 obstructed below $inst_name/$pin ([$net getName])"
    incr count
  }
  global_route -end_incremental
  return $count
}
