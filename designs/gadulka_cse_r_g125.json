{
  "top": "gadulka_cse",
  "files": [
    "rtl/cse_sync.v",
    "rtl/cse_clock_gate.v",
    "rtl/cse_sram_256x128.v",
    "rtl/cse_sram_64x256.v",
    "rtl/cse_counter_file.v",
    "rtl/cse_prefix_sum.v",
    "rtl/cse_quantizer.v",
    "rtl/cse_stage_store.v",
    "rtl/cse_sorted_store.v",
    "rtl/cse_scatter.v",
    "rtl/cse_drain.v",
    "rtl/cse_migrate.v",
    "rtl/cse_sequencer.v",
    "rtl/cse_ahb_regs.v",
    "rtl/cse_cdc.v",
    "rtl/gadulka_cse.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gadulka_cse_tb",
    "files": [
      "model/cse_model.sv",
      "tb/gadulka_cse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=orders +seed=2",
      "+test=lanes +seed=3",
      "+test=migrate +seed=4",
      "+test=cells +seed=5",
      "+test=overflow +seed=6",
      "+test=backpressure +seed=7",
      "+test=ahb +seed=8",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10",
      "+test=access_error +seed=11",
      "+test=port_cases +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cse_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "gadulka_cse_r/config.mk",
    "sdc": [
      "constraints/gadulka_cse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sort_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
