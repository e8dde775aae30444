#!/usr/bin/env python3
# Layout picture coloured by unit

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_map import UNITS, MapError, read_map  # noqa: E402

import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402

COLOURS = {
    "prach_input": 0x800000,
    "pusch_remodulator": 0xF58231,
    "buffer_writer": 0xFFE119,
    "occasion_control": 0x808000,
    "kernel_table": 0x9A6324,
    "lane0": 0x469990,
    "lane1": 0x42D4F4,
    "lane2": 0x3CB44B,
    "lane3": 0x4363D8,
    "lane4": 0xBFEF45,
    "lane5": 0xDCBEFF,
    "lane6": 0xAAFFC3,
    "lane7": 0xF032E6,
    "adder_tree": 0x911EB4,
    "align_subtract": 0xE6194B,
    "output_buffer": 0x000075,
    "control_registers": 0xFABED4,
    "apb_bridge": 0xFFD8B1,
    "clock_reset": 0x000000,
    "spares": 0xFF0000,
    None: 0xA9A9A9,
}
SPARE_FRAME = 0xFF0000
SPARE_MARGIN = 1.5
SPARE_GROUP = re.compile(r"^(spare_.+_\d+)_\w+$")
MACRO_FILL = 0xDDDDDD
MACRO_FRAME = 0x404040
DIE_FRAME = 0x808080
TEXT_COLOUR = "#202020"
MAGICK = "magick"
FONT = "DejaVu-Sans"
TEXT_POINTS = 15
MACRO_TEXT_POINTS = 13
MARGIN = 6.0
LEGEND_COLUMNS = 4
LEGEND_ROW = 4.0


def micron_box(layout, box):
    return db.Box(*(int(round(value / layout.dbu)) for value in box))


