#!/usr/bin/env python3
# ============================================================================
# frozen_except.py: the ECO's removed cells and new registers
# ============================================================================

import json
import os
import re
import sys

eco_build = os.environ.get("ECO_BUILD", "build/eco")
config = sys.argv[1]
begin = "# ---- frozen exceptions (make eco_except) ----"
end = "# ---- end of frozen exceptions ----"

with open(os.path.join(eco_build, "patch.json")) as handle:
    record = json.load(handle)
with open(os.path.join(eco_build, "diff.json")) as handle:
    diff = json.load(handle)


def printed(name):
    return name.replace("\\[", "[").replace("\\]", "]")


removed = sorted(printed(name) for name, _ in record["removed"])
registers = sorted(diff["new_registers"].values())
lines = [begin,
         "# Written by flow/dwe_top/eco/frozen_except.py from the patch stage's record.",
         f"# {len(removed)} cells of the old cones that the patch left without a load, with the",
         "# antenna diodes and repair buffers of their nets, leave the placement, and",
         f"# {len(registers)} new registers join the clock tree's leaves.",
         "except = ["]
lines += [f'  "{name}",' for name in registers + removed]
lines += ["]",
          'reason = "the patch removes the gates of the changed registers\' old cones once nothing reads '
          'them, with their nets\' antenna diodes and repair buffers, and adds the new registers of the patch '
          'on leaves of the frozen clock tree"',
          end]

with open(config) as handle:
    text = handle.read()
pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
if not pattern.search(text):
    sys.exit(f"frozen_except: {config} has no '{begin}' block")
text = pattern.sub(lambda match: "\n".join(lines), text)
with open(config, "w") as handle:
    handle.write(text)
print(f"frozen_except: {len(registers)} new registers and {len(removed)} removed cells in {config}")
