{
  "top": "idr_tile",
  "files": [
    "rtl/idr_clock_gate.sv",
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
    "rtl/idr_tile.sv"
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
      "build/idr_top_eco/src/rtl/idr_sram_256x64.sv",
      "build/idr_top_eco/src/rtl/idr_top_bank.sv",
      "build/idr_top_eco/src/rtl/idr_top_error_flags.sv",
      "build/idr_top_eco/src/rtl/idr_top_feeder_mux.sv",
      "build/idr_top_eco/src/rtl/idr_top_input_stage.sv",
      "build/idr_top_eco/src/rtl/idr_top_output_register.sv",
      "build/idr_top_eco/src/rtl/idr_top_reader.sv",
      "build/idr_top_eco/src/rtl/idr_top_receiver.sv",
      "build/idr_top_eco/src/rtl/idr_top_reset_register.sv",
      "build/idr_top_eco/src/rtl/idr_top.sv",
      "build/idr_top_eco/src/tb/idr_model.sv",
      "build/idr_top_eco/src/tb/idr_scenario.sv",
      "build/idr_top_eco/src/tb/idr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_1450.mk",
    "sdc": [
      "constraints/idr_tile_1450_func.sdc"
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
