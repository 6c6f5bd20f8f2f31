# CLOCKS
create_clock -name clk_smp -period 8.68 [get_ports clk_smp]
# Divided by two at chip level. Exactly twice the period with the rising edges aligned, so the hand-offs are timed 2:1.
create_clock -name clk_rpt -period 17.36 -waveform {0 8.68} [get_ports clk_rpt]

set_clock_uncertainty -setup 0.261 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.521 [get_clocks clk_rpt]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rpt]

# The two pins may lie 0.15 ns apart at chip level, either way, so the hand-offs carry that on top of 3%.
# Hold also carries the top's spread between the two clocks at the partition's pins, up to 0.3 ns at the fast corner.
set_clock_uncertainty -setup 0.671 -from [get_clocks clk_smp] -to [get_clocks clk_rpt]
set_clock_uncertainty -setup 0.411 -from [get_clocks clk_rpt] -to [get_clocks clk_smp]
set_clock_uncertainty -hold 0.500 -from [get_clocks clk_smp] -to [get_clocks clk_rpt]
set_clock_uncertainty -hold 0.500 -from [get_clocks clk_rpt] -to [get_clocks clk_smp]

# MODE
# Functional mode: every root mux passes its own clock and the scan flops take D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLES, SETTINGS AND DETECTIONS
# The top pads these ports on its own side, so the minimums ask the partition for no hold delay and the maximums take the top's padding.
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 4.7 [get_ports {smp_* cfg_uw* cfg_scale* cfg_clock_en}]
set_input_delay {*}$outside -min -0.1 [get_ports {smp_* cfg_uw* cfg_scale* cfg_clock_en}]
set_input_delay {*}$outside -max 3.6 [get_ports cfg_carrier_en*]
set_input_delay {*}$outside -min -0.5 [get_ports cfg_carrier_en*]
set_output_delay {*}$outside -max 4.6 [get_ports det_*]
set_output_delay {*}$outside -min -0.1 [get_ports det_*]

# READOUT
set outside [at_mean_arrival clk_rpt]
set_input_delay {*}$outside -max 8.4 [get_ports {rd_req rd_addr*}]
set_input_delay {*}$outside -min -0.3 [get_ports {rd_req rd_addr*}]
set_output_delay {*}$outside -max 8.4 [get_ports {rd_data* rd_valid}]
set_output_delay {*}$outside -min -0.3 [get_ports {rd_data* rd_valid}]

# SCAN PORTS
# scan_en is held at 0, so no scan flop takes its scan input and the chain
# ends carry nothing here. They are bounded to one sample period like the
# top's, because a chain may start or end on either clock, and the step into
# scan_in leaves the previous partition's lock-up latch at the falling edge.
# The zero delay on clk_smp only gives the chain heads a start, and the bound
# below takes the place of its setup check.
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside 0.0 [get_ports scan_in*]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 8.68 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# RESET
# rst_n is asynchronous and feeds only the reset synchronizers. Its wire is bounded to one sample period, and release is left to the synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
