# ============================================================================
# floorplan.py: dwe_part outline, scan cells, macros, pins, power grid
# ============================================================================

import math
import sys

sys.path.insert(0, "flow/common")
sys.path.insert(0, "flow/dwe_part")

import odb
from flow import Session
import macros
import pins

session = Session()
tcl = session.tcl

# ---- netlist ---------------------------------------------------------------
tcl(f"read_verilog {session.build}/1_synth.v")
tcl(f"link_design {session.design_name}")
tcl("set_wire_parasitics")
tcl("read_flow_sdc")

# Synthesis buffers go before the outline is sized, and every flop is swapped
# for its scan twin before the power grid exists, because scan_replace fails
# on a database that holds one.
tcl("remove_buffers")
tcl("scan_replace")

# ---- outline ---------------------------------------------------------------
site_width = 0.48
row_height = 3.78
utilization = session.number("utilization")
core_height = session.number("core_rows") * row_height
margin_x = session.number("core_margin_x")
margin_y = session.number("core_margin_y")

block = session.block
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        cell_area += session.microns(master.getWidth()) * session.microns(master.getHeight())

sram = macros.sram_master(session)
keep_out = macros.keep_out_area(session, sram, core_height)
logic_area = cell_area / utilization
core_width = (logic_area + keep_out) / core_height
least_width = session.microns(sram.getWidth()) + session.number("macro_halo") \
    + session.number("min_logic_width")
core_width = max(core_width, least_width)
core_width = math.ceil(core_width / site_width) * site_width

die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
tcl("initialize_floorplan -site $site"
    f" -die_area {{{' '.join(f'{v:.3f}' for v in die)}}}"
    f" -core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")

print(f"Outline: cell area {cell_area:.0f} um2, keep-out {keep_out:.0f} um2, "
      f"die {die[2]:.2f} x {die[3]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")

# ---- tracks ----------------------------------------------------------------
# Uniform pitches on the cells' grid, in place of the technology's own tracks.
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch $track_pitch_x"
        " -y_offset 0 -y_pitch $track_pitch_y")
tcl("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# ---- macros, rows and pins -------------------------------------------------
macros.place_banks(session, sram)
macros.block_trunk_rows(session)
macros.block_channels(session, sram)
tcl("cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo")
pins.place_pins(session)

# ---- power grid ------------------------------------------------------------
tcl("source flow/dwe_part/pdn.tcl")

# ---- database --------------------------------------------------------------
tcl("report_design_area")
tcl(f"write_db {session.build}/2_floorplan.odb")
