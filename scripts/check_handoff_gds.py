# Hand-off GDS check
# Run as: klayout -b -r scripts/check_handoff_gds.py -rd level=LEVEL

import os
import re
import sys

import pya

level = globals()["level"]
name = f"{level}.gds"
root = os.environ.get("VIEWS_ROOT", "build")
path = f"{root}/{level}/views/{level}.gds"

# The kit has no layout of its SRAMs, so their cells stay empty and the LEF stands for them
sram = re.compile(r"fakeram7_\d+x\d+$")

layout = pya.Layout()
layout.read(path)
failed = False

# Check the top cell and the empty cells
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    print(f"handoff_check: {name} FAIL, top cells {tops}, expected {level}")
    failed = True
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [cell for cell in empty if not sram.match(cell)]
if unexpected:
    print(f"handoff_check: {name} FAIL, cells without layout: {unexpected[:10]}")
    failed = True
top = layout.cell(level)
box = top.dbbox()
print(f"handoff_check: {name} {layout.cells()} cells, top {box.width():.3f} by {box.height():.3f} um, empty: {empty}")

# Count the instances of the partition and the SRAMs in the top
counts = {}
for instance in top.each_inst():
    cell = instance.cell.name
    if cell == "rlb_plane" or sram.match(cell):
        counts[cell] = counts.get(cell, 0) + instance.size()
if counts:
    print(f"handoff_check: {name} instances in {level}: {counts}")
if level == "amur_rlb":
    plane = layout.cell("rlb_plane")
    if plane is None or plane.is_empty() or counts.get("rlb_plane", 0) == 0:
        print(f"handoff_check: {name} FAIL, the partition's layout is missing from the top")
        failed = True
    else:
        print(f"handoff_check: {name} rlb_plane merged with {plane.child_cells()} child cells")

if failed:
    sys.exit(1)
print(f"handoff_check: {name} pass")
