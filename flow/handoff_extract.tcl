source flow/common.tcl

set dir $::env(HANDOFF_DIR)
file mkdir $dir
read_db $out/8_final.odb

# EXTRACTION
# The kit flow's rules give the nominal figures, which are the typical
# corner. Sign-off scales them by 1.12 at the slow corner and 0.88 at the
# fast one, and each adjust_rc scales the values as extracted.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $dir/${level}_$corner.spef
}

# write_spef writes nothing, and says so only in a note, when the layout has
# no routed wire.
foreach corner {typ slow fast} {
  set file $dir/${level}_$corner.spef
  if {![file exists $file] || [file size $file] == 0} {
    puts "handoff_extract: no parasitics written for $corner from $out/8_final.odb"
    exit 1
  }
}
