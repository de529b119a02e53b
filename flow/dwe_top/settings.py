# ============================================================================
# settings.py: top-level floorplan, grid and scan settings
# ============================================================================

import os
import re
import sys

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SRAMS    = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
BUILD    = os.environ.get("TOP_BUILD", "build/dwe_top")
PART_LEF = os.environ.get("PART_LEF", "build/dwe_part/views/dwe_part.lef")
PART_LIB = os.environ.get("PART_LIB", "build/dwe_part/views/dwe_part_slow.lib")


def lefs():
    return ([os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
             os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
            + [os.path.join(SRAM_DIR, "lef", name + ".lef") for name in SRAMS]
            + [PART_LEF])


def partitions(block):
    """The four partition instances by copy (w1, w0, e0, e1)."""
    found = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_part_([we][01])", inst.getName())
        if match and inst.getMaster().isBlock():
            found[match.group(1)] = inst
    if sorted(found) != ["e0", "e1", "w0", "w1"]:
        sys.exit(f"expected four partitions, found {sorted(found)}")
    return found


def slow_libs():
    return ([os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
            + [os.path.join(SRAM_DIR, "lib", name + "_slow_1p08V_125C.lib") for name in SRAMS]
            + [PART_LIB])


# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------
TOP_REGION_WIDTH     = 1000.0     # top logic and its two SRAMs
CHANNEL_WIDTH        = 40.0       # beside every partition
END_CHANNEL_WIDTH    = 40.0       # outside each outer copy
MESH_SRAM            = "RM_IHPSG13_2P_256x32_c2_bm_bist"
STAGING_SRAM         = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MESH_NORTH_GAP       = 100.0      # command and status registers above the mesh SRAM
STAGING_SOUTH_GAP    = 120.0      # AXI registers below the staging SRAM
SRAM_HALO            = 10.0
PARTITION_HALO       = 1.0
SLOT_HEIGHT          = 6.0        # TopMetal1 opening for the H-tree trunk
CHAIN_REGISTER_DEPTH = 90.0       # from the inner copy's edge

# ----------------------------------------------------------------------------
# Nets across an inner copy
# ----------------------------------------------------------------------------
CROSSING_DRIVER   = "sg13g2_buf_8"   # 1,063 um of Metal5 across the inner copy
CROSSING_REPEATER = "sg13g2_buf_4"   # channel between the copies to the outer pin

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
PIN_LAYERS     = ["Metal2", "Metal4"]   # alternate along the edge
PIN_TRACK      = 0.48
PIN_STEP       = 2                      # tracks between neighbouring pins
PIN_SIZE       = (0.24, 1.0)
NORTH_PREFIXES = ["cmd_", "scan_in", "clk", "rst_n", "scan_en", "scan_out", "sts_"]
SOUTH_PREFIXES = ["axi_ar", "axi_r", "axi_aw", "axi_w", "axi_b"]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
TOPMETAL2_WIDTH   = 2.2
TOPVIA2_PITCH     = 25.2       # along the strap, between via arrays
FEED_PIN_LENGTH   = 10.0       # supply pins at the north and south ends
BAR_WIDTH         = 4.0        # joining bars, below the kit's 5 um wide-metal class
BAR_DEPTH         = 24.0       # from the die edge, room for two TopVia2 arrays outside

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
TOP_CHAINS  = 8
LOCKUP_CELL = "sg13g2_dlhq_1"         # transparent while the top's clock is high
CLEAR_PINS  = ["RESET_B", "rst_n"]    # cells' and partitions' asynchronous clears

# ----------------------------------------------------------------------------
# Clock H-tree
# ----------------------------------------------------------------------------
CLOCK_PORT         = "clk"
HTREE_BUFFER       = "sg13g2_buf_16"
HTREE_TRUNK_WIDTH  = 1.64       # TopMetal1 minimum width
HTREE_BRANCH_WIDTH = 0.80       # Metal5
HTREE_PAD          = 0.42       # via landing on Metal2 to Metal5, above minimum area
HTREE_VIAS         = ["Via1_XX", "Via2_XX", "Via3_XX", "Via4_XX", "TopVia1EWNS"]
HTREE_NETS         = {"root": "clk_htree_root", "west": "clk_htree_west", "east": "clk_htree_east",
                      "top": "clk_top"}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
ANTENNA_CELL = "sg13g2_antennanp"
