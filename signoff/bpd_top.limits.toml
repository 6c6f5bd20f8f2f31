kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_rpt"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.521]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_ncr"
modes = ["func"]
period_ns = 37.03
uncertainty_ns = [0.05, 1.111]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["s_smp_*"]
modes = ["func"]
input_ns = [0.4, 3.9]

[[timing.port]]
name = ["rd*"]
modes = ["func"]
input_ns = [0.8, 6.9]
output_ns = [0.8, 6.9]

[[timing.port]]
name = ["m_rpt_*"]
modes = ["func"]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "burst_report_ratio"
value = "bench_reported_bursts / bench_planned_bursts"
min = 1.0
max = 1.0

[[goal]]
figure = "die_area_um2"
max = 7000000
