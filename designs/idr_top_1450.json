{
  "top": "idr_top",
  "files": [
    "build/idr_top_eco/src/rtl/idr_clock_gate.sv",
    "build/idr_top_eco/src/rtl/idr_sram_256x64.sv",
    "build/idr_top_eco/src/rtl/idr_tile_azimuth.sv",
    "build/idr_top_eco/src/rtl/idr_tile_broadcast.sv",
    "build/idr_top_eco/src/rtl/idr_tile_gather.sv",
    "build/idr_top_eco/src/rtl/idr_tile_match.sv",
    "build/idr_top_eco/src/rtl/idr_tile_match_entry.sv",
    "build/idr_top_eco/src/rtl/idr_tile_product.sv",
    "build/idr_top_eco/src/rtl/idr_tile_reorder.sv",
    "build/idr_top_eco/src/rtl/idr_tile_sort.sv",
    "build/idr_top_eco/src/rtl/idr_tile_sort_stage.sv",
    "build/idr_top_eco/src/rtl/idr_tile_survivor.sv",
    "build/idr_top_eco/src/rtl/idr_tile_window.sv",
    "build/idr_top_eco/src/rtl/idr_tile.sv",
    "build/idr_top_eco/src/rtl/idr_top_bank.sv",
    "build/idr_top_eco/src/rtl/idr_top_error_flags.sv",
    "build/idr_top_eco/src/rtl/idr_top_feeder_mux.sv",
    "build/idr_top_eco/src/rtl/idr_top_input_stage.sv",
    "build/idr_top_eco/src/rtl/idr_top_output_register.sv",
    "build/idr_top_eco/src/rtl/idr_top_reader.sv",
    "build/idr_top_eco/src/rtl/idr_top_receiver.sv",
    "build/idr_top_eco/src/rtl/idr_top_reset_register.sv",
    "build/idr_top_eco/src/rtl/idr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6897,
      "target_ns": 0.6897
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
      "build/idr_top_eco/src/tb/idr_model.sv",
      "build/idr_top_eco/src/tb/idr_scenario.sv",
      "build/idr_top_eco/src/tb/idr_tb.sv"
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
    "config": "flow/top_1450.mk",
    "sdc": [
      "constraints/idr_top_1450_func.sdc"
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
