# ============================================================================
# dwe_top_eco.toml: sign-off of the top after the stride-rule ECO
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
# Release 1.3.1 changes metal only. The ECO starts from the 1.3 top's final
# database and rewires spare cells that are already placed, so every cell,
# fill included, stays where it is, and the clock tree, ports and pins with it.
# The nets that the patch touches had their old wiring on Metal1 to Metal3 and
# Via1 to Via2 alone (query of the 1.3 database, run r26-eco), and
# the fix is routed on Metal1 to Metal4, so Metal5 and the layers above it,
# with their vias, must come out as they were.
[frozen]
start  = "build/dwe_top/6_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only revision of release 1.3: spare cells are rewired, no cell is added, removed, moved or resized"

# ---------------------------------------------------------------------------
# ECO goals
# ---------------------------------------------------------------------------
# Set before the first ECO sign-off run. No cell may change, and the
# rerouted nets are the 72 whose pins the patch changes: 29 new spare
# outputs, 19 register nets and register_faults[5] that gain spare inputs,
# register_faults[4] that gives three loads to the new term and gains a spare
# input, and 22 spare tie nets that lose inputs. flow/dwe_top/eco/rerouted.py
# counted them from the start database and the patched one
# (build/eco/5_1_grt.odb, run r26-eco).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 72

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
