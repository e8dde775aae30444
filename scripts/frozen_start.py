#!/usr/bin/env python3
"""Write the start of sign-off's frozen check: an extract of a released DEF.

The extract keeps what the outline, the ports, the pins and the pin order are read from:
the header with the die area, every row, the macros (so that the start holds cells) and the
whole PINS section. It leaves out tracks, vias, standard cells, nets and wiring.

    frozen_start.py RELEASED.def OUTPUT.def --release 1.2 --macro fakeram7_256x32 --macro fakeram_256x128

The first line of the output names the release and the checksum of the DEF it came from.
Every section that the extract needs must be found, or the script fails.
"""
import argparse
import hashlib
import re
import sys


def fail(message):
    print(f"frozen start: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--release", required=True)
    parser.add_argument("--macro", action="append", required=True, help="master name of a macro to keep")
    args = parser.parse_args()

    data = open(args.source, "rb").read()
    digest = hashlib.sha256(data).hexdigest()
    lines = data.decode().splitlines()

    header, rows, macros, pins = [], [], [], []
    section = None
    seen = set()
    component = []
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if section is None:
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                header.append(line)
                seen.add(word)
            elif word == "ROW":
                rows.append(line)
            elif word == "COMPONENTS":
                section = "COMPONENTS"
                seen.add(word)
            elif word == "PINS":
                section = "PINS"
                seen.add(word)
            elif word in ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                section = word
            continue
        if word == "END" and line.split()[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS":
            component.append(line)
            if line.rstrip().endswith(";"):
                fields = " ".join(component).split()
                if len(fields) < 3 or fields[0] != "-":
                    fail(f"unread component: {' '.join(component)}")
                if fields[2] in args.macro:
                    macros.append(component)
                component = []
        elif section == "PINS":
            pins.append(line)

    for word in ("VERSION", "DESIGN", "UNITS", "DIEAREA", "COMPONENTS", "PINS"):
        if word not in seen:
            fail(f"{args.source} has no {word}")
    if not rows:
        fail(f"{args.source} has no rows")
    if not macros:
        fail(f"{args.source} places none of the macros {', '.join(args.macro)}")
    count = sum(1 for line in pins if line.lstrip().startswith("- "))
    if count == 0:
        fail(f"{args.source} has no pins")

    with open(args.output, "w") as out:
        out.write(f"# Frozen start of release {args.release}: die area, rows, macros and pins of the release {args.release} DEF "
                  f"(sha256 {digest}), written by scripts/frozen_start.py; do not edit\n")
        for line in header:
            out.write(line + "\n")
        for line in rows:
            out.write(line + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for component in macros:
            for line in component:
                out.write(line + "\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {count} ;\n")
        for line in pins:
            out.write(line + "\n")
        out.write("END PINS\nEND DESIGN\n")
    print(f"frozen start: {len(rows)} rows, {len(macros)} macros, {count} pins from {args.source} (sha256 {digest[:16]}...)")


if __name__ == "__main__":
    main()
