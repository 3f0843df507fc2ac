{
  "top": "algedi_sdc",
  "files": [
    "rtl/sdc_sync2.sv",
    "rtl/sdc_reset_sync.sv",
    "rtl/sdc_clock_gate.sv",
    "rtl/sdc_sram_256x128.sv",
    "rtl/sdc_sram_64x256.sv",
    "rtl/sdc_data_bank.sv",
    "rtl/sdc_return_path.sv",
    "rtl/sdc_register_block.sv",
    "rtl/sdc_request_queue.sv",
    "rtl/sdc_arbiter.sv",
    "rtl/sdc_tag_pipeline.sv",
    "rtl/sdc_miss_table.sv",
    "rtl/sdc_fill_path.sv",
    "rtl/algedi_sdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "algedi_sdc_tb",
    "files": [
      "tb/sdc_reference_model.sv",
      "tb/algedi_sdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2 +lines=600 +sets=128 +l2_ready_pct=40 +l2_latency_max=120 +credits_min=2 +credits_max=6 +credit_delay=10 +valid_pct=50",
      "+test=random +seed=3 +lines=12 +sets=3 +merge_gap=20 +credits_min=2 +credits_max=3",
      "+test=peak",
      "+test=power_virus",
      "+test=resets",
      "+test=directed_a",
      "+test=directed_b",
      "+test=directed_c",
      "+test=directed_d",
      "+test=directed_e",
      "+test=hang"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sdc_reference_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/algedi_sdc_func.sdc"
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