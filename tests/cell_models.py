#!/usr/bin/env python3
"""Cell models for every Vt"""

import argparse
import pathlib
import re
import sys

# Physical cells that the kit's models leave out or give for RVT only
PHYSICAL_CELLS = ["TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    parser.add_argument("--list", required=True, help="file list to write")
    parser.add_argument("--extra", nargs="*", default=[], help="models to list after the cells")
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        sys.exit(f"cell models: only {len(sources)} model files in {kit}")

    # Rename the RVT cells for LVT and SLVT
    written = []
    for vt, suffix in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
        for source in sources:
            text = source.read_text()
            target = out / source.name.replace("_RVT_", f"_{vt}_")
            if suffix != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            target.write_text(text)
            written.append(target)
        empty = out / f"physical_{vt}.v"
        empty.write_text("".join(f"module {cell}_ASAP7_75t_{suffix};\nendmodule\n" for cell in PHYSICAL_CELLS))
        written.append(empty)

    # Check that every Vt got its models
    cells = {}
    for path in written:
        for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M):
            cells[name] = path
    for suffix in ("R", "L", "SL"):
        count = sum(1 for name in cells if name.endswith(f"_ASAP7_75t_{suffix}"))
        print(f"cell models: {count} cells for _{suffix}")
        if count < 150:
            sys.exit(f"cell models: too few cells for _{suffix}")

    pathlib.Path(arguments.list).write_text(
        "".join(f"{path}\n" for path in written) + "".join(f"{path}\n" for path in arguments.extra))


if __name__ == "__main__":
    main()
