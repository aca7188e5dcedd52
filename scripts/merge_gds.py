#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and the SRAM's layout merged in."""
import argparse
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, which loses the vias of a DEF read from elsewhere,
# so every LEF is given by its full path.
technology = db.Technology()
technology.load(str(Path(args.lyt).resolve()))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(Path(path).resolve()) for path in args.lef]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Abstract views of the cells give way to their drawn layout.
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.name in abstracts and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)
missing = [cell.name for cell in layout.each_cell()
           if cell.name in abstracts and not cell.name.startswith("VIA_") and cell.is_empty() and cell.child_cells() == 0]
empty_fill = [name for name in missing if name.startswith("sky130_fd_sc_hd__fill")]
missing = [name for name in missing if name not in empty_fill]
if missing:
    raise SystemExit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Port shapes are written on the pin datatype alone; copied to drawing, they join the wires that end on them.
copied = 0
for layer_number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    shapes = top.shapes(pin)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1

# Only the top and the cells below it are written.
# Library cells that the design doesn't use go, but not their subcells that it does use, which a
# recursive delete would take out of the design too.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
layout.write(args.out)
print(f"merge_gds: {top.name} with {len(abstracts)} cells, {copied} pin shapes copied to drawing, written to {args.out}")
