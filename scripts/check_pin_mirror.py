#!/usr/bin/env python3
"""Pin mirror check of m_clean against s_prach."""

import re
import sys


def read_def_pins(path):
    """Return die box and {pin: (layer, x, y)} from the PINS section of a DEF."""
    text = open(path).read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise SystemExit(f"FAIL: {path} has no END DESIGN, so it is not complete")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL: no PINS section in " + path)
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    return die, pins


def read_lef_pins(path):
    """Return die box and {pin: (layer, x, y)} of the first shape of each pin of a LEF abstract."""
    text = open(path).read()
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise SystemExit(f"FAIL: {path} has no END LIBRARY, so it is not complete")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit("FAIL: no SIZE in " + path)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    die = [x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2))]
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", text, re.S | re.M):
        name, body, end = match.groups()
        if end != name:
            raise SystemExit(f"FAIL: pin {name} of {path} ends as {end}")
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
        if shape:
            x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
            pins[name.replace("\\", "")] = (shape.group(1), (x1 + x2) / 2, (y1 + y2) / 2)
    return die, pins


def read_pins(path):
    return read_lef_pins(path) if path.endswith(".lef") else read_def_pins(path)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_pin_mirror.py LAYOUT.def|ABSTRACT.lef")
    die, pins = read_pins(sys.argv[1])
    print(f"pin mirror: {sys.argv[1]}, {len(pins)} placed pins")
    sources = sorted(name for name in pins if name.startswith("s_prach_"))
    if not sources:
        raise SystemExit("FAIL: no s_prach pins placed")
    faults = []
    for name in sources:
        mirror = "m_clean_" + name[len("s_prach_"):]
        if mirror not in pins:
            faults.append(f"{mirror} is missing")
            continue
        layer, x, y = pins[name]
        mirror_layer, mirror_x, mirror_y = pins[mirror]

        # Compare edge, offset and layer
        if abs(x - die[0]) > 0.5:
            faults.append(f"{name} is not on the west edge (x {x:.3f})")
        if abs(mirror_x - die[2]) > 0.5:
            faults.append(f"{mirror} is not on the east edge (x {mirror_x:.3f})")
        if abs(y - mirror_y) > 0.0005:
            faults.append(f"{mirror} at y {mirror_y:.3f} does not mirror {name} at y {y:.3f}")
        if layer != mirror_layer:
            faults.append(f"{mirror} on {mirror_layer} does not mirror {name} on {layer}")
    extra = sorted(name for name in pins if name.startswith("m_clean_") and "s_prach_" + name[len("m_clean_"):] not in pins)
    faults += [f"{name} has no s_prach twin" for name in extra]
    print(f"pin mirror: {len(sources)} s_prach pins compared")
    for fault in faults:
        print("FAIL: " + fault)
    if faults:
        raise SystemExit(1)
    print("pin mirror: PASS")


if __name__ == "__main__":
    main()
