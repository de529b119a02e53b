# ============================================================================
# diodes.py: antenna diodes at the partitions' edges
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(cfg.BUILD, "4_cts.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
diode = [master for lib in block.getDataBase().getLibs() for master in lib.getMasters()
         if master.getName() == cfg.ANTENNA_CELL][0]
diode_pin = [mterm for mterm in diode.getMTerms() if mterm.getSigType() == "SIGNAL"][0].getName()
partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dwe_part"]

# The partition's abstract carries no antenna figures, so every net that
# enters a partition, and every gate that a partition drives, gets a diode
# of its own outside the partition before global routing. The clock taps are
# left out, because their Metal5 branch joins the channel buffer's output
# diffusion.
def place_near(name, net, x, y):
    inst = odb.dbInst_create(block, diode, name)
    inst.findITerm(diode_pin).connect(net)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


count = {"partition inputs": 0, "driven gates": 0}
for part in partitions:
    box = part.getBBox()
    for iterm in part.getITerms():
        net = iterm.getNet()
        mterm = iterm.getMTerm()
        if net is None or mterm.getSigType() != "SIGNAL" or net.isSpecial():
            continue
        pin = iterm.getBBox()
        pin_x, pin_y = (pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2
        if mterm.getIoType() == "INPUT":
            # just outside the edge nearest to the pin
            x = box.xMin() - 2 * diode.getWidth() if pin_x - box.xMin() < box.xMax() - pin_x \
                else box.xMax() + diode.getWidth()
            place_near(f"antenna_{part.getName()}_{mterm.getName()}".replace("[", "_").replace("]", ""),
                       net, x, pin_y)
            count["partition inputs"] += 1
        elif mterm.getIoType() == "OUTPUT":
            for sink in net.getITerms():
                sink_inst = sink.getInst()
                if sink_inst.getMaster().isBlock() or sink.getIoType() != "INPUT":
                    continue
                sink_box = sink_inst.getBBox()
                place_near(f"antenna_{sink_inst.getName()}_{sink.getMTerm().getName()}".replace("[", "_")
                           .replace("]", "").replace("$", "_").replace(".", "_").replace("\\", ""),
                           net, sink_box.xMax(), sink_box.yMin())
                count["driven gates"] += 1
print(f"diodes: {count['partition inputs']} at partition inputs, {count['driven gates']} at gates driven by partitions")

design.writeDb(os.path.join(cfg.BUILD, "5_0_diodes.odb"))
