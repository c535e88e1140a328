{
  "top": "ibfb",
  "files": [
    "build/eco/source/rtl/ibfb_pkg.sv",
    "build/eco/source/rtl/ibfb_sram_2p.sv",
    "build/eco/source/rtl/ibfb_clock_gate.sv",
    "build/eco/source/rtl/ibfb_reset_sync.sv",
    "build/eco/source/rtl/ibfb_prefix_adder.sv",
    "build/eco/source/rtl/ibfb_carry_save.sv",
    "build/eco/source/rtl/ibfb_multiplier.sv",
    "build/eco/source/rtl/ibfb_priming.sv",
    "build/eco/source/rtl/ibfb_combiner.sv",
    "build/eco/source/rtl/ibfb_filter.sv",
    "build/eco/source/rtl/ibfb_notch.sv",
    "build/eco/source/rtl/ibfb_gain.sv",
    "build/eco/source/rtl/ibfb_coeff.sv",
    "build/eco/source/rtl/ibfb_channel.sv",
    "build/eco/source/rtl/ibfb_sync.sv",
    "build/eco/source/rtl/ibfb_clock_mux.sv",
    "build/eco/source/rtl/ibfb_clocking.sv",
    "build/eco/source/rtl/ibfb_align.sv",
    "build/eco/source/rtl/ibfb_sequencer.sv",
    "build/eco/source/rtl/ibfb_ahb.sv",
    "build/eco/source/rtl/ibfb_bridge.sv",
    "build/eco/source/rtl/ibfb_observe.sv",
    "build/eco/source/rtl/ibfb_kick_out.sv",
    "build/eco/source/rtl/ibfb.sv"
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
      "build/eco/source/tb/ahb_master.sv",
      "build/eco/source/tb/ibfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/source/tests/cases",
      "+test=align +cases=build/eco/source/tests/cases",
      "+test=notch_offsets +cases=build/eco/source/tests/cases",
      "+test=history +cases=build/eco/source/tests/cases",
      "+test=swap +cases=build/eco/source/tests/cases",
      "+test=markers +cases=build/eco/source/tests/cases",
      "+test=invalid +cases=build/eco/source/tests/cases",
      "+test=saturation +cases=build/eco/source/tests/cases",
      "+test=ahb +cases=build/eco/source/tests/cases",
      "+test=reset_smp +cases=build/eco/source/tests/cases",
      "+test=reset_ahb +cases=build/eco/source/tests/cases",
      "+test=kick_enable +cases=build/eco/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/ibfb_model.py",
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
