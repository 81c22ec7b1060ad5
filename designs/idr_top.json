{
  "top": "idr_top",
  "files": [
    "rtl/idr_clock_gate.sv",
    "rtl/idr_sram_256x64.sv",
    "rtl/idr_tile_azimuth.sv",
    "rtl/idr_tile_broadcast.sv",
    "rtl/idr_tile_gather.sv",
    "rtl/idr_tile_match.sv",
    "rtl/idr_tile_match_entry.sv",
    "rtl/idr_tile_product.sv",
    "rtl/idr_tile_reorder.sv",
    "rtl/idr_tile_sort.sv",
    "rtl/idr_tile_sort_stage.sv",
    "rtl/idr_tile_survivor.sv",
    "rtl/idr_tile_window.sv",
    "rtl/idr_tile.sv",
    "rtl/idr_top_bank.sv",
    "rtl/idr_top_error_flags.sv",
    "rtl/idr_top_feeder_mux.sv",
    "rtl/idr_top_input_stage.sv",
    "rtl/idr_top_output_register.sv",
    "rtl/idr_top_reader.sv",
    "rtl/idr_top_receiver.sv",
    "rtl/idr_top_reset_register.sv",
    "rtl/idr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "idr_tb",
    "files": [
      "tb/idr_model.sv",
      "tb/idr_scenario.sv",
      "tb/idr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=partial +seed=1",
      "+test=mix +seed=1",
      "+test=empty +seed=1",
      "+test=reset +seed=1",
      "+test=spacing +seed=1",
      "+test=overflow +seed=1",
      "+test=stall +seed=1",
      "+test=repeat +seed=1",
      "+test=config +seed=1",
      "+test=restart +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "idr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/idr_top_func.sdc"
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
