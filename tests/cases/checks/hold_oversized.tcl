read_db $::env(PLACED)

# Delay cells named as the hold repair names them, about a fifth of the cell area
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create $block $master hold[expr {900000 + $index}]
}

write_db $::env(OUT)
