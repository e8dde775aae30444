#!/usr/bin/env python3
"""Pin order file from the final DEF."""

import re
import sys

EDGES = ("west", "north", "east", "south")
EDGE_TOLERANCE_UM = 0.5


def rotate(box, orientation):
    """Pin shape relative to its origin, turned as DEF orientations turn it."""
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }
    return turned[orientation]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_order.py LAYOUT.def PINS_FILE")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL: no PINS section in " + sys.argv[1])

    # Read each signal pin's first shape and place
    rows = []
    supplies = 0
    faults = []
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            faults.append("unreadable pin entry: " + entry.strip()[:60])
            continue
        name = name.group(1).replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies += 1
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            faults.append(f"{name} has no placed shape")
            continue
        box = rotate([int(v) for v in layer.groups()[1:]], place.group(3))
        x = (int(place.group(1)) + (box[0] + box[2]) / 2) / units
        y = (int(place.group(2)) + (box[1] + box[3]) / 2) / units
        distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_TOLERANCE_UM:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}) is on no edge")
            continue
        offset = y - die[1] if edge in ("west", "east") else x - die[0]
        rows.append((EDGES.index(edge), round(offset, 4), name, edge, layer.group(1)))

    for fault in faults:
        print("FAIL: " + fault)
    if faults:
        raise SystemExit(1)

    # Write edge, layer, offset and name, by edge and offset
    rows.sort()
    with open(sys.argv[2], "w") as output:
        output.write(f"# Pin order of {sys.argv[1].split('/')[-1]}, written by scripts/pin_order.py\n")
        output.write(f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; offsets in um from the south or west end of each edge\n")
        output.write("# edge layer offset_um name\n")
        for _, offset, name, edge, layer in rows:
            output.write(f"{edge} {layer} {offset:.3f} {name}\n")
    counts = ", ".join(f"{sum(1 for row in rows if row[3] == edge)} {edge}" for edge in EDGES)
    print(f"pin order: {len(rows)} signal pins ({counts}), {supplies} supply pins on the M7 straps left out")


if __name__ == "__main__":
    main()
