#!/usr/bin/env python3
# ============================================================================
# abstract_slot.py: open the trunk slot in the abstract's TopMetal1 blockage
# ============================================================================

import re
import sys

# write_abstract_lef merges the TopMetal1 straps into one blockage over the
# whole partition, which closes the slot that the H-tree trunk crosses. The
# slot is the gap in the partition's own TopMetal1 supply pins nearest to
# mid-height, and every TopMetal1 blockage is cut there.
path = sys.argv[1]
text = open(path).read()
height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))

spans = {}
for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1", text, re.S):
    if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
        continue
    for group in re.finditer(r"LAYER TopMetal1 ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
        for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", group.group(1)):
            x_low, y_low, x_high, y_high = map(float, rect.groups())
            spans.setdefault(x_low, []).append((y_low, y_high))
gaps = []
for pieces in spans.values():
    pieces.sort()
    gaps += [(top, bottom) for (_, top), (bottom, _) in zip(pieces, pieces[1:]) if bottom > top]
if not gaps:
    sys.exit(f"abstract_slot: no slot in the TopMetal1 supply pins of {path}")
slot_low, slot_high = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 - height / 2))

head, obs, tail = re.match(r"(.*?\n  OBS\n)(.*?)(\n  END\n.*)", text, re.S).groups()
lines, current, cut = [], None, 0
for line in obs.split("\n"):
    layer = re.match(r"\s*LAYER (\S+)", line)
    if layer:
        current = layer.group(1)
    rect = re.match(r"(\s*)RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;", line)
    if current == "TopMetal1" and rect:
        x_low, y_low, x_high, y_high = map(float, rect.groups()[1:])
        if y_low < slot_high and y_high > slot_low:
            if y_low < slot_low:
                lines.append(f"{rect.group(1)}RECT  {x_low:g} {y_low:g} {x_high:g} {slot_low:g} ;")
            if y_high > slot_high:
                lines.append(f"{rect.group(1)}RECT  {x_low:g} {slot_high:g} {x_high:g} {y_high:g} ;")
            cut += 1
            continue
    lines.append(line)
open(path, "w").write(head + "\n".join(lines) + tail)
print(f"abstract_slot: {cut} TopMetal1 blockages cut at {slot_low:g} .. {slot_high:g} um")
