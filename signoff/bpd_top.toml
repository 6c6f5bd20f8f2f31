include = "signoff/bpd_top.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_smp", "clk_rpt"]]

# DRC DECKS
# The kit deck's extra rules are left out at the top, as a release run over
# 10,000 cells leaves them out. With them the top's DRC alone took 8,747 s
# (run 021), which puts make signoff from an empty build over its 5.5 hour
# bound. The main rules (front end, back end and wells) run in full;
# the partition's sign-off runs the extra rules on its own GDS.
[decks]
extra_rules = false

[files]
synth = "build/bpd_top/1_synth.v"
odb = "build/bpd_top/8_final.odb"
gds = "build/bpd_top/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpd_top.shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "bpd_part"
lef = "build/bpd_part/views/bpd_part.lef"
gds = "build/bpd_part/8_final.gds"
lib = { slow = "build/bpd_part/views/bpd_part_slow.lib", typical = "build/bpd_part/views/bpd_part_typ.lib", fast = "build/bpd_part/views/bpd_part_fast.lib" }

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "m_rpt_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["s_smp_*"]
modes = ["shift"]
input_ns = [0.4, 10.0]

[[timing.port]]
name = ["rd*"]
modes = ["shift"]
input_ns = [0.8, 10.0]
output_ns = [0.8, 10.0]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "each partition takes rst_n raw and releases it through synchronizers of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part0.scan_in"]
modes = ["func"]
reason = "the chain inputs feed only partition 0's chain heads; scan_en is held at 0 in func mode, so no flop takes them there"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "rst_ncr_n"]
modes = ["func"]
reason = "raw resets from outside, each released through a synchronizer in every clock domain it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "rst_ncr_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers pass the raw resets straight to the registers, which the tester holds inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.copy_request"]
reason = "APB access and page state requests, raised on pclk and synchronized into clk_smp"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_smp", "u_apb.copy_ack_smp"]
reason = "acknowledges of the two handshakes, synchronized back into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ncr.*"]
to = ["u_ncr.u_sync.*"]
reason = "NCR count in Gray code, so that one bit changes per clk_ncr cycle. Synthesis may name a bit after the binary count"

[[crossing]]
scheme = "static"
from = ["u_timeplan.valid_bits*"]
reason = "valid bits of the plan entries, written on pclk beside the plan macro's port A and read on clk_smp only for the active or pending page. Plan writes to those pages are refused, so the bits read never change (interface specification, Plan entry)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hs_*", "*page_sw_page"]
reason = "access index, direction and write data, held on pclk from before the request rises until its acknowledge is seen, and used in clk_smp only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.smp_rdata", "u_apb.smp_error", "u_apb.smp_page_state"]
reason = "read data, error and page state, held on clk_smp while the acknowledge is up, and taken on pclk only under the synchronized acknowledge"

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
reason = "lock-up latches of the scan chains, one at each change of clock tree"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the APB slave decodes word addresses only and counts the access phase itself from the setup phase, as the interface specification says (APB)"

[[allow]]
what = "constant_output"
names = ["m_rpt_tdata[47]", "m_rpt_tdata[46]", "m_rpt_tdata[45]", "m_rpt_tdata[44]", "m_rpt_tdata[43]"]
reason = "reserved bits of the report word, which the interface specification drives low"
