#!/usr/bin/env python3
"""Setup paths of a stage by class: worst slack, endpoints below -25 and -50 ps, cell and wire share, SLVT share."""

import argparse
import json
import os
import re
import sys

# Classes in the order they are tried, each by its endpoint or startpoint
LANE = r"^g_lane\[\d+\]\.u_lane\."
CLASSES = [
    ("port paths", lambda start, end, cell: "/" not in start or "/" not in end),
    ("clock gate enables", lambda start, end, cell: cell.startswith("ICG")),
    ("bank macro addresses", lambda start, end, cell: re.match(r"^u_buffer_\d+_\d+\.u_macro/addr_in", end)),
    ("bank macro data and controls", lambda start, end, cell: re.match(r"^u_buffer_\d+_\d+\.u_macro/", end)),
    ("kernel macro inputs", lambda start, end, cell: re.match(r"^u_kernel_table\..*u_macro/", end)),
    ("kernel word fan-out", lambda start, end, cell: start.startswith("u_kernel_table.") and re.match(LANE, end)),
    ("lane multiply, stage 5", lambda start, end, cell: re.match(LANE + r"c[iq]_x[iq]_", end)),
    ("lane multiply, stage 6", lambda start, end, cell: re.match(LANE + r"product_[iq]", end)),
    ("lane, other", lambda start, end, cell: re.match(LANE, end)),
    ("re-modulator partial products", lambda start, end, cell: end.startswith("u_pusch_remodulator.part_")),
    ("re-modulator, other", lambda start, end, cell: end.startswith("u_pusch_remodulator.")),
    ("adder tree", lambda start, end, cell: end.startswith("u_adder_tree.")),
    ("per-bin accumulate loop", lambda start, end, cell: end.startswith("u_align_subtract.accumulator_")),
    ("round-subtract-saturate", lambda start, end, cell: end.startswith("u_align_subtract.result_")),
    ("align and subtract, other", lambda start, end, cell: end.startswith("u_align_subtract.")),
    ("register file read data", lambda start, end, cell: end.startswith("u_control_registers.response_data")),
    ("register file, other", lambda start, end, cell: end.startswith("u_control_registers.")),
    ("output buffer", lambda start, end, cell: end.startswith("u_output_buffer.")),
    ("buffer writer", lambda start, end, cell: end.startswith("u_buffer_writer.")),
]


def classify(path):
    start, end = path["startpoint"], path["endpoint"]
    cell = path["source_path"][-1]["cell"] if path["source_path"] else ""
    for name, rule in CLASSES:
        if rule(start, end, cell):
            return name
    return "other"


def shares(path):
    """Cell and wire delay of the data path in ps, and its logic cells."""
    points = path["source_path"]
    start = path["startpoint"]
    first = 0
    for index, point in enumerate(points):
        if point["pin"] == start or point["instance"] == start:
            first = index
            break
    cell_ps = wire_ps = 0.0
    cells = []
    for before, after in zip(points[first:], points[first + 1:]):
        step = 1e12 * (after["arrival"] - before["arrival"])
        if before["instance"] == after["instance"] and before["instance"]:
            cell_ps += step
        else:
            wire_ps += step
        if after["instance"] and "capacitance" in after and after["instance"] != start:
            cells.append((after["instance"], after["cell"]))
    return cell_ps, wire_ps, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks JSON of scripts/path_classes.tcl")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    # The timer's warnings land in the same file, each on a line of its own
    try:
        lines = open(arguments.report).read().splitlines()
        warnings = [line for line in lines if line.startswith("[WARNING ")]
        checks = json.loads("\n".join(line for line in lines if not line.startswith("[WARNING ")))["checks"]
        for warning in warnings:
            print(f"path classes: {warning}")
    except (OSError, ValueError, KeyError) as error:
        print(f"path classes: FAIL, cannot read {arguments.report}: {error}")
        sys.exit(1)
    if not checks:
        print(f"path classes: FAIL, {arguments.report} holds no path")
        sys.exit(1)

    # Gather every endpoint's path into its class
    classes = {}
    for path in checks:
        if path.get("path_type") != "max" or "slack" not in path:
            print(f"path classes: FAIL, unexpected entry for {path.get('endpoint')}")
            sys.exit(1)
        classes.setdefault(classify(path), []).append(path)

    # Print one row a class, worst first
    print(f"path classes: {arguments.label}, {len(checks)} endpoints in the report")
    print(f"{'class':32s} {'ends':>5s} {'worst ps':>9s} {'< -25':>6s} {'< -50':>6s} {'cell %':>7s} {'wire %':>7s} "
          f"{'SLVT %':>7s}  worst endpoint")
    rows = []
    for name, paths in classes.items():
        paths.sort(key=lambda path: path["slack"])
        worst = paths[0]
        cell_ps, wire_ps, _ = shares(worst)
        failing = [path for path in paths if path["slack"] < 0] or paths[:1]
        cells = {}
        for path in failing:
            cells.update(dict(shares(path)[2]))
        slvt = sum(1 for master in cells.values() if master.endswith("_SL"))
        total = cell_ps + wire_ps
        rows.append((1e12 * worst["slack"], name, len(paths), sum(1 for path in paths if path["slack"] < -25e-12),
                     sum(1 for path in paths if path["slack"] < -50e-12), 100 * cell_ps / total if total else 0.0,
                     100 * wire_ps / total if total else 0.0, 100.0 * slvt / len(cells) if cells else 0.0,
                     worst["endpoint"], worst["startpoint"]))
    for worst, name, count, below25, below50, cell_share, wire_share, slvt_share, endpoint, startpoint in sorted(rows):
        print(f"{name:32s} {count:5d} {worst:+9.1f} {below25:6d} {below50:6d} {cell_share:7.1f} {wire_share:7.1f} "
              f"{slvt_share:7.1f}  {endpoint} from {startpoint}")

    # Every timed port, grouped by interface, worst first
    ports = os.path.splitext(arguments.report)[0] + ".ports"
    try:
        entries = [line.split() for line in open(ports) if line.strip()]
        groups = {}
        for name, direction, slack, endpoint in entries:
            groups.setdefault((re.sub(r"\[\d+\]", "[*]", name), direction), []).append((float(slack), endpoint))
    except (OSError, ValueError) as error:
        print(f"path classes: FAIL, cannot read {ports}: {error}")
        sys.exit(1)
    print(f"path classes: {len(entries)} timed ports")
    print(f"{'port':24s} {'dir':6s} {'count':>5s} {'worst ps':>9s}  worst endpoint")
    for (name, direction), slacks in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        slack, endpoint = min(slacks)
        print(f"{name:24s} {direction:6s} {len(slacks):5d} {slack:+9.1f}  {endpoint}")


if __name__ == "__main__":
    main()
