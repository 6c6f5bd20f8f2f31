proc setting {name {default ""}} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set work [file normalize [setting FLAT_WORK build/checks/flat_timing]]
set parts {u_part0 u_part1 u_part2 u_part3}

# Clock tree limits of the specification (ns)
set offset_limit 0.3
set insertion_limit 5.1
set skew_part_limit 0.5
set skew_block_limit 0.8

set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set modes {func shift}
# The sign-off run names its parasitics by the kit's corner names.
set signoff_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# EXPORT
# In estimate mode a placed database is written out as a netlist, in an
# openroad session of its own.
if {[setting FLAT_EXPORT] ne ""} {
  read_db [setting FLAT_EXPORT]
  write_verilog [setting FLAT_NETLIST]
  exit 0
}

# SESSION
# One mode at one corner, in sta. Every result is a line starting with FLAT.
if {[setting FLAT_SESSION] ne ""} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  set estimate [expr {[setting FLAT_ESTIMATE 0] == 1}]
  lassign [dict get $corner_libs $corner] cell_corner sram_corner

  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro [split [setting FLAT_MACROS]] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_verilog [setting FLAT_PART_NETLIST]
  read_verilog [setting FLAT_TOP_NETLIST]
  link_design bpd_top

  if {!$estimate} {
    read_spef [setting FLAT_TOP_SPEF]
    foreach part $parts {
      read_spef -path $part [setting FLAT_PART_SPEF]
    }
    set ::clock_tree_built 1
  }
  read_sdc constraints/bpd_top.$mode.sdc
  set macros [split [setting FLAT_MACROS]]

  # PARASITICS
  # OpenSTA times a net whose RC tree the SPEF splits without an error: run
  # 025's top had 102 open clock line nets and read as met.
  if {!$estimate} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      puts "FLAT parasitics $mode $corner $unannotated $partial"
    } else {
      puts "FLAT parasitics $mode $corner unread"
    }
  }

  # SLACK
  puts "FLAT slack $mode $corner setup [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]]"
  puts "FLAT slack $mode $corner hold [ns [sta::worst_slack_cmd min]] [ns [sta::total_negative_slack_cmd min]]"

  # PATHS
  # The worst setup and hold paths, with the clock trees expanded, for the
  # run record. They are read, not judged.
  file mkdir $work
  set paths $work/paths_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $paths
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $paths

  # CLOCK ARRIVALS
  # Late latency of every register clock pin, and of the SRAM clock pins for
  # the insertion delay and the offset. Ideal clocks have no tree to measure:
  # OpenSTA still gives their pins the delay of the untreed net, so they are
  # left out and the budgets count from the ideal edge.
  set registers {}
  set macro_pins {}
  set source_edges {}
  set started [clock seconds]
  foreach pin [expr {$estimate ? {} : [sta::all_registers -clock_pins]}] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set name [get_full_name $pin]
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      set clock [lindex $key 0]
      if {![dict exists $registers $clock $name] || $time > [dict get $registers $clock $name]} {
        dict set registers $clock $name $time
      }
    }
    # Both edges of the clock at the port, whichever way they arrive here
    foreach transition {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $transition max] {
        lassign $key clock - source
        if {![dict exists $source_edges $clock $source $name] || $time > [dict get $source_edges $clock $source $name]} {
          dict set source_edges $clock $source $name $time
        }
      }
    }
  }
  foreach macro [expr {$estimate ? {} : $macros}] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
          dict set macro_pins [lindex $key 0] [get_full_name $pin] $time
        }
      }
    }
  }

  puts "FLAT time arrivals [expr {[clock seconds] - $started}]"

  # INSERTION AND SKEW
  # Skew counts registers only. Insertion counts SRAM clock pins too.
  dict for {clock pins} $registers {
    set times [dict values $pins]
    if {[dict exists $macro_pins $clock]} {
      lappend times {*}[dict values [dict get $macro_pins $clock]]
    }
    set insertion [tcl::mathfunc::max {*}$times]
    set values [dict values $pins]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts "FLAT insertion $mode $corner $clock [ns $insertion] [dict size $pins]"
    set order [lsort -real -stride 2 -index 1 $pins]
    set handle [open $paths a]
    puts $handle "clock $clock: earliest [lindex $order 0] [ns [lindex $order 1]],\
      latest [lindex $order end-1] [ns [lindex $order end]]"
    close $handle
    puts "FLAT skew $mode $corner $clock block [ns $skew]"
    foreach part $parts {
      set inside {}
      dict for {pin time} $pins {
        if {[string match $part/* $pin]} { lappend inside $time }
      }
      if {[llength $inside]} {
        set skew [expr {[tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]}]
        puts "FLAT skew $mode $corner $clock $part [ns $skew]"
      }
    }
  }

  # ARRIVAL RANGES
  # Earliest and latest late arrival at the registers for each edge of each
  # clock, from the edge at the block's port and, per partition, from the
  # partition's clock pin, as the timing views' clock tree paths give them.
  # A hierarchical pin has no timing vertex, so the partition's pin is timed
  # at the input of the first cell inside on its net (the port buffer).
  dict for {clock sources} $source_edges {
    dict for {source pins} $sources {
      set values [dict values $pins]
      puts "FLAT arrival $mode $corner $clock block $source [ns [tcl::mathfunc::min {*}$values]]\
        [ns [tcl::mathfunc::max {*}$values]] [llength $values]"
      # The first cells on the port's net, where the SDC's driving cell has
      # put its own delay, for views that count from the pin without it.
      set entry ""
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $clock]] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
        dict for {key time} [::clock_arrival::edges [lindex [$leaf vertices] 0] $source max] {
          if {[lindex $key 0] ne $clock || [lindex $key 2] ne $source} continue
          if {$entry eq "" || $time < [lindex $entry 0]} { set entry [list $time [get_full_name $leaf]] }
        }
      }
      if {$entry ne ""} {
        puts "FLAT clock_pin $mode $corner $clock block $source [ns [lindex $entry 0]] [lindex $entry 1]"
      }
      foreach part $parts {
        set inside {}
        dict for {pin time} $pins {
          if {[string match $part/* $pin]} { lappend inside $time }
        }
        if {![llength $inside]} continue
        set entry ""
        set net [get_nets -quiet $part/$clock]
        foreach leaf [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : {}}] {
          if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
          foreach transition {rise fall} {
            dict for {key time} [::clock_arrival::edges [lindex [$leaf vertices] 0] $transition max] {
              if {[lindex $key 0] ne $clock || [lindex $key 2] ne $source} continue
              if {$entry eq "" || $time < [lindex $entry 0]} { set entry [list $time [get_full_name $leaf]] }
            }
          }
        }
        if {$entry eq ""} {
          puts "FLAT arrival $mode $corner $clock $part $source none"
          continue
        }
        lassign $entry entry_time entry_pin
        puts "FLAT clock_pin $mode $corner $clock $part $source [ns $entry_time] $entry_pin"
        puts "FLAT arrival $mode $corner $clock $part $source [ns [expr {[tcl::mathfunc::min {*}$inside] - $entry_time}]]\
          [ns [expr {[tcl::mathfunc::max {*}$inside] - $entry_time}]] [llength $inside]"
      }
    }
  }

  # CLOCK OFFSET AND HAND-OFFS
  # clk_smp at the history macro against clk_rpt at each readout register.
  if {$mode eq "func"} {
    foreach part [expr {$estimate ? {} : $parts}] {
      set macro_time ""
      if {[dict exists $macro_pins clk_smp]} {
        dict for {pin time} [dict get $macro_pins clk_smp] {
          set cell [get_cells -of_objects [get_pins $pin]]
          if {[string match $part/* $pin] && [get_property $cell ref_name] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            set macro_time $time
          }
        }
      }
      set worst ""
      set count 0
      if {$macro_time ne "" && [dict exists $registers clk_rpt]} {
        dict for {pin time} [dict get $registers clk_rpt] {
          if {![string match $part/* $pin]} continue
          incr count
          set offset [expr {abs($time - $macro_time)}]
          if {$worst eq "" || $offset > $worst} { set worst $offset }
        }
      }
      if {$worst eq ""} {
        puts "FLAT offset $mode $corner $part none"
      } else {
        puts "FLAT offset $mode $corner $part [ns $worst] $count"
      }
    }
    foreach {from to} {clk_smp clk_rpt clk_rpt clk_smp} {
      set ends [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        puts "FLAT handoff $mode $corner $from $to [ns [[lindex $ends 0] slack]]"
      } else {
        puts "FLAT handoff $mode $corner $from $to none"
      }
    }
  }

  # PORT BUDGETS
  # The first entry whose names and modes match binds each direction, as in
  # the sign-off configuration. Seen figures count from the partition's own
  # mean register arrival of the clock, like the partition's constraints.
  set budgets [exec python3 -c {
import sys, tomllib
for entry in tomllib.load(open(sys.argv[1], "rb"))["timing"]["port"]:
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    modes = entry.get("modes", ["*"])
    limits = [entry.get(key, ["-", "-"]) for key in ("input_ns", "output_ns")]
    print("{%s} {%s} {%s %s} {%s %s}" % (" ".join(names), " ".join(modes), *limits[0], *limits[1]))
} [setting FLAT_BUDGETS signoff/bpd_part.toml]]

  proc budget_for {budgets mode port direction} {
    set column [expr {$direction eq "input" ? 2 : 3}]
    foreach entry [split $budgets \n] {
      lassign $entry names entry_modes
      set limits [lindex $entry $column]
      if {[lindex $limits 0] eq "-"} continue
      if {"*" ni $entry_modes && $mode ni $entry_modes} continue
      foreach name $names {
        if {[string match $name $port]} { return $limits }
      }
    }
    return {}
  }

  # {clock seconds}: latest or earliest arrival of each launch clock at a pin
  proc arrivals {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} continue
        if {[sta::find_clock $clock] eq "NULL"} continue
        set time [$path arrival]
        if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
          dict set found $clock $time
        }
      }
      $paths finish
    }
    return $found
  }

  # {clock seconds}: earliest setup or latest hold required time at a pin
  proc requireds {pin side} {
    set found {}
    # A slack query makes the timer find required times at the pin.
    get_property $pin slack_$side
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} continue
        if {[sta::find_clock $clock] eq "NULL"} continue
        set time [$path required]
        if {abs($time) > 1e-3} continue
        if {![dict exists $found $clock] || ($side eq "max" ? $time < [dict get $found $clock] : $time > [dict get $found $clock])} {
          dict set found $clock $time
        }
      }
      $paths finish
    }
    return $found
  }

  # Leaf input pins and output ports that a partition output drives,
  # looking into another partition where a scan chain continues.
  proc outer_loads {pin} {
    set loads {}
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] ne "input"} continue
      if {![get_property $other is_hierarchical]} {
        lappend loads $other
        continue
      }
      foreach inner [get_pins -of_objects [get_nets [get_full_name $other]]] {
        if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq "input"} {
          lappend loads $inner
        }
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend loads [sta::find_pin [get_full_name $port]]
      }
    }
    return $loads
  }

  proc mean_latency {registers clock part} {
    if {![dict exists $registers $clock]} { return 0.0 }
    set times {}
    dict for {pin time} [dict get $registers $clock] {
      if {[string match $part/* $pin]} { lappend times $time }
    }
    expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}
  }

  set started [clock seconds]
  foreach part $parts {
    foreach pin [get_pins $part/*] {
      set port [string range [get_full_name $pin] [string length $part/] end]
      set base [regsub {\[\d+\]$} $port ""]
      set direction [get_property $pin direction]
      set limits [budget_for $budgets $mode $base $direction]
      if {![llength $limits]} continue
      lassign $limits low high
      set inner [get_nets -quiet $part/$port]
      if {![llength $inner]} {
        puts "FLAT budget_error $mode $corner $part $port no net inside"
        continue
      }
      set leaves {}
      foreach leaf [get_pins -of_objects $inner] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
          lappend leaves $leaf
        }
      }
      if {$direction eq "input"} {
        foreach side {max min} {
          set seen {}
          foreach leaf $leaves {
            dict for {clock time} [arrivals $leaf $side] {
              set value [expr {$time - [mean_latency $registers $clock $part]}]
              if {![dict exists $seen $clock] || ($side eq "max" ? $value > [dict get $seen $clock] : $value < [dict get $seen $clock])} {
                dict set seen $clock $value
              }
            }
          }
          dict for {clock value} $seen {
            set limit [expr {$side eq "max" ? $high : $low}]
            puts "FLAT budget $mode $corner $part $port input $side $clock [ns $value] $limit"
          }
        }
      } else {
        # Required times are read at the loads outside the partition, so that
        # its own loads on the driver don't count.
        set loads [outer_loads $pin]
        foreach side {max min} {
          set need {}
          foreach load $loads {
            dict for {clock time} [requireds $load $side] {
              if {![dict exists $need $clock] || ($side eq "max" ? $time < [dict get $need $clock] : $time > [dict get $need $clock])} {
                dict set need $clock $time
              }
            }
          }
          dict for {clock required} $need {
            set mean [mean_latency $registers $clock $part]
            if {$side eq "max"} {
              set period [expr {[get_property [get_clocks $clock] period] * 1e-9}]
              set value [expr {$period + $mean - $required}]
            } else {
              set value [expr {$mean - $required}]
            }
            set limit [expr {$side eq "max" ? $high : $low}]
            puts "FLAT budget $mode $corner $part $port output $side $clock [ns $value] $limit"
          }
        }
      }
    }
  }
  puts "FLAT time budgets [expr {[clock seconds] - $started}]"
  puts "FLAT done $mode $corner"
  exit 0
}

# DRIVER
# Runs one sta session per mode and corner, then judges their figures.
set estimate [expr {[setting FLAT_ESTIMATE 0] == 1}]
set misses {}

proc closing {reason} {
  set line [expr {$reason eq "" ? "CHECK flat_timing: PASS" : "CHECK flat_timing: FAIL ($reason)"}]
  puts $line
  exit [expr {$reason eq "" ? 0 : 1}]
}

if {[catch {
  set inputs {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_BUDGETS}
  if {!$estimate} {
    lappend inputs FLAT_TOP_SPEF FLAT_PART_SPEF
  }
  foreach name $inputs {
    set path [setting $name [expr {$name eq "FLAT_BUDGETS" ? "signoff/bpd_part.toml" : ""}]]
    if {$path eq ""} { closing "$name not given" }
    foreach corner [dict keys $corner_libs] {
      set file [string map [list CORNER [dict get $signoff_corner $corner]] $path]
      if {![file isfile $file]} { closing "missing $file" }
    }
  }
  set macros {}
  foreach name [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["macros"]))}] {
    if {[string match RM_* $name]} { lappend macros $name }
  }

  # Placed databases are written out as netlists first.
  file mkdir $work
  set netlists {}
  foreach {name level} {FLAT_TOP_NETLIST bpd_top FLAT_PART_NETLIST bpd_part} {
    set path [setting $name]
    if {[file extension $path] eq ".odb"} {
      if {!$estimate} { closing "$path is a database: the final check reads netlists and SPEF" }
      set netlist $work/$level.v
      if {[catch {exec env FLAT_EXPORT=$path FLAT_NETLIST=$netlist \
                    openroad -no_init -no_splash -exit [info script] > $work/export_$level.log 2>@1}]} {
        closing "export of $path failed, see $work/export_$level.log"
      }
      set path $netlist
    }
    dict set netlists $name $path
  }

  # Both corners of a mode run side by side, one sta session each.
  set timeout [setting FLAT_TIMEOUT 1800]
  set results {}
  # The sessions take their SPEF paths from the same variables, so the
  # CORNER patterns are kept here. Mapping the variables in place gave every
  # session after the first the slow corner's parasitics.
  set spef_patterns [list FLAT_TOP_SPEF [setting FLAT_TOP_SPEF] FLAT_PART_SPEF [setting FLAT_PART_SPEF]]
  foreach mode $modes {
    set running {}
    foreach corner [dict keys $corner_libs] {
      array set ::env [list FLAT_SESSION 1 FLAT_MODE $mode FLAT_CORNER $corner FLAT_ESTIMATE $estimate \
                         FLAT_MACROS [join $macros] FLAT_BUDGETS [setting FLAT_BUDGETS signoff/bpd_part.toml] \
                         FLAT_TOP_NETLIST [dict get $netlists FLAT_TOP_NETLIST] \
                         FLAT_PART_NETLIST [dict get $netlists FLAT_PART_NETLIST]]
      if {!$estimate} {
        dict for {name pattern} $spef_patterns {
          set ::env($name) [string map [list CORNER [dict get $signoff_corner $corner]] $pattern]
        }
      }
      set log $work/$mode.$corner.log
      set command "exec timeout $timeout sta -no_init -no_splash -exit [info script] > $log 2>&1"
      dict set running $corner [open |[list sh -c $command] r]
    }
    dict for {corner pipe} $running {
      set log $work/$mode.$corner.log
      set failed [catch {close $pipe} message]
      set text [read [set handle [open $log]]][close $handle]
      if {$failed} {
        closing "$mode $corner session failed ([lindex [split $message \n] 0]), see $log"
      }
      if {![regexp -line "^FLAT done $mode $corner\$" $text]} {
        closing "$mode $corner session ended early, see $log"
      }
      if {[regexp -line {^Error.*$} $text error]} {
        closing "$mode $corner: $error"
      }
      # A port of the wrong width means the two levels' netlists don't belong together.
      if {[regexp -line {^Warning.*does not match net size.*$} $text warning]} {
        closing "$mode $corner: $warning"
      }
      foreach line [split $text \n] {
        if {[string match "FLAT *" $line]} { lappend results $line }
      }
    }
  }

  # JUDGEMENT
  set report [open $work/flat_timing.rpt w]
  set label [expr {$estimate ? "ESTIMATE " : ""}]
  proc show {text} {
    global report label
    puts $label$text
    puts $report $label$text
  }

  if {$estimate} {
    show "clock tree: insertion, skew and offsets not measured, the clocks are ideal"
  } else {
    foreach {mode clock} {func clk_smp func clk_rpt shift scan_clk} {
      foreach corner [dict keys $corner_libs] {
        if {![regexp -line "^FLAT insertion $mode $corner $clock " [join $results \n]]} {
          lappend misses "clock arrivals of $clock missing in $mode at $corner"
        }
      }
    }
    foreach mode $modes {
      foreach corner [dict keys $corner_libs] {
        if {![regexp -line "^FLAT parasitics $mode $corner " [join $results \n]]} {
          lappend misses "parasitic annotation missing in $mode at $corner"
        }
      }
    }
    # Arrival ranges that the timing views' clock tree paths are held to
    foreach {mode clocks} {func {clk_smp clk_rpt pclk clk_ncr} shift scan_clk} {
      foreach corner [dict keys $corner_libs] {
        foreach clock $clocks {
          set scopes [expr {$clock in {pclk clk_ncr} ? "block" : [list block {*}$parts]}]
          foreach scope $scopes {
            foreach edge {rise fall} {
              if {![regexp -line "^FLAT arrival $mode $corner $clock $scope $edge " [join $results \n]]} {
                lappend misses "arrival range of $clock $scope $edge missing in $mode at $corner"
              }
            }
          }
        }
      }
    }
    # Chain ends are timed only once the chains are stitched.
    foreach port {scan_in scan_out} {
      if {![regexp -line "^FLAT budget shift \\S+ \\S+ $port" [join $results \n]]} {
        lappend misses "budget of $port not measured in shift, chains not stitched"
      }
    }
  }

  foreach line $results {
    set fields [lrange $line 1 end]
    switch -- [lindex $fields 0] {
      parasitics {
        lassign $fields - mode corner unannotated partial
        if {$unannotated eq "unread"} {
          lappend misses "parasitic annotation unread in $mode at $corner"
          continue
        }
        show [format "%-5s %-4s parasitics: %d drivers unannotated, %d partly" $mode $corner $unannotated $partial]
        if {$partial > 0} { lappend misses "parasitics $mode $corner: $partial drivers partly annotated" }
      }
      slack {
        lassign $fields - mode corner kind worst total
        show [format "%-5s %-4s %-5s WNS %8s ns  TNS %10s ns" $mode $corner $kind $worst $total]
        if {$worst < 0} { lappend misses "$kind $mode $corner WNS $worst" }
      }
      insertion {
        lassign $fields - mode corner clock value count
        show [format "%-5s %-4s insertion %-8s %6s ns (%d registers)" $mode $corner $clock $value $count]
        if {$corner eq "slow" && $value > $insertion_limit} { lappend misses "insertion $clock $value ns" }
      }
      skew {
        lassign $fields - mode corner clock scope value
        set limit [expr {$scope eq "block" ? $skew_block_limit : $skew_part_limit}]
        show [format "%-5s %-4s skew %-8s %-7s %6s ns (limit %s)" $mode $corner $clock $scope $value $limit]
        if {$value > $limit} { lappend misses "skew $clock $scope $mode $corner $value ns" }
      }
      offset {
        lassign $fields - mode corner part value count
        if {$value eq "none"} {
          show "$mode $corner offset $part: no history macro or readout register found"
          lappend misses "offset $part not measured"
        } else {
          show [format "%-5s %-4s offset clk_smp/clk_rpt %s %6s ns over %d readout registers" $mode $corner $part $value $count]
          if {$value > $offset_limit} { lappend misses "offset $part $corner $value ns" }
        }
      }
      handoff {
        lassign $fields - mode corner from to value
        show [format "%-5s %-4s hand-off hold %s to %s %8s ns" $mode $corner $from $to $value]
        if {$value eq "none" || $value < 0} { lappend misses "hand-off hold $from to $to $corner $value" }
      }
      arrival {
        lassign $fields - mode corner clock scope edge earliest latest count
        if {$earliest eq "none"} {
          show "$mode $corner arrival $clock $scope $edge: no clock pin arrival found"
          lappend misses "arrival range of $clock $scope $edge not measured in $mode at $corner"
        } elseif {![string is double -strict $earliest] || ![string is double -strict $latest]
                  || ![string is integer -strict $count]} {
          lappend misses "arrival range unparsed: [join $fields]"
        } else {
          set origin [expr {$scope eq "block" ? "from the port" : "from the pin"}]
          show [format "%-5s %-4s arrival %-8s %-7s %-4s %6s to %6s ns %s (%d registers)" \
                  $mode $corner $clock $scope $edge $earliest $latest $origin $count]
        }
      }
      clock_pin {
        lassign $fields - mode corner clock part edge time pin
        puts $report [format "%s%-5s %-4s clock pin %-8s %s %-4s %6s ns at %s" $label $mode $corner $clock $part $edge $time $pin]
      }
      budget_error {
        show [join $fields]
        lappend misses "budget [join [lrange $fields 3 end]]"
      }
      budget {
        lassign $fields - mode corner part port direction side clock value limit
        if {$side eq "max" ? $value > $limit : $value < $limit} {
          puts $report "${label}budget miss $mode $corner $part $port $direction $side $value ns against $limit"
          lappend misses "budget $part $port $direction $side $mode $corner $value against $limit"
        }
      }
    }
  }

  # The tightest port of each group, over the four placements on screen and
  # for each placement in the report.
  if {![regexp -line {^FLAT budget } [join $results \n]]} {
    lappend misses "budget: no partition port measured"
  } else {
    set tightest {}
    set placed {}
    foreach line $results {
      if {[lindex $line 1] ne "budget"} continue
      lassign [lrange $line 1 end] - mode corner part port direction side clock value limit
      set group [lindex [split $port _] 0]
      set margin [expr {$side eq "max" ? $limit - $value : $value - $limit}]
      foreach {table key} [list tightest [list $mode $corner $group $direction $side] \
                             placed [list $mode $corner $group $direction $side $part]] {
        if {![dict exists [set $table] $key] || $margin < [lindex [dict get [set $table] $key] 0]} {
          dict set $table $key [list $margin $part $port $value $limit]
        }
      }
    }
    dict for {key row} $tightest {
      lassign $key mode corner group direction side
      lassign $row margin part port value limit
      show [format "%-5s %-4s budget %-4s %-6s %s %8s ns against %5s, margin %6.3f (%s/%s)" \
              $mode $corner $group $direction $side $value $limit $margin $part $port]
    }
    dict for {key row} $placed {
      lassign $key mode corner group direction side
      lassign $row margin part port value limit
      puts $report [format "%s%-5s %-4s budget %s %-4s %-6s %s %8s ns against %5s, margin %6.3f (%s)" \
                      $label $mode $corner $part $group $direction $side $value $limit $margin $port]
    }
  }
  close $report

  set kinds {}
  foreach miss $misses {
    dict incr kinds [lindex $miss 0]
  }
  puts "[llength $misses] misses[expr {[dict size $kinds] ? " ([join [lmap {kind number} $kinds {string cat "$number $kind"}] {, }])" : ""}]"
  foreach miss [lrange $misses 0 19] {
    puts "miss: $miss"
  }
  if {$estimate} {
    closing "estimate on placed netlists with ideal clocks and no parasitics, never a sign-off result; [llength $misses] misses[expr {[llength $misses] ? ", first [lindex $misses 0]" : ""}]"
  }
  if {[llength $misses]} {
    closing "[llength $misses] misses, first [lindex $misses 0]"
  }
} message]} {
  closing "crashed: [lindex [split $message \n] 0]"
}
closing ""
