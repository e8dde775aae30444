#!/usr/bin/env python3
"""LEF abstract against the final DEF."""

import argparse
import re
import sys
from collections import Counter

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
CHIP_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_UM = 0.0005


class ReadError(Exception):
    pass


def rounded(rect):
    """A rectangle as whole nanometres, so that LEF and DEF shapes compare exactly."""
    x1, y1, x2, y2 = rect
    return (round(min(x1, x2) * 1000), round(min(y1, y2) * 1000), round(max(x1, x2) * 1000), round(max(y1, y2) * 1000))


def read_lef(path):
    """Return the outline, {pin: (direction, use, Counter of (layer, rect))} and {layer: shape count} of OBS."""
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ReadError(f"{len(macros)} macros in {path}")
    if not re.search(rf"^END {re.escape(macros[0])}\s*$\s*^END LIBRARY\s*$", text, re.M):
        raise ReadError(f"{path} does not end with END {macros[0]} and END LIBRARY, so it is not complete")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ReadError(f"no SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    outline = (float(origin.group(1)) if origin else 0.0, float(origin.group(2)) if origin else 0.0,
               float(size.group(1)), float(size.group(2)))

    pins = {}
    obstructions = Counter()
    state = None
    layer = None
    name = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if state is None:
            if keyword == "PIN":
                name = words[1].replace("\\", "")
                if name in pins:
                    raise ReadError(f"{path} line {number}: pin {name} is given twice")
                pins[name] = ["", "", Counter()]
                state, layer = "pin", None
            elif keyword == "OBS":
                state, layer = "obs", None
            continue
        if keyword == "END" and (state == "obs" and len(words) == 1 or state == "pin" and len(words) > 1 and words[1] == name):
            state = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ReadError(f"{path} line {number}: shape before any LAYER")
            if keyword == "POLYGON" or words[1] == "MASK":
                raise ReadError(f"{path} line {number}: {keyword} {words[1]} is not read by this check")
            rect = rounded([float(value) for value in words[1:5]])
            if state == "pin":
                pins[name][2][(layer, rect)] += 1
            else:
                obstructions[layer] += 1
        elif state == "pin" and keyword == "DIRECTION":
            pins[name][0] = words[1]
        elif state == "pin" and keyword == "USE":
            pins[name][1] = words[1]
    if state is not None:
        raise ReadError(f"{path} ends inside {state} {name or ''}")
    return outline, pins, obstructions


def rotate(box, orientation):
    """A pin shape relative to its origin, turned as DEF orientations turn it."""
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }
    if orientation not in turned:
        raise ReadError(f"unknown orientation {orientation}")
    return turned[orientation]


