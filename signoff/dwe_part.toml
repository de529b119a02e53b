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

# the mesh SRAM of the top, needed by the top-level bench that tests the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ---------------------------------------------------------------------------
# Partition bench at its own ports
# ---------------------------------------------------------------------------
[[extra_bench]]
top      = "dwe_part_tb"
files    = ["tb/dwe_part_tb.sv"]
plusargs = ["+test=part_inner", "+test=part_inner +seed=2 +drain=15", "+test=part_outer +seed=3 +drain=25"]
