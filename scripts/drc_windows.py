# ============================================================================
# drc_windows.py   Die windows judged by several DRC draws
# ============================================================================

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db

COLUMNS = 26
ROWS = 17
BOUNDARY = (235, 0)


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# A window's GDS holds the cells and wires that reach into one window of the
# die grid. Cells and some wires stick out of the window, while the vias V1
# to V5 are clipped to it with a small halo. Over a macro only the upper vias
# fill the window, so the widest via extent gives the window.
VIAS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0)]


def window_index(path, die):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    width, height = die
    extent = None
    for layer, datatype in VIAS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox().to_dtype(layout.dbu)
            if extent is None or box.area() > extent.area():
                extent = box
    if extent is None or extent.empty():
        fail(f"{path} holds no via")
    column = math.floor(extent.center().x / (width / COLUMNS))
    row = math.floor(extent.center().y / (height / ROWS))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        fail(f"{path} lies outside the die grid")
    return column, row


def die_size(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        fail(f"{path} has no boundary layer")
    box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    return box.width(), box.height()


def read_draw(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"{folder} has no report.json")
    with open(report) as handle:
        checks = json.load(handle).get("checks", {})
    if "drc" not in checks:
        fail(f"{report} has no drc check")
    drc = checks["drc"]
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None:
        fail(f"{report} gives no drc_violations figure")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not windows:
        fail(f"{folder} holds no window GDS")
    return drc["status"], markers, windows


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--min-share", type=float, default=90.0)
parser.add_argument("draws", nargs="+")
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds):
    fail(f"no GDS {arguments.gds}")
die = die_size(arguments.gds)

# Each draw, with the windows new to it
judged = set()
failed = False
print(f"{'draw':<40} {'status':<6} {'markers':>7} {'windows':>7} {'new':>4} {'total':>5}")
for folder in arguments.draws:
    status, markers, windows = read_draw(folder)
    indices = {window_index(path, die) for path in windows}
    if len(indices) != len(windows):
        fail(f"{folder}: {len(windows)} window files map to {len(indices)} windows")
    new = indices - judged
    judged |= indices
    failed |= status != "pass" or markers != 0
    print(f"{os.path.basename(folder.rstrip('/')):<40} {status:<6} {markers:>7} "
          f"{len(indices):>7} {len(new):>4} {len(judged):>5}")

# Windows not judged by any draw
total = COLUMNS * ROWS
share = 100.0 * len(judged) / total
missing = sorted((column, row) for column in range(COLUMNS) for row in range(ROWS)
                 if (column, row) not in judged)
print(f"judged {len(judged)} of {total} windows ({share:.1f}%)")
print("not judged (column, row), 0 at the south-west corner:")
for start in range(0, len(missing), 10):
    print("  " + " ".join(f"({column},{row})" for column, row in missing[start:start + 10]))

if failed:
    fail("a draw failed or found markers")
if share < arguments.min_share:
    fail(f"{share:.1f}% of the windows judged, under {arguments.min_share:.0f}%")
print("drc_windows: PASS")
