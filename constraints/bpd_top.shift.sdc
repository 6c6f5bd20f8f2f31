# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE
# Shift mode: every root mux passes scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low while shifting. The partitions are timed here by their functional views, whose clock pins would otherwise take these ports as running clocks.
set_case_analysis 0 [get_ports {clk_smp clk_rpt pclk clk_ncr}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives and samples every port in shift mode. The scan flops check D here too, so the functional ports are timed as well, with their functional minimums.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in* scan_en s_smp_* rd*_req rd*_addr* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.4 [get_ports s_smp_*]
set_input_delay {*}$outside -min 0.8 [get_ports {rd*_req rd*_addr*}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out* rd*_data* rd*_valid m_rpt_* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out* m_rpt_* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.8 [get_ports {rd*_data* rd*_valid}]

# RESETS
# The three resets are asynchronous. In shift mode the reset synchronizers pass them straight to the registers, and the tester holds them inactive while shifting, so they keep their functional bounds with no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_max_delay 37.03 -ignore_clock_latency -from [get_ports rst_ncr_n]
set_false_path -hold -from [get_ports {rst_n presetn rst_ncr_n}]
