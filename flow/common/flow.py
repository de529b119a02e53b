# ============================================================================
# flow.py: OpenROAD session and settings for Python stages
# ============================================================================

import os

from openroad import Design, Tech


class Session:
    """One OpenROAD session with the design's settings loaded."""

    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design_name = os.environ["DESIGN"]
        self.build = os.environ["BUILD_DIR"]
        self.tcl("source flow/common/stage.tcl")

    def tcl(self, command):
        return self.design.evalTclString(command)

    def setting(self, name):
        return self.tcl(f"set {name}")

    def number(self, name):
        return float(self.setting(name))

    def words(self, name):
        return self.tcl(f"join ${name} \\n").split()

    @property
    def block(self):
        return self.design.getBlock()

    def dbu(self, microns):
        return int(round(microns * self.block.getDbUnitsPerMicron()))

    def microns(self, dbu):
        return dbu / self.block.getDbUnitsPerMicron()