# Label the picture with ImageMagick, because the stick font of the KLayout module has capitals only and
# would misspell the instance names
def annotate(source, target, labels, area, width, height, comment):
    command = [MAGICK, source, "-font", FONT, "-fill", TEXT_COLOUR]
    for text, x, y, size, rotate, anchor in labels:
        pixel_x = (x - area.left) / area.width() * width
        pixel_y = (area.top - y) / area.height() * height
        if anchor == "west":
            offset = f"{pixel_x:+.0f}{pixel_y - height / 2:+.0f}"
            command += ["-gravity", "West"]
        else:
            offset = f"{pixel_x - width / 2:+.0f}{pixel_y - height / 2:+.0f}"
            command += ["-gravity", "Center"]
        angle = "270x270" if rotate else ""
        command += ["-pointsize", f"{size}", "-annotate", f"{angle}{offset}", text]
    command += ["-set", "comment", comment, "-define", "png:exclude-chunk=date,time", target]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or result.stderr.strip():
        raise MapError(f"labelling failed: {result.stderr.strip() or result.returncode}")


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells coloured by unit")
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--source", default="the routed DEF")
    arguments = parser.parse_args()

    try:
        die, macros, cells = read_map(arguments.map)
    except MapError as error:
        print(f"unit image: FAIL, {error}")
        return 1
    print(f"unit image: {len(cells)} cells and {len(macros)} macros read from {arguments.map}")
    if not macros:
        print("unit image: FAIL, the map holds no macros")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("UNITS")

    # One layer a unit, in legend order, with the spare cells last so that they are drawn over the rest
    keys = [key for key, _ in UNITS if key != "spares"] + [None, "spares"]
    layer_of = {key: layout.layer(index + 1, 0) for index, key in enumerate(keys)}
    counts = dict.fromkeys(keys, 0)
    for unit, _, _, box in cells.values():
        if unit not in layer_of:
            print(f"unit image: FAIL, unit {unit} has no colour")
            return 1
        top.shapes(layer_of[unit]).insert(micron_box(layout, box))
        counts[unit] += 1

    # Frame each group of spare cells
    spare_layer = layout.layer(102, 0)
    groups = {}
    for name, (unit, _, _, box) in cells.items():
        match = SPARE_GROUP.match(name)
        if unit == "spares" and match:
            left, bottom, right, top_edge = groups.get(match.group(1), box)
            groups[match.group(1)] = (min(left, box[0]), min(bottom, box[1]), max(right, box[2]), max(top_edge, box[3]))
    for left, bottom, right, top_edge in groups.values():
        outer = (left - SPARE_MARGIN, bottom - SPARE_MARGIN, right + SPARE_MARGIN, top_edge + SPARE_MARGIN)
        inner = (left - SPARE_MARGIN + 0.4, bottom - SPARE_MARGIN + 0.4, right + SPARE_MARGIN - 0.4, top_edge + SPARE_MARGIN - 0.4)
        top.shapes(spare_layer).insert(db.Region(micron_box(layout, outer)) - db.Region(micron_box(layout, inner)))

    # Die outline and macros
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    x0, y0, x1, y1 = die
    outline = db.Region(micron_box(layout, die)) - db.Region(micron_box(layout, (x0 + 0.3, y0 + 0.3, x1 - 0.3, y1 - 0.3)))
    top.shapes(die_layer).insert(outline)
    labels = []
    for name, _, unit, box in macros:
        top.shapes(macro_layer).insert(micron_box(layout, box))
        label = name.replace(".u_macro", "")
        if unit.startswith("lane"):
            label += f", lane {unit[4:]}"
        labels.append((label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, MACRO_TEXT_POINTS, True, "centre"))

    # Note the edges of the data flow
    middle = (y0 + y1) / 2
    labels.append(("west: PRACH and PUSCH in", x0 - MARGIN / 2, middle, TEXT_POINTS, True, "centre"))
    labels.append(("east: cleaned bins out", x1 + MARGIN / 2, middle, TEXT_POINTS, True, "centre"))
    labels.append(("north: APB, scan, clk and rst_n", (x0 + x1) / 2, y1 + MARGIN / 2, TEXT_POINTS, False, "centre"))

    # Legend below the die
    entries = [(key, label) for key, label in UNITS + [(None, "unassigned")] if counts[key]]
    if groups:
        entries = [(key, f"{label} in {len(groups)} groups" if key == "spares" else label) for key, label in entries]
    rows = -(-len(entries) // LEGEND_COLUMNS)
    column_width = (x1 - x0) / LEGEND_COLUMNS
    legend_top = y0 - MARGIN
    for number, (key, label) in enumerate(entries):
        column, row = divmod(number, rows)
        left = x0 + column * column_width
        bottom = legend_top - (row + 1) * LEGEND_ROW
        top.shapes(layer_of[key]).insert(micron_box(layout, (left, bottom, left + 3.0, bottom + 3.0)))
        labels.append((f"{label} ({counts[key]:,} cells)", left + 4.2, bottom + 1.5, TEXT_POINTS, False, "west"))
    legend_bottom = legend_top - rows * LEGEND_ROW

    # Render the shapes
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    styles = [(layer_of[key], COLOURS[key], COLOURS[key]) for key in keys]
    styles += [(die_layer, DIE_FRAME, DIE_FRAME), (macro_layer, MACRO_FILL, MACRO_FRAME), (spare_layer, SPARE_FRAME, SPARE_FRAME)]
    view.clear_layers()
    for layer, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    area = db.DBox(x0 - MARGIN, legend_bottom - 1.0, x1 + MARGIN, y1 + MARGIN)
    height = int(round(arguments.width * area.height() / area.width()))
    with tempfile.TemporaryDirectory() as folder:
        shapes = os.path.join(folder, "shapes.png")
        view.save_image_with_options(shapes, arguments.width, height, 0, 2, 0, area, False)
        if not os.path.isfile(shapes) or os.path.getsize(shapes) == 0:
            print("unit image: FAIL, the layout view wrote no picture")
            return 1

        # Label with a proper font, and mark the file as generated
        comment = f"Generated by scripts/unit_image.py (make unit-image) from {arguments.source}"
        try:
            annotate(shapes, arguments.out, labels, area, arguments.width, height, comment)
        except (MapError, OSError) as error:
            print(f"unit image: FAIL, {error}")
            return 1
    print(f"unit image: {arguments.width} x {height} px written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
