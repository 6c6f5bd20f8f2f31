yosys -import
package require json

set level $::env(LEVEL)
set out $::env(BUILD_DIR)/$level
set kit $::env(KIT)
source flow/settings/$level.tcl
file mkdir $out

set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle

# KIT CELLS AND MACROS
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $cell_lib
# Every SRAM that the file list names is read, also those inside a block
# that stays a black box here.
set blackboxes {}
foreach macro [dict get $design macros] {
  set view $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  if {[file exists $view]} {
    read_liberty -lib $view
    lappend blackboxes --blackboxed-module $macro
  }
}
foreach block $blocks {
  lappend blackboxes --blackboxed-module $block
}

# RTL
set includes {}
foreach dir [dict get $design inc] {
  lappend includes -I $dir
}
read_slang -D SYNTHESIS --keep-hierarchy --top [dict get $design top] \
  {*}$includes {*}$blackboxes {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -run :fine
opt -purge
synth -top $top -run fine:check

# Flops are named after the registers they hold, so that paths can be read.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# TECHNOLOGY MAPPING
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Area script of the stock flow: it maps for delay with area recovery, and
# gave faster logic on this kit than the default delay script.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $abc_period_ps -script $abc_script

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# BLOCK PARAMETERS
# The black box of a block keeps the block's local parameters on each
# instance, which the netlist readers of OpenROAD refuse.
foreach block $blocks {
  set listing [tee -q -s result.string dump t:$block]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\w+)} $listing] {
    setparam -unset $name t:$block
  }
}

# NETLIST AND REPORTS
tee -o $out/synth_check.txt check -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

setattr -mod -unset keep_hierarchy
flatten
tee -o $out/synth_stat.txt stat -liberty $cell_lib
tee -q -o $out/synth_stat.json stat -json -liberty $cell_lib
