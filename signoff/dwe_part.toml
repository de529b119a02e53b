# ============================================================================
# dwe_part.toml: sign-off configuration of the partition
# ============================================================================

include = "signoff/dwe_part.limits.toml"
design = "designs/dwe_part.json"
patience = 3

[files]
synth = "build/dwe_part/1_synth.v"
odb   = "build/dwe_part/6_final.odb"
gds   = "build/dwe_part/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dwe_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwe_part.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets (the partition's own, from the specification, section 7.3)
# ---------------------------------------------------------------------------
# The reset's tree to every register takes more than half the period
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.45, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# position is tied in the top and never switches, so it has no hold window.
# Its minimum equals its maximum, which keeps hold repair out of its cone.
[[timing.port]]
name      = "position"
modes     = ["func"]
input_ns  = [4.25, 4.25]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "position"
modes     = ["shift"]
input_ns  = [20.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.45, 4.25]
output_ns = [0.0, 4.25]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the mesh SRAM of the top, needed by the extra bench at the top level
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Power, from the partition bench's sustained run
# ---------------------------------------------------------------------------
[power]
workload = "test=part_workload,drain=100,holds=0"

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ---------------------------------------------------------------------------
# Top-level bench, with the partition where it stands in the top
# ---------------------------------------------------------------------------
[[extra_bench]]
top      = "dwe_tb"
files    = ["rtl/dwe_sram_2p256x32.sv", "rtl/dwe_reset_sync.sv", "rtl/dwe_reset_register.sv",
            "rtl/dwe_top_decoder.sv", "rtl/dwe_top_output.sv", "rtl/dwe_top_scheduler.sv",
            "rtl/dwe_top_status.sv", "rtl/dwe_top_walker.sv", "rtl/dwe_top.sv",
            "tb/dwe_tb_pkg.sv", "tb/dwe_tb_memory.sv", "tb/dwe_tb_command.sv",
            "tb/dwe_tb_status.sv", "tb/dwe_tb.sv"]
plusargs = ["+test=identity", "+test=workload", "+test=banded", "+test=edges", "+test=axi",
            "+test=axi +case=edges +seed=2 +read_errors=20 +part_enable=1", "+test=commands",
            "+test=commands +seed=3 +latency=1 +sts_gaps=90", "+test=reset",
            "+test=reset +seed=2 +cmd_gaps=30 +ar_gaps=30 +r_gaps=30 +aw_gaps=30 +w_gaps=30 +b_gaps=30 +sts_gaps=30"]
