{
  "top": "sirtaki_duc",
  "files": [
    "rtl/duc_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_region.sv",
    "rtl/reset_handoff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/difi_parser.sv",
    "rtl/playout_buffer.sv",
    "rtl/sample_crossing.sv",
    "rtl/ahb_regs.sv",
    "rtl/reg_bridge.sv",
    "rtl/dsp_regs.sv",
    "rtl/clock_monitor.sv",
    "rtl/time_snapshot.sv",
    "rtl/ref_timebase.sv",
    "rtl/dsp_timebase.sv",
    "rtl/carrier_clock_ctrl.sv",
    "rtl/scheduler.sv",
    "rtl/resampler.sv",
    "rtl/rate_loop.sv",
    "rtl/cic_interp.sv",
    "rtl/nco_mixer.sv",
    "rtl/carrier_branch.sv",
    "rtl/if_summer.sv",
    "rtl/sirtaki_duc.sv"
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
      "tb/ahb_master.sv",
      "tb/axis_source.sv",
      "tb/sirtaki_duc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
      "+test=rate_loop +dsp_ppm=100 +cases=tests/cases",
      "+test=reset_fab",
      "+test=reset_dsp",
      "+test=reset_ref",
      "+test=stop_carrier",
      "+test=stop_dsp",
      "+test=stop_ref",
      "+test=holdover +dsp_ppm=-700"
    ],
    "repair_plusargs": [
      "+test=repair +repair=ahb_reset",
      "+test=repair +repair=ahb_reset +ahb_first_edge=0",
      "+test=repair +repair=ref_bridge",
      "+test=repair +repair=dsp_bridge",
      "+test=repair +repair=dsp_stop_report",
      "+test=repair +repair=ref_stop_report",
      "+test=repair +repair=late_skip",
      "+test=repair +repair=stop_restart",
      "+test=repair +repair=lost_tick",
      "+test=repair +repair=period_write",
      "+test=repair +repair=carrier_counts",
      "+test=repair +repair=ahb_reset_early",
      "+test=repair +repair=ref_stop_return",
      "+test=repair +repair=ref_stop_in_reset",
      "+test=repair +repair=dsp_stop_return",
      "+test=repair +repair=lost_tick_reset",
      "+test=repair +repair=ahb_power_up +start_ones",
      "+test=repair +repair=ahb_power_up +start_ones +power_up_order=fab_first",
      "+test=repair +repair=ahb_power_up +start_ones +power_up_order=fab_last",
      "+test=repair +repair=ahb_all_reset"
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
