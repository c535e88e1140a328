{
  "top": "ibfb",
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
    "rtl/ibfb_channel.sv",
    "rtl/ibfb_sync.sv",
    "rtl/ibfb_clock_mux.sv",
    "rtl/ibfb_clocking.sv",
    "rtl/ibfb_align.sv",
    "rtl/ibfb_sequencer.sv",
    "rtl/ibfb_ahb.sv",
    "rtl/ibfb_bridge.sv",
    "rtl/ibfb_observe.sv",
    "rtl/ibfb_kick_out.sv",
    "rtl/ibfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_ahb",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibfb_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/ibfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=notch_offsets",
      "+test=history",
      "+test=swap",
      "+test=markers",
      "+test=invalid",
      "+test=saturation",
      "+test=power_up_ahb",
      "+test=reset_smp_bridge",
      "+test=reset_ahb_bridge",
      "+test=kick_enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ibfb_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/g128/ibfb.settings.tcl",
    "sdc": [
      "constraints/g128/ibfb.func.sdc"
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
