{
  "top": "sirtaki_duc",
  "files": [
    "build/change/source/rtl/duc_pkg.sv",
    "build/change/source/rtl/sync_bit.sv",
    "build/change/source/rtl/reset_sync.sv",
    "build/change/source/rtl/reset_region.sv",
    "build/change/source/rtl/reset_handoff.sv",
    "build/change/source/rtl/clock_gate.sv",
    "build/change/source/rtl/sram_1024x64.sv",
    "build/change/source/rtl/sram_512x32.sv",
    "build/change/source/rtl/difi_parser.sv",
    "build/change/source/rtl/playout_buffer.sv",
    "build/change/source/rtl/sample_crossing.sv",
    "build/change/source/rtl/ahb_regs.sv",
    "build/change/source/rtl/reg_bridge.sv",
    "build/change/source/rtl/dsp_regs.sv",
    "build/change/source/rtl/clock_monitor.sv",
    "build/change/source/rtl/time_snapshot.sv",
    "build/change/source/rtl/ref_timebase.sv",
    "build/change/source/rtl/dsp_timebase.sv",
    "build/change/source/rtl/carrier_clock_ctrl.sv",
    "build/change/source/rtl/scheduler.sv",
    "build/change/source/rtl/resampler.sv",
    "build/change/source/rtl/rate_loop.sv",
    "build/change/source/rtl/cic_interp.sv",
    "build/change/source/rtl/nco_mixer.sv",
    "build/change/source/rtl/carrier_branch.sv",
    "build/change/source/rtl/if_summer.sv",
    "build/change/source/rtl/sirtaki_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ref",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ref_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sirtaki_duc_tb",
    "files": [
      "build/change/source/tb/ahb_master.sv",
      "build/change/source/tb/axis_source.sv",
      "build/change/source/tb/sirtaki_duc_tb.sv"
    ],
    "inc": [
      "build/change/source/tb"
    ],
    "data": [
      "build/change/source/tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=parser",
      "+test=registers",
      "+test=rate_loop +dsp_ppm=100 +cases=build/change/source/tests/cases",
      "+test=reset_fab",
      "+test=reset_dsp",
      "+test=reset_ref",
      "+test=stop_carrier",
      "+test=stop_dsp",
      "+test=stop_ref",
      "+test=holdover +dsp_ppm=-700"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/duc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
