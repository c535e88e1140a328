{
  "top": "ibfb_channel",
  "files": [
    "rtl/ibfb_pkg.sv",
    "rtl/ibfb_sram_2p.sv",
    "rtl/ibfb_clock_gate.sv",
    "rtl/ibfb_reset_sync.sv",
    "rtl/ibfb_prefix_adder.sv",
    "rtl/ibfb_carry_save.sv",
    "rtl/ibfb_multiplier.sv",
    "rtl/ibfb_priming.sv",
    "rtl/ibfb_combiner.sv",
    "rtl/ibfb_filter.sv",
    "rtl/ibfb_notch.sv",
    "rtl/ibfb_gain.sv",
    "rtl/ibfb_coeff.sv",
    "rtl/ibfb_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ibfb_channel_tb",
    "files": [
      "tb/ibfb_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/channel_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=swap",
      "+test=breaks",
      "+test=invalid",
      "+test=notch_offsets",
      "+test=history",
      "+test=saturation",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/g128/ibfb_channel.settings.tcl",
    "sdc": [
      "constraints/g128/ibfb_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
