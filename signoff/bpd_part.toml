include = "signoff/bpd_part.limits.toml"
design = "designs/bpd_part.json"
patience = 2
related_clocks = [["clk_smp", "clk_rpt"]]

[files]
synth = "build/bpd_part/1_synth.v"
odb = "build/bpd_part/8_final.odb"
gds = "build/bpd_part/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bpd_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpd_part.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
[[timing.port]]
name = ["smp_*", "cfg_uw*", "cfg_scale*", "cfg_clock_en"]
modes = ["func"]
input_ns = [-0.1, 4.7]

[[timing.port]]
name = ["cfg_carrier_en*"]
modes = ["func"]
input_ns = [-0.5, 3.6]

[[timing.port]]
name = ["det_*"]
modes = ["func"]
output_ns = [-0.1, 4.6]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [-0.3, 8.4]
output_ns = [-0.3, 8.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-1.1, 24.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-1.1, 16.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [-1.1, 15.0]

[[timing.port]]
name = ["smp_*", "cfg_uw*", "cfg_scale*", "cfg_clock_en", "det_*"]
modes = ["shift"]
input_ns = [-0.1, 15.0]
output_ns = [-0.1, 15.0]

[[timing.port]]
name = ["cfg_carrier_en*"]
modes = ["shift"]
input_ns = [-0.5, 15.0]

[[timing.port]]
name = ["rd_*"]
modes = ["shift"]
input_ns = [-0.3, 15.0]
output_ns = [-0.3, 15.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "raw reset from the top, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers pass the raw reset straight to the registers, which the tester holds inactive while shifting"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the floorplan and placement stages"

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, one at each change of clock tree and one ahead of each scan output"
