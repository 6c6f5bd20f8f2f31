# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE
# Shift mode: every root mux passes scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 24.5 [get_ports scan_in*]
set_input_delay {*}$outside -min -1.1 [get_ports scan_in*]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -1.1 [get_ports scan_out*]

# OTHER PORTS
# The scan flops check D in shift mode too, so the functional ports are timed against scan_clk as well. They keep their functional minimums, so that shift asks for no hold padding of its own.
set_input_delay {*}$outside -max 15.0 [get_ports {scan_en smp_* cfg_* rd_req rd_addr*}]
set_input_delay {*}$outside -min -1.1 [get_ports scan_en]
set_input_delay {*}$outside -min -0.1 [get_ports {smp_* cfg_uw* cfg_scale* cfg_clock_en}]
set_input_delay {*}$outside -min -0.5 [get_ports cfg_carrier_en*]
set_input_delay {*}$outside -min -0.3 [get_ports {rd_req rd_addr*}]
set_output_delay {*}$outside -max 15.0 [get_ports {det_* rd_data* rd_valid}]
set_output_delay {*}$outside -min -0.1 [get_ports det_*]
set_output_delay {*}$outside -min -0.3 [get_ports {rd_data* rd_valid}]

# RESET
# rst_n is asynchronous. In shift mode the reset synchronizers pass it straight to the registers, and the tester holds it inactive while shifting, so it keeps its functional bound with no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
