{
  "top": "dwe_top",
  "files": [
    "build/eco/src/rtl/dwe_sram_2p512x32.sv",
    "build/eco/src/rtl/dwe_clock_gate.sv",
    "build/eco/src/rtl/dwe_part_axis.sv",
    "build/eco/src/rtl/dwe_part_clamp.sv",
    "build/eco/src/rtl/dwe_part_descriptor.sv",
    "build/eco/src/rtl/dwe_part_fill.sv",
    "build/eco/src/rtl/dwe_part_filter.sv",
    "build/eco/src/rtl/dwe_part_queue.sv",
    "build/eco/src/rtl/dwe_part_return.sv",
    "build/eco/src/rtl/dwe_part_stepper.sv",
    "build/eco/src/rtl/dwe_part_weights.sv",
    "build/eco/src/rtl/dwe_part_window.sv",
    "build/eco/src/rtl/dwe_part.sv",
    "build/eco/src/rtl/dwe_sram_2p256x32.sv",
    "build/eco/src/rtl/dwe_reset_sync.sv",
    "build/eco/src/rtl/dwe_reset_register.sv",
    "build/eco/src/rtl/dwe_top_decoder.sv",
    "build/eco/src/rtl/dwe_top_output.sv",
    "build/eco/src/rtl/dwe_top_scheduler.sv",
    "build/eco/src/rtl/dwe_top_status.sv",
    "build/eco/src/rtl/dwe_top_walker.sv",
    "build/eco/src/rtl/dwe_top.sv"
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
    "top": "dwe_tb",
    "files": [
      "build/eco/src/tb/dwe_tb_pkg.sv",
      "build/eco/src/tb/dwe_tb_memory.sv",
      "build/eco/src/tb/dwe_tb_command.sv",
      "build/eco/src/tb/dwe_tb_status.sv",
      "build/eco/src/tb/dwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=identity",
      "+test=workload",
      "+test=banded",
      "+test=narrow",
      "+test=edges",
      "+test=axi",
      "+test=axi +case=edges +seed=2 +read_errors=20",
      "+test=commands",
      "+test=commands +seed=3 +latency=1 +sts_gaps=90",
      "+test=reset",
      "+test=reset +seed=2 +cmd_gaps=30 +ar_gaps=30 +r_gaps=30 +aw_gaps=30 +w_gaps=30 +b_gaps=30 +sts_gaps=30",
      "+test=signed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dwe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dwe_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dwe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
