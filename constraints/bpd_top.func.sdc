# CLOCKS
create_clock -name clk_smp -period 8.68 [get_ports clk_smp]
# Divided by two at chip level. Exactly twice the period with the rising edges aligned, so the hand-offs are timed 2:1.
create_clock -name clk_rpt -period 17.36 -waveform {0 8.68} [get_ports clk_rpt]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name clk_ncr -period 37.03 [get_ports clk_ncr]

set_clock_uncertainty -setup 0.261 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.521 [get_clocks clk_rpt]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rpt]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]
set_clock_uncertainty -setup 1.111 [get_clocks clk_ncr]
set_clock_uncertainty -hold 0.050 [get_clocks clk_ncr]

# The two pins may lie 0.15 ns apart at chip level, either way, so the hand-offs carry that on top of 3%.
set_clock_uncertainty -setup 0.671 -from [get_clocks clk_smp] -to [get_clocks clk_rpt]
set_clock_uncertainty -setup 0.411 -from [get_clocks clk_rpt] -to [get_clocks clk_smp]
set_clock_uncertainty -hold 0.200 -from [get_clocks clk_smp] -to [get_clocks clk_rpt]
set_clock_uncertainty -hold 0.200 -from [get_clocks clk_rpt] -to [get_clocks clk_smp]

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

# CHANNELIZER
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 3.9 [get_ports s_smp_*]
set_input_delay {*}$outside -min 0.4 [get_ports s_smp_*]

# READOUT AND REPORTS
set outside [at_mean_arrival clk_rpt]
set_input_delay {*}$outside -max 6.9 [get_ports {rd*_req rd*_addr*}]
set_input_delay {*}$outside -min 0.8 [get_ports {rd*_req rd*_addr*}]
set_output_delay {*}$outside -max 6.9 [get_ports {rd*_data* rd*_valid}]
set_output_delay {*}$outside -min 0.8 [get_ports {rd*_data* rd*_valid}]
set_output_delay {*}$outside -max 7.8 [get_ports m_rpt_*]
set_output_delay {*}$outside -min 0.0 [get_ports m_rpt_*]

# PARTITION NORTH PINS
# The partitions leave the hold padding of smp_*, cfg_* and det_* to the top. Each segment between a relay register and a partition pin must take at least 1.05 ns at the fast corner (0.65 ns for cfg_carrier_en), and the delay cells for it go in the strip.

# APB
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# APB HANDSHAKES
# pclk and clk_smp are asynchronous. Requests and acknowledges pass through synchronizers and the data they qualify is held meanwhile, so every path is bounded to one sample period and hold is left to the handshake.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_smp]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks pclk]

# NCR TIME
# The NCR count crosses into clk_smp as Gray code. Bounding it to one sample period keeps the bits of one count together at the synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ncr] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_ncr] -to [get_clocks clk_smp]

# SCAN CHAIN STEPS
# The chain that holds the pclk and clk_ncr registers steps from clk_smp to pclk and from pclk to clk_ncr at lock-up latches. scan_en is held at 0, so no flop takes these steps here. The first step falls under the APB bound above, and the second is bounded like an asynchronous pin.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_ncr]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_ncr]

# PARTITION CHAIN STEPS
# Each partition's chains end in lock-up latches, open while the partition's clock is low, and feed the next partition's scan inputs or, from partition 3, the top's own chains in the column 5 to 7 mm away. scan_en is held at 0, so no flop takes these steps here. They are bounded to one sample period like the chain ports; hold keeps its check.
set_max_delay 8.68 -ignore_clock_latency -through [get_pins {u_part*/scan_out*}]

# SCAN PORTS
# scan_en is held at 0, so no scan flop takes its scan input and the chain ends carry nothing here. They are bounded to one sample period like asynchronous pins, because a chain may start on any clock.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 8.68 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# RESETS
# The three resets are asynchronous and feed only reset synchronizers. Each is bounded to one period of the fastest clock it releases, and release is left to the synchronizers.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_max_delay 37.03 -ignore_clock_latency -from [get_ports rst_ncr_n]
set_false_path -hold -from [get_ports {rst_n presetn rst_ncr_n}]
