# ============================================================================
# units_picture.py   Placed cells coloured by unit
# ============================================================================

# $PYTHON_EXE flow/units_picture.py CELLS IMAGE, where CELLS is the cell
# list that scripts/unit_report.tcl writes.
import sys

import klayout.db as kdb
import klayout.lay as klay

COLOURS = {
    "u_array_h":    0x1F77B4,
    "u_array_v":    0xD62728,
    "u_tbuf_fwd":   0x2CA02C,
    "u_tbuf_inv":   0x98DF8A,
    "u_seq":        0x9467BD,
    "u_quant":      0xFF7F0E,
    "u_dequant":    0x8C564B,
    "u_resid_in":   0x17BECF,
    "u_recon_out":  0x9EDAE5,
    "u_coef_in":    0xE377C2,
    "u_coef_out":   0xF7B6D2,
    "u_slist_q":    0xBCBD22,
    "u_slist_dq":   0xDBDB8D,
    "u_cfg":        0x7F7F7F,
}

# The clock divider and reset synchronizers have a handful of cells each,
# so they share one colour.
SMALL_UNITS = {"u_clkdiv", "u_rst_core", "u_rst_cfg"}
SMALL_LABEL = "clock, resets"
SMALL_COLOUR = 0x000000
OTHER_COLOUR = 0xC7C7C7

WIDTH_PX = 900
LEGEND_UM = 70.0
TEXT_UM = 4.0


def fail(text):
    print(f"units_picture: FAIL {text}")
    sys.exit(1)


def read_cells(path):
    die = None
    middle = None
    shapes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "die" and len(words) == 5:
                die = [float(value) for value in words[1:]]
            elif words[0] == "middle" and len(words) == 3:
                middle = [float(value) for value in words[1:]]
            elif words[0] in ("cell", "macro") and len(words) == 6:
                shapes.append((words[0], words[1], [float(value) for value in words[2:]]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: unparsed line: {line}")
    if die is None or middle is None or not shapes:
        fail(f"{path} lacks the die, the middle region or any cell")
    return die, middle, shapes


def legend_key(unit):
    if unit in SMALL_UNITS:
        return SMALL_LABEL
    return unit if unit in COLOURS else "other"


def main():
    if len(sys.argv) != 3:
        fail("usage: units_picture.py CELLS IMAGE")
    cells_path, image_path = sys.argv[1:]
    die, middle, shapes = read_cells(cells_path)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")

    # One layer per legend entry, cells and macro outlines apart
    keys = list(COLOURS) + [SMALL_LABEL, "other"]
    colour = dict(COLOURS, **{SMALL_LABEL: SMALL_COLOUR, "other": OTHER_COLOUR})
    cell_layer = {key: layout.layer(index + 1, 0) for index, key in enumerate(keys)}
    macro_layer = {key: layout.layer(index + 1, 1) for index, key in enumerate(keys)}
    frame_layer = layout.layer(100, 0)
    used = set()

    for kind, unit, (x0, y0, x1, y1) in shapes:
        key = legend_key(unit)
        used.add(key)
        layer = macro_layer[key] if kind == "macro" else cell_layer[key]
        top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    # Die outline and the edges of the middle region
    x0, y0, x1, y1 = die
    top.shapes(frame_layer).insert(kdb.DPath(
        [kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)],
        0.5))
    for x in middle:
        top.shapes(frame_layer).insert(
            kdb.DPath([kdb.DPoint(x, y0), kdb.DPoint(x, y1)], 0.3))

    # Legend east of the die, as filled boxes and polygon text
    generator = kdb.TextGenerator.default_generator()
    step = (y1 - y0) / (len(keys) + 1)
    row = 0
    for key in keys:
        if key not in used:
            continue
        y = y1 - (row + 1) * step
        left = x1 + 8.0
        top.shapes(cell_layer[key]).insert(
            kdb.DBox(left, y, left + TEXT_UM * 1.5, y + TEXT_UM * 1.5))
        label = generator.text(key, layout.dbu, TEXT_UM * 1.5)
        label.transform(kdb.Trans(int((left + TEXT_UM * 2.5) / layout.dbu), int(y / layout.dbu)))
        top.shapes(frame_layer).insert(label)
        row += 1

    view = klay.LayoutView()
    view.show_layout(layout, True)
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for key in keys:
        for layer, solid in ((cell_layer[key], True), (macro_layer[key], False)):
            node = klay.LayerPropertiesNode()
            info = layout.get_info(layer)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = colour[key]
            node.frame_color = colour[key] if solid else 0x000000
            node.dither_pattern = 0 if solid else 4
            node.width = 0 if solid else 2
            view.insert_layer(view.end_layers(), node)
    node = klay.LayerPropertiesNode()
    node.source = "100/0@1"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_box(kdb.DBox(x0 - 2.0, y0 - 2.0, x1 + LEGEND_UM, y1 + 2.0))
    height_px = int(WIDTH_PX * (y1 - y0 + 4.0) / (x1 - x0 + LEGEND_UM + 2.0))
    view.save_image(image_path, WIDTH_PX, height_px)
    print(f"units_picture: wrote {image_path} with {len(shapes)} instances in {len(used)} colours")


if __name__ == "__main__":
    main()
