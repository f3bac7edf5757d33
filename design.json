{
  "top": "kalymnos_vlc",
  "files": [
    "rtl/kvlc_pkg.sv",
    "rtl/kvlc_sync.sv",
    "rtl/kvlc_reset_sync.sv",
    "rtl/kvlc_clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/kvlc_scan_addr.sv",
    "rtl/kvlc_bank_ctrl.sv",
    "rtl/kvlc_classify.sv",
    "rtl/kvlc_codebook.sv",
    "rtl/kvlc_encode.sv",
    "rtl/kvlc_packer.sv",
    "rtl/kvlc_ring_ctrl.sv",
    "rtl/kvlc_size_report.sv",
    "rtl/kvlc_lane.sv",
    "rtl/kvlc_counter.sv",
    "rtl/kvlc_dist.sv",
    "rtl/kvlc_asm.sv",
    "rtl/kvlc_revision_bit.sv",
    "rtl/kvlc_apb.sv",
    "rtl/kvlc_cdc.sv",
    "rtl/kalymnos_vlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    }
  ],
  "bench": {
    "top": "kvlc_tb",
    "files": [
      "tb/kvlc_model.sv",
      "tb/kvlc_stimulus.sv",
      "tb/kvlc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=hold",
      "+test=errors",
      "+test=restart",
      "+test=extremes",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=config",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/kvlc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kalymnos_vlc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}