def read_def(path):
    """Return the die box, {pin: (direction, use, Counter of (layer, rect))} and the M7 stripes of each special net."""
    text = open(path).read()
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise ReadError(f"{path} has no END DESIGN, so it is not complete")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ReadError(f"no UNITS or rectangular DIEAREA in {path}")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    # Pins, each port's shapes moved to its place
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ReadError(f"no PINS section in {path}")
    pins = {}
    for entry in re.split(r";\s*\n(?=\s*- |\s*$)", section.group(1)):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not head:
            raise ReadError(f"unreadable pin entry: {entry.strip()[:60]}")
        if "POLYGON" in entry:
            raise ReadError(f"pin {head.group(1)} has a polygon, which this check does not read")
        name = head.group(1).replace("\\", "")
        if name in pins:
            raise ReadError(f"pin {name} is given twice in {path}")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = Counter()
        for port in re.split(r"\+ PORT\b", entry):
            layers = re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layers and not place:
                raise ReadError(f"pin {name} has shapes but no place")
            for layer, *box in layers:
                x1, y1, x2, y2 = rotate([int(value) for value in box], place.group(3))
                x, y = int(place.group(1)), int(place.group(2))
                shapes[(layer, rounded([(x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale]))] += 1
        pins[name] = [direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes]

    # M7 stripes of the supply nets
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ReadError(f"no SPECIALNETS section in {path}")
    stripes = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        found = Counter()
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)",
                entry.group(2)):
            if layer != "M7" or int(width) == 0:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                raise ReadError(f"special net {entry.group(1)} has a diagonal M7 wire")
            found[("M7", rounded([value / scale for value in box]))] += 1
        stripes[entry.group(1)] = found
    return die, pins, stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()

    print(f"abstract check: {arguments.lef} against {arguments.layout}")
    try:
        outline, lef_pins, obstructions = read_lef(arguments.lef)
        die, def_pins, stripes = read_def(arguments.layout)
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL, cannot read the views: {error}")
        sys.exit(1)
    faults = []

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if die[0] != 0 or die[1] != 0 or outline[0] != 0 or outline[1] != 0:
        faults.append(f"die origin ({die[0]}, {die[1]}) or LEF origin ({outline[0]}, {outline[1]}) is not zero")
    if abs(outline[2] - width) > TOLERANCE_UM or abs(outline[3] - height) > TOLERANCE_UM:
        faults.append(f"LEF SIZE {outline[2]} BY {outline[3]} differs from DIEAREA {width:.3f} x {height:.3f}")
    print(f"abstract check: outline {outline[2]} x {outline[3]} um, DIEAREA {width:.3f} x {height:.3f} um")

    # Pins, direction, layer and place
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"DEF pin {name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"LEF pin {name} is not in the DEF")
    compared = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        def_direction, def_use, def_shapes = def_pins[name]
        if lef_direction != def_direction:
            faults.append(f"pin {name} is {lef_direction} in the LEF and {def_direction} in the DEF")
        if lef_use != def_use:
            faults.append(f"pin {name} has USE {lef_use} in the LEF and {def_use} in the DEF")
        if lef_shapes != def_shapes:
            only_lef = sorted((lef_shapes - def_shapes).elements())[:2]
            only_def = sorted((def_shapes - lef_shapes).elements())[:2]
            faults.append(f"pin {name} shapes differ: LEF only {only_lef}, DEF only {only_def} (nm)")
        compared += 1
    print(f"abstract check: {compared} pins compared for direction, layer and place")

    # Obstructions on the signal layers, nothing on the chip's layers
    for layer in SIGNAL_LAYERS:
        if obstructions[layer] == 0:
            faults.append(f"no obstruction on {layer}")
    for layer in CHIP_LAYERS:
        pin_shapes = sum(1 for _, _, shapes in lef_pins.values() for shape_layer, _ in shapes if shape_layer == layer)
        if obstructions[layer] or pin_shapes:
            faults.append(f"{obstructions[layer]} obstructions and {pin_shapes} pin shapes on {layer}, which the chip's grid owns")
    print("abstract check: obstructions " + ", ".join(f"{layer} {obstructions[layer]}" for layer in SIGNAL_LAYERS))

    # Supply pins on the M7 straps
    for net, use in SUPPLIES.items():
        if net not in lef_pins:
            faults.append(f"supply pin {net} is missing from the LEF")
            continue
        _, lef_use, shapes = lef_pins[net]
        if lef_use != use:
            faults.append(f"supply pin {net} has USE {lef_use}, not {use}")
        off_strap = [layer for layer, _ in shapes if layer != "M7"]
        if off_strap:
            faults.append(f"supply pin {net} has {len(off_strap)} shapes off M7 ({off_strap[0]})")
        straps = stripes.get(net, Counter())
        if not straps:
            faults.append(f"the DEF has no M7 straps on {net}")
        elif shapes != straps:
            faults.append(f"supply pin {net}: {sum((shapes - straps).values())} LEF shapes are no M7 strap, "
                          f"{sum((straps - shapes).values())} M7 straps have no LEF shape")
        print(f"abstract check: {net} {sum(shapes.values())} LEF shapes, {sum(straps.values())} M7 straps in the DEF")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"abstract check: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("abstract check: PASS")


if __name__ == "__main__":
    main()
