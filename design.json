{
  "top": "bpd_top",
  "files": [
    "rtl/common/bpd_pkg.sv",
    "rtl/common/bpd_clock_gate.sv",
    "rtl/common/bpd_clock_mux.sv",
    "rtl/common/bpd_lockup_latch.sv",
    "rtl/common/bpd_reset_sync.sv",
    "rtl/common/bpd_sram_512x64.sv",
    "rtl/common/bpd_sram_64x64.sv",
    "rtl/common/bpd_sram_tp512x32.sv",
    "rtl/common/bpd_sync.sv",
    "rtl/part/bpd_cfar.sv",
    "rtl/part/bpd_history.sv",
    "rtl/part/bpd_input.sv",
    "rtl/part/bpd_part.sv",
    "rtl/part/bpd_segcorr.sv",
    "rtl/part/bpd_transform.sv",
    "rtl/part/bpd_window.sv",
    "rtl/top/bpd_apb.sv",
    "rtl/top/bpd_ingest.sv",
    "rtl/top/bpd_matcher.sv",
    "rtl/top/bpd_ncr.sv",
    "rtl/top/bpd_relay.sv",
    "rtl/top/bpd_report.sv",
    "rtl/top/bpd_timeplan.sv",
    "rtl/top/bpd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_rpt",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ncr",
      "period_ns": 37.03,
      "target_ns": 37.03
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ncr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpd_top_tb",
    "files": [
      "tb/bpd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=gating",
      "+test=resets",
      "+test=queue",
      "+test=overrun",
      "+test=registers",
      "+test=edges",
      "+test=timer",
      "+test=capture",
      "+test=restart",
      "+test=skip"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpd_top_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "bpd_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bpd_top.func.sdc",
      "constraints/bpd_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "burst_report_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
