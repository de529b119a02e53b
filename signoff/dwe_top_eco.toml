# ============================================================================
# dwe_top_eco.toml: sign-off of the top after the mesh ECO
# ============================================================================

include = "signoff/dwe_top.limits.toml"
design = "designs/dwe_top_eco.json"
patience = 4

# The partition's signed views; CI points this at the abstract of its placement
[vars]
part_views = "build/dwe_part/views"

[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/6_final.odb"
gds   = "build/eco/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen top
# ---------------------------------------------------------------------------
# The ECO starts from the frozen top's final database. Pins, their order, the
# outline, every old cell's place and the clock tree stay as they are.
[frozen]
start = "build/dwe_top/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# ---- frozen exceptions (make eco_except) ----
# Written by flow/dwe_top/eco/frozen_except.py from the patch stage's record.
# 184 cells of the old cones that the patch left without a load, with the
# antenna diodes and repair buffers of their nets, leave the placement, and
# 2 new registers join the clock tree's leaves.
except = [
  "mesh_signed$_DFFE_PN0P_",
  "u_decoder.mesh_format_register$_DFFE_PN0P_",
  "_11039_",
  "_11040_",
  "_11102_",
  "_11103_",
  "_11104_",
  "_11105_",
  "_11106_",
  "_11107_",
  "_11108_",
  "_11109_",
  "_11111_",
  "_11112_",
  "_11113_",
  "_11114_",
  "_11115_",
  "_11116_",
  "_11117_",
  "_11118_",
  "_11119_",
  "_11120_",
  "_11121_",
  "_11122_",
  "_11123_",
  "_11124_",
  "_11126_",
  "_11127_",
  "_11128_",
  "_11129_",
  "_11130_",
  "_11131_",
  "_11194_",
  "_11195_",
  "_11196_",
  "_11197_",
  "_11198_",
  "_11199_",
  "_11200_",
  "_11201_",
  "_11202_",
  "_11203_",
  "_11205_",
  "_11206_",
  "_11207_",
  "_11208_",
  "_11209_",
  "_11210_",
  "_11211_",
  "_11212_",
  "_11213_",
  "_11214_",
  "_11215_",
  "_11216_",
  "_11217_",
  "_11218_",
  "_11219_",
  "_11220_",
  "_11221_",
  "_15223_",
  "_15224_",
  "_15243_",
  "_15251_",
  "_15252_",
  "_15253_",
  "_15254_",
  "_15255_",
  "_15258_",
  "_15259_",
  "_15260_",
  "_15261_",
  "_15262_",
  "_15265_",
  "_15268_",
  "_15270_",
  "_15271_",
  "_15273_",
  "_15274_",
  "_15275_",
  "_15276_",
  "_15277_",
  "_15278_",
  "_15279_",
  "_15280_",
  "_15281_",
  "_15282_",
  "_15283_",
  "_15284_",
  "_15285_",
  "_15286_",
  "_15287_",
  "_15288_",
  "_15293_",
  "_15294_",
  "_15295_",
  "_15297_",
  "_15298_",
  "_15299_",
  "_15300_",
  "_15301_",
  "_15302_",
  "_15303_",
  "_15304_",
  "_15305_",
  "_15306_",
  "_15307_",
  "_15308_",
  "_15309_",
  "_15310_",
  "_15313_",
  "_15314_",
  "_15315_",
  "_15316_",
  "_15319_",
  "_15320_",
  "_15322_",
  "_15323_",
  "_15324_",
  "_15325_",
  "_15326_",
  "_15329_",
  "_15330_",
  "_15331_",
  "_15332_",
  "_15336_",
  "_15337_",
  "_15339_",
  "_15340_",
  "_15341_",
  "_15342_",
  "_15343_",
  "_15344_",
  "_15345_",
  "_15346_",
  "_15347_",
  "_15348_",
  "_15349_",
  "_15350_",
  "_15351_",
  "_15352_",
  "_15353_",
  "_15354_",
  "_15355_",
  "_15358_",
  "_15359_",
  "_15360_",
  "_15362_",
  "_15363_",
  "_15364_",
  "_15365_",
  "_15366_",
  "_15367_",
  "_15369_",
  "_15370_",
  "_15371_",
  "_15372_",
  "_15379_",
  "_15380_",
  "_15381_",
  "_15382_",
  "_15383_",
  "_15384_",
  "_15387_",
  "_15388_",
  "_15389_",
  "_15390_",
  "_15392_",
  "_15393_",
  "_15394_",
  "_15395_",
  "_20084_",
  "_20085_",
  "_20093_",
  "_20094_",
  "_20095_",
  "_20098_",
  "_20099_",
  "fanout2149",
  "fanout2150",
  "fanout2151",
  "fanout2152",
  "fanout2153",
  "fanout2318",
  "fanout2331",
  "fanout2332",
  "fanout2333",
]
reason = "the patch removes the gates of the changed registers' old cones once nothing reads them, with their nets' antenna diodes and repair buffers, and adds the two MESH_FORMAT registers (programmed and working copy) on leaves of the frozen clock tree"
# ---- end of frozen exceptions ----

# The ECO's own targets, from the patch stage's record ahead of the first
# sign-off run (build/eco/patch.json, run ecoflow_1): 707 cells added and
# 343 removed, no old cell moved, and the wires of 276 old nets removed for
# the router, with a tenth more for neighbours that it reroutes.
[[goal]]
figure = "cells_added"
max    = 750

[[goal]]
figure = "cells_removed"
max    = 360

[[goal]]
figure = "cells_moved"
max    = 0

# Re-set after run ecoflow_3 of r19-eco. The first goal of 300 counted only
# the old nets whose wires the patch removes, while the figure also counts new
# and removed nets and the neighbours that the router reroutes (824 measured).
# The new bound is that figure with a tenth more.
[[goal]]
figure = "nets_rerouted"
max    = 900

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dwe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwe_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "dwe_part"
lef  = "$part_views/dwe_part.lef"
gds  = "build/dwe_part/6_final.gds"
lib  = { slow = "$part_views/dwe_part_slow.lib", typical = "$part_views/dwe_part_typ.lib", fast = "$part_views/dwe_part_fast.lib" }

# ---------------------------------------------------------------------------
# Reset crossing
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer u_reset_sync"

# ---------------------------------------------------------------------------
# Inserted test logic
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# ---------------------------------------------------------------------------
# Constant outputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen"]
reason = "AXI4 fields fixed by the interface specification, section 1.1: 8-byte read and 16-byte write alignment, bursts of at most 8 beats, two-beat writes"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "read beats are counted from the design's own ARLEN (interface specification, section 1.1)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dlhq_1) where a scan chain passes from a partition tap to the top's own clock tree"
