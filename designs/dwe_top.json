{
  "top": "dwe_top",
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
    "rtl/dwe_part.sv",
    "rtl/dwe_sram_2p256x32.sv",
    "rtl/dwe_reset_sync.sv",
    "rtl/dwe_reset_register.sv",
    "rtl/dwe_top_decoder.sv",
    "rtl/dwe_top_output.sv",
    "rtl/dwe_top_scheduler.sv",
    "rtl/dwe_top_status.sv",
    "rtl/dwe_top_walker.sv",
    "rtl/dwe_top.sv"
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
      "tb/dwe_tb_pkg.sv",
      "tb/dwe_tb_memory.sv",
      "tb/dwe_tb_command.sv",
      "tb/dwe_tb_status.sv",
      "tb/dwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=identity",
      "+test=workload",
      "+test=banded",
      "+test=narrow",
      "+test=edges +verilator+rand+reset+2 +verilator+seed+7",
      "+test=axi",
      "+test=axi +case=edges +seed=2 +read_errors=20 +part_enable=1",
      "+test=commands",
      "+test=commands +seed=3 +latency=1 +sts_gaps=90",
      "+test=reset",
      "+test=reset +seed=2 +cmd_gaps=30 +ar_gaps=30 +r_gaps=30 +aw_gaps=30 +w_gaps=30 +b_gaps=30 +sts_gaps=30",
      "+test=signed +verilator+rand+reset+2 +verilator+seed+9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dwe_model.py",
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
