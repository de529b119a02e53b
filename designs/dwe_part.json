{
  "top": "dwe_part",
  "files": [
    "rtl/dwe_sram_2p512x32.sv",
    "rtl/dwe_clock_gate.sv",
    "rtl/dwe_part_axis.sv",
    "rtl/dwe_part_clamp.sv",
    "rtl/dwe_part_descriptor.sv",
    "rtl/dwe_part_fill.sv",
    "rtl/dwe_part_filter.sv",
    "rtl/dwe_part_queue.sv",
    "rtl/dwe_part_return.sv",
    "rtl/dwe_part_stepper.sv",
    "rtl/dwe_part_weights.sv",
    "rtl/dwe_part_window.sv",
    "rtl/dwe_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dwe_part_tb",
    "files": [
      "tb/dwe_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=part_inner",
      "+test=part_inner +seed=2 +drain=15",
      "+test=part_outer +seed=3 +drain=25",
      "+test=part_inner +seed=4 +enable_delay=400",
      "+test=part_outer +seed=5 +enable_delay=150",
      "+test=part_workload +drain=100 +holds=0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dwe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dwe_part.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
