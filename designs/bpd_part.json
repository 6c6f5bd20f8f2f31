{
  "top": "bpd_part",
  "files": [
    "rtl/common/bpd_pkg.sv",
    "rtl/common/bpd_clock_mux.sv",
    "rtl/common/bpd_clock_gate.sv",
    "rtl/common/bpd_reset_sync.sv",
    "rtl/common/bpd_sync.sv",
    "rtl/common/bpd_lockup_latch.sv",
    "rtl/common/bpd_sram_64x64.sv",
    "rtl/common/bpd_sram_512x64.sv",
    "rtl/part/bpd_input.sv",
    "rtl/part/bpd_window.sv",
    "rtl/part/bpd_segcorr.sv",
    "rtl/part/bpd_transform.sv",
    "rtl/part/bpd_cfar.sv",
    "rtl/part/bpd_history.sv",
    "rtl/part/bpd_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "clk_rpt", "period_ns": 17.36, "target_ns": 17.36},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "bpd_part_tb",
    "files": ["tb/bpd_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases/part"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=reset", "+test=gating", "+test=carrier_en", "+test=overflow", "+test=stop", "+test=scan"]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpd_part_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/bpd_part.func.sdc", "constraints/bpd_part.shift.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
