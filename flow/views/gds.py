#!/usr/bin/env python3
# Hand-off GDS

import argparse
import shutil
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a level's stream and report what its hierarchy holds.")
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = Path(args.gds)
if not source.is_file():
    print(f"GDS ERROR: {source} does not exist")
    sys.exit(1)
target = Path(args.out) / f"{args.level}.gds"
shutil.copyfile(source, target)
print(f"Copied {source} to {target}")

# Read the stream and find its top
layout = db.Layout()
layout.read(str(target))
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.level]:
    print(f"GDS ERROR: {target} has the top cells {tops}, not {args.level}")
    sys.exit(1)
top = layout.cell(args.level)

# Count what each macro cell holds
# A cell that is placed but holds no shape and no child is only a reference to a layout kept elsewhere.
report = [f"{target}: top {args.level}, {layout.cells()} cells, database unit {layout.dbu} um"]
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    below = sum(1 for _ in cell.each_child_cell())
    flat = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
    if shapes == 0 and below == 0:
        empty.append(cell.name)
    if cell.name.startswith(("tau_", "RM_")):
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == index)
        box = cell.bbox().to_dtype(layout.dbu)
        report.append(f"{cell.name}: placed {placed} times, {shapes} shapes of its own, {below} child cells, "
                      f"{flat} layers with shapes below it, {box.width():.2f} x {box.height():.2f} um")
report.append(f"cells without a shape or child: {len(empty)}" + (f" ({', '.join(empty[:5])})" if empty else ""))
text = "\n".join(report)
print(text)
(Path(args.out) / f"{args.level}_gds.txt").write_text(text + "\n")
if empty:
    print(f"GDS ERROR: {len(empty)} cells of {target} are empty references")
    sys.exit(1)
