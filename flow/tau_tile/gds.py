#!/usr/bin/env python3
# Tile GDS stream

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"GDS ERROR: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [kit / "lef" / "sg13g2_tech.lef", kit / "lef" / "sg13g2_stdcell.lef"]
cell_gds = kit / "gds" / "sg13g2_stdcell.gds"

# Read the DEF against the kit's LEF
# The LEF paths are given absolute, because the technology file would look for them beside the DEF, and
# a DEF read without them loses its vias with only a warning.
technology = db.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = str(platform / "sg13g2.map")
layout = db.Layout()
print(f"Reading {args.def_file}")
layout.read(args.def_file, options)
if not layout.has_cell(args.top):
    fail(f"{args.def_file} has no cell {args.top}")
top_index = layout.cell(args.top).cell_index()

# Replace the LEF outlines of the cells by their layouts
# Vias that the reader made from the DEF and LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
print(f"Reading {cell_gds}")
layout.read(str(cell_gds))

# Keep the tile and what it instantiates
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# Check that every cell has a layout and hangs under the tile
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells without a layout: {', '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in output.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells outside {args.top}: {', '.join(sorted(orphans)[:10])}")
vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    fail("no via cells, so the LEF was not read with the DEF")

output.write(args.out)
print(f"Wrote {args.out}: {output.cells()} cells, {vias} via cells, top {args.top}")
