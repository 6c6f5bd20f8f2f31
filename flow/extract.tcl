source flow/common.tcl

read_db $out/7_route.odb

# EXTRACTION
# Sign-off scales the kit's nominal extraction by 1.12 at the slow corner and
# 0.88 at the fast one, so the ECO at finish reads the same. This runs in a
# session of its own, because a detailed route after an extraction in the
# same session stopped at once on wires that it read as diagonal (DRT-1010,
# run 021). Each adjust_rc scales the values as extracted, not as last
# adjusted.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/7_route_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/7_route_fast.spef
