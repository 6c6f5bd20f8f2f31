source flow/common.tcl
source flow/floorplan_procs.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_gplace"}]
read_db $out/$stage.odb
read_timing slow
set failures {}

proc fail {item message} {
  global failures
  lappend failures $item
  puts "FAIL $item: $message"
}

# CONSTRAINTS
# Every name in the SDC must match an object, and every endpoint must be timed.
tee -variable sdc_log -quiet {read_constraints func}
# A bad input for the check itself changes the constraints here.
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  source $::env(FLOW_CHECK_CASE)
}
set unmatched [regexp -all -line -inline {.*(?:not found|no valid objects).*} $sdc_log]
foreach line $unmatched {
  fail sdc_names [string trim $line]
}

set unconstrained_report $out/${stage}_unconstrained.rpt
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  set unconstrained_report $out/${stage}_unconstrained_[file rootname [file tail $::env(FLOW_CHECK_CASE)]].rpt
}
check_setup -unconstrained_endpoints > $unconstrained_report
set handle [open $unconstrained_report]
set report [read $handle]
close $handle
# OpenSTA words the count as "There is 1 unconstrained endpoint." or "There are N unconstrained endpoints."
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
  fail unconstrained "$count unconstrained, listed in [file tail $unconstrained_report]"
} elseif {[string trim $report] ne ""} {
  fail unconstrained "report not understood, see [file tail $unconstrained_report]"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail macro_placed "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro_inside "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail macro_grid "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site_width]} {
    fail macro_grid "$name is off the site grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail macro_overlap "$name overlaps [$other getName]"
    }
  }
}

# After global placement the cells are legalized in this session only, so
# that check_placement judges the macros and the rows they leave.
if {$stage eq "4_gplace"} {
  detailed_placement
}
if {[catch {check_placement -verbose} message]} {
  fail placement $message
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 20} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  fail supply_pins "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  set option [expr {$stage eq "4_gplace" ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net {*}$option} message]} {
    fail grid "$net: $message"
  }
}

# UNLOADED CELLS
# A cell whose output net reaches no pin and no port serves nothing.
set unloaded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { incr loads }
    }
    if {!$loads} {
      lappend unloaded [$inst getName]
    }
  }
}
if {[llength $unloaded]} {
  fail unloaded "[llength $unloaded] cells drive nothing, among them [lrange $unloaded 0 4]"
}

if {[llength $failures]} {
  puts "ci-flow: [llength $failures] failures"
  exit 1
}
puts "ci-flow: constraints, macros, supplies and loads clean"
