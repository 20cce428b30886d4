# ============================================================================
# merge_gds.py   Routed DEF and cell GDS merged into one stream
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f"merge_gds: {text}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ============================================================================
# DEF with the platform's layer map
# ============================================================================

# The reader takes LEF paths relative to the folder of the DEF, and a LEF
# that it misses drops every via with a warning alone. The LEF files are
# given here with absolute paths instead of the technology file's list.
technology = db.Technology.create_technology("merge")
technology.load(args.lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# Every cell of the DEF stays an empty instance of its own name, to be
# filled from the cell streams below.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{args.def_file} gives no single top cell")
design_cells = {layout.cell(index).name for index in top.each_child_cell()}

# ============================================================================
# Cell streams
# ============================================================================

# A cell that the DEF already holds is filled with its layout; every other
# cell of the library is dropped afterwards.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in args.gds:
    layout.read(path, gds_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for name in sorted(design_cells):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0:
        if allow_empty is None or not allow_empty.fullmatch(name):
            empty.append(name)
        else:
            print(f"merge_gds: {name} has no layout and stays an empty cell")
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

# ============================================================================
# Pin shapes
# ============================================================================

# The block's pins come on the pin layers of the map alone (M4.PIN and so
# on). They are copied onto the drawn metal of the same name as well, so
# that a wire drawn at the next level meets metal.
drawn_by_name = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name:
        drawn_by_name[info.name] = layer_index
pin_pairs = []
for name, layer_index in drawn_by_name.items():
    if name.endswith(config.pins_suffix) and name[:-len(config.pins_suffix)] in drawn_by_name:
        pin_pairs.append((layer_index, drawn_by_name[name[:-len(config.pins_suffix)]]))
if not pin_pairs:
    fail("no pin layer found in the stream")
copied = 0
for pin_layer, drawn_layer in pin_pairs:
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn_layer).insert(shape)
            copied += 1
if copied == 0:
    fail("no pin shape found on the top cell")

# ============================================================================
# Sanity
# ============================================================================

# The vias of the routing sit on V1 to V7, which no cell layout uses.
with open(args.lyt) as channel:
    via_map = re.findall(r"'V([1-7]) : (\d+)/(\d+)'", channel.read())
if not via_map:
    fail(f"{args.lyt} maps no via layer")
via_count = 0
for _, layer, datatype in via_map:
    index = layout.find_layer(int(layer), int(datatype))
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            via_count += 1
            iterator.next()
if via_count == 0:
    fail("the stream holds no via of the routing, so the LEF was not read")

layout.write(args.out)
print(f"merge_gds: {args.out} with {len(design_cells)} cells, {copied} pin shapes on drawn metal, "
      f"{via_count} via shapes under the top cell")
