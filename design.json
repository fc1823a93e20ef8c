{
  "top": "nsg",
  "files": [
    "rtl/nsg_clock_gate.sv",
    "rtl/nsg_sync.sv",
    "rtl/nsg_sram_256x64.sv",
    "rtl/nsg_sram_256x32.sv",
    "rtl/nsg_sram_256x48.sv",
    "rtl/nsg_sram_1024x32.sv",
    "rtl/nsg_sram_1024x16.sv",
    "rtl/nsg_icdf.sv",
    "rtl/nsg_lane.sv",
    "rtl/nsg_section.sv",
    "rtl/nsg_shaper.sv",
    "rtl/nsg_mixer.sv",
    "rtl/nsg_markov.sv",
    "rtl/nsg_classa.sv",
    "rtl/nsg_burst.sv",
    "rtl/nsg_envelope.sv",
    "rtl/nsg_reset_smp.sv",
    "rtl/nsg_ctrl.sv",
    "rtl/nsg_cdc.sv",
    "rtl/nsg_ahb.sv",
    "rtl/nsg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fab",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nsg_tb",
    "files": [
      "model/nsg_model.sv",
      "tb/nsg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=tables",
      "+test=latency",
      "+test=band_window",
      "+test=markov",
      "+test=envelope",
      "+test=commit",
      "+test=resets_smp +seed=1",
      "+test=resets_fab +seed=2",
      "+test=resets_both +seed=3",
      "+test=workload",
      "+test=lanes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nsg_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/nsg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}