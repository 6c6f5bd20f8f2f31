source flow/common.tcl

set mode $::env(MODE)
set dir $::env(HANDOFF_DIR)
set corners {slow typ fast}
set committed constraints/$level.$mode.sdc
set resolved $dir/$level.$mode.sdc
set record $out/handoff_$mode.slack

read_db $out/8_final.odb
read_timing $corners {}
foreach corner $corners {
  read_spef -corner $corner $dir/${level}_$corner.spef
}
set ::clock_tree_built 1

# Worst setup and hold slack at each corner, over all paths and over the
# paths from inputs and to outputs, which the port budgets bound.
proc worst_slacks {} {
  global corners
  set slacks {}
  foreach corner $corners {
    foreach side {max min} {
      foreach {name ends} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
        set paths [find_timing_paths -scenes $corner -path_delay $side {*}$ends -group_path_count 1]
        set worst none
        if {[llength $paths]} {
          set worst [format %.4f [expr {[tcl::mathfunc::min {*}[lmap path $paths {$path slack}]] * 1e9}]]
        }
        lappend slacks "$corner $side $name $worst"
      }
    }
  }
  return [join $slacks \n]
}

# CHECK
# The second session reads the hand-off SDC alone, with no clock arrival
# procs loaded, and must time the layout exactly as the committed SDC did.
if {[info exists ::env(SDC_CHECK)]} {
  read_sdc $resolved
  set expected [read [set handle [open $record]]][close $handle]
  set seen [worst_slacks]
  if {$seen ne [string trim $expected]} {
    puts "handoff_sdc: $resolved times the layout differently"
    puts "committed SDC:\n$expected"
    puts "hand-off SDC:\n$seen"
    exit 1
  }
  puts "handoff_sdc: $resolved times the layout as the committed SDC does"
  exit 0
}

# RESOLVE
# The committed SDC counts port budgets from the register nearest the mean
# clock arrival, found at run time by the sign-off command's procs. The
# hand-off SDC names that register's clock pin instead, chosen over all
# three corners, so that it reads in any STA with the hand-off netlist and
# SPEF.
read_constraints $mode
set handle [open $committed]
set text [read $handle]
close $handle

set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^source .*/sdc\.tcl$} $line]} {
    lappend lines "# The clock trees are built, so clocks are propagated and port delays count"
    lappend lines "# from the clock pin of the register nearest each clock's mean arrival."
    lappend lines "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^(.*)\[at_mean_arrival (\S+)\](.*)$} $line -> before clock after]} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      puts "handoff_sdc: $clock has no built tree in $out/8_final.odb"
      exit 1
    }
    set pin [get_full_name [lindex $words 3]]
    set line "$before\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]$after"
  }
  if {[string match *at_mean_arrival* $line] || [string match *mean_clock_arrival* $line]} {
    puts "handoff_sdc: cannot resolve '$line'"
    exit 1
  }
  lappend lines $line
}

set handle [open $resolved w]
puts $handle [join $lines \n]
close $handle
set handle [open $record w]
puts $handle [worst_slacks]
close $handle
puts "handoff_sdc: wrote $resolved"
