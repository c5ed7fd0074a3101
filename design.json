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
      "+test=traffic +seed=11 +phase_ns=7.7",
      "+test=regions +seed=12 +phase_ns=13.9",
      "+test=frames +seed=13 +phase_ns=1.3",
      "+test=thresholds +seed=14 +phase_ns=17.2",
      "+test=fifo_full +seed=15 +phase_ns=11.6",
      "+test=registers +seed=16 +phase_ns=5.5",
      "+test=core_reset +seed=17 +phase_ns=15.4",
      "+test=apb_reset +seed=18 +phase_ns=11.1",
      "+test=reset_sweep +seed=19 +phase_ns=9.4 +verilator+rand+reset+2",
      "+test=labels +seed=20 +phase_ns=6.2 +verilator+rand+reset+2 +verilator+seed+20",
      "+test=search_edges +seed=21 +phase_ns=4.7"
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
