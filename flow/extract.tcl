source flow/common.tcl

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the SPEF.
read_db $out/$::env(STAGE).odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/$::env(STAGE).spef
