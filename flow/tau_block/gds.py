#!/usr/bin/env python3
# Block GDS stream

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"GDS ERROR: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Stream the routed block to GDS with the cell, SRAM and tile layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tile-lef", required=True)
parser.add_argument("--tile-gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_2P_512x32_c2_bm_bist"
tile = "tau_tile"
lefs = [
    kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef",
    kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    kit / "sg13g2_sram" / "lef" / f"{sram}.lef",
    Path(args.tile_lef).resolve(),
]
layouts = [
    kit / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds",
    kit / "sg13g2_sram" / "gds" / f"{sram}.gds",
    Path(args.tile_gds).resolve(),
]
for path in lefs + layouts:
    if not path.is_file():
        fail(f"{path} does not exist")

# Read the DEF against the LEF views
# The LEF paths are given absolute, because the reader looks for them beside the DEF, and a DEF read
# without them loses its vias, or its tile outline, with only a warning.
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
if not layout.has_cell(tile):
    fail(f"{args.def_file} places no {tile}")
placed = {layout.cell(index).name for index in layout.cell(args.top).each_child_cell()}

# Replace the LEF outlines of the cells, SRAMs and tiles by their layouts
# Vias that the reader made from the DEF and LEF stay. The emptied cells are marked as ghosts, so each
# layout file fills them, while a cell that is already filled keeps its first layout. The tile's
# stream also holds the kit's cells, which must not be added a second time.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in layouts:
    print(f"Reading {path}")
    layout.read(str(path), stream_options)

# Check that the tile arrived whole
tile_cell = layout.cell(tile)
if tile_cell is None or tile_cell.is_empty() or tile_cell.child_instances() == 0:
    fail(f"{args.tile_gds} gave no layout for {tile}")
tile_box = tile_cell.dbbox()
print(f"Tile {tile}: {tile_box.width():.2f} x {tile_box.height():.2f} um, {tile_cell.child_instances()} instances")

# Keep the block and what it instantiates
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# Check that every cell that the block places has a layout and hangs under the block
# Some cells inside the SRAM's own stream are empty by design, so only the placed ones are checked.
empty = [cell.name for cell in output.each_cell() if cell.name in placed and cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells without a layout: {', '.join(sorted(empty)[:10])}")
orphans = [cell.name for cell in output.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells outside {args.top}: {', '.join(sorted(orphans)[:10])}")
for name in (sram, tile):
    if not output.has_cell(name):
        fail(f"no {name} in the stream")
vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    fail("no via cells, so the LEF was not read with the DEF")

output.write(args.out)
print(f"Wrote {args.out}: {output.cells()} cells, {vias} via cells, top {args.top}")
