# The partition's read request register is reached only from rd_req and cfg_clock_en, so without
# their input delays it is exactly one unconstrained endpoint.
unset_input_delay -clock clk_rpt [get_ports rd_req]
unset_input_delay -clock clk_smp [get_ports cfg_clock_en]
