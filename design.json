{
  "top": "segmenter",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/pixel_input.sv",
    "rtl/line_buffer_site.sv",
    "rtl/horizontal_lags.sv",
    "rtl/texture_energy.sv",
    "rtl/accumulator.sv",
    "rtl/classifier.sv",
    "rtl/region_labeler.sv",
    "rtl/record_output.sv",
    "rtl/apb_registers.sv",
    "rtl/core_settings.sv",
    "rtl/segmenter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
    "top": "segmenter_tb",
    "files": [
      "tb/segmenter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +phase_ns=3.1",
      "+test=traffic,window_shapes +seed=11,22 +phase_ns=7.7,8.3",
      "+test=regions,window_labels +seed=12,26 +phase_ns=13.9,16.7",
      "+test=frames,window_line +seed=13,23 +phase_ns=1.3,2.9",
      "+test=thresholds,window_swap +seed=14,28 +phase_ns=17.2,12.5",
      "+test=fifo_full,window_fifo +seed=15,27 +phase_ns=11.6,3.8",
      "+test=registers,window_empty +seed=16,25 +phase_ns=5.5,10.4",
      "+test=core_reset,window_extreme_low +seed=17,24 +phase_ns=15.4,14.6",
      "+test=apb_reset,window_extreme_high +seed=18,29 +phase_ns=11.1,6.9",
      "+test=reset_sweep +seed=19 +phase_ns=9.4 +verilator+rand+reset+2",
      "+test=labels +seed=20 +phase_ns=6.2 +verilator+rand+reset+2 +verilator+seed+20",
      "+test=search_edges,frame_starts +seed=21,30 +phase_ns=4.7,5.9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/segmenter_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
