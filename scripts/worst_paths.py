#!/usr/bin/env python3
# Worst paths by unit

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_map import BANK_WRITE_PINS, UNIT_LABELS, MapError, read_map  # noqa: E402

# Stage names of the units' own logic
STAGES = {
    "prach_input": "PRACH input",
    "pusch_remodulator": "re-modulator",
    "buffer_writer": "buffer writer",
    "occasion_control": "occasion control",
    "kernel_table": "kernel table",
    "adder_tree": "adder tree",
    "align_subtract": "accumulate and subtract",
    "output_buffer": "output buffer",
    "control_registers": "control registers",
    "apb_bridge": "APB bridge",
    "clock_reset": "clock tree and resets",
}
MULTIPLY_REGISTERS = re.compile(r"\.(ci_|cq_|product_|part_)")


def stage_name(key, end):
    """Name the stage of a unit, after what the path ends in"""
    if key is None:
        return "unassigned cells"
    if key not in STAGES and not key.startswith("lane"):
        return key
    multiply = bool(MULTIPLY_REGISTERS.search(end))
    if key.startswith("lane"):
        if multiply:
            return f"lane {key[4:]} multiply"
        if ".address" in end or "/addr_in" in end:
            return f"lane {key[4:]} address add"
        return f"lane {key[4:]} logic"
    if key == "pusch_remodulator" and multiply:
        return "re-modulator multiply"
    return STAGES[key]


def read_port_delays(path):
    """Input and output delays of every port, from the constraints the timer wrote back"""
    delays = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s.*\[get_ports \{([^}]+)\}\]\s*$", line)
        if not match:
            continue
        direction, value, port = match.group(1), float(match.group(2)), match.group(3)
        sides = [side for side in ("min", "max") if f"-{side}" in line.split()] or ["min", "max"]
        for side in sides:
            delays[(direction, port, side)] = value
    if not delays:
        raise MapError(f"{path} holds no port delays")
    return delays


def picoseconds(value):
    return value * 1e12


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    start = text.find("{")
    if start < 0:
        raise MapError(f"{path} holds no JSON report")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        raise MapError(f"{path}: unparsed report ({error})")
    if not checks:
        raise MapError(f"{path}: no paths reported")
    for check in checks:
        for field in ("slack", "startpoint", "endpoint", "source_path", "data_arrival_time"):
            if field not in check:
                raise MapError(f"{path}: a path lacks {field}")
        if not check["source_path"]:
            raise MapError(f"{path}: a path has no points")
    return checks


class Units:
    def __init__(self, map_path):
        _, macros, cells = read_map(map_path)
        self.cells = {name: unit for name, (unit, *_rest) in cells.items()}
        self.macros = {name: (master, unit) for name, master, unit, _ in macros}

    def known(self, instance):
        return instance in self.cells or instance in self.macros

    def of_pin(self, pin, port):
        """Unit label of the instance that owns a pin, or the kind of port"""
        if "/" not in pin:
            return port
        instance, pin_name = pin.rsplit("/", 1)
        if instance in self.macros:
            if BANK_WRITE_PINS.match(pin_name) and not instance.startswith("u_kernel_table."):
                return UNIT_LABELS["buffer_writer"]
            return UNIT_LABELS[self.macros[instance][1]]
        if instance not in self.cells:
            raise MapError(f"{instance} is not in the unit map")
        unit = self.cells[instance]
        return UNIT_LABELS[unit] if unit else "unassigned"

    def stage(self, instance, pin):
        if not instance:
            return "output port"
        if instance in self.macros:
            master = self.macros[instance][0]
            kind = "kernel" if "256x128" in master else "bank"
            return f"{kind} macro read" if pin.rsplit("/", 1)[1].startswith("rd_out") else f"{kind} macro pin"
        if instance not in self.cells:
            raise MapError(f"{instance} is not in the unit map")
        return self.cells[instance]


def analyse(check, units, kind, delays):
    """Split the data path delay of one path into stages"""
    points = check["source_path"]
    clock_path = check.get("source_clock_path") or []
    target_path = check.get("target_clock_path") or []
    start = check["startpoint"]
    end = check["endpoint"]
    side = "max" if kind == "setup" else "min"
    shares = defaultdict(float)

    # An input port starts at its budget after its reference clock pin, which stands in for a launch register
    if "/" in start:
        launch = picoseconds(clock_path[-1]["arrival"]) if clock_path else 0.0
        first = 0
    else:
        if ("input", start, side) not in delays:
            raise MapError(f"no {side} input delay found for port {start}")
        budget = delays[("input", start, side)]
        launch = picoseconds(points[0]["arrival"]) - budget
        shares["input port"] += budget
        first = 1
    previous = launch if first == 0 else picoseconds(points[0]["arrival"])

    for point in points[first:]:
        arrival = picoseconds(point["arrival"])
        shares[units.stage(point["instance"], point["pin"])] += arrival - previous
        previous = arrival

    if "/" not in end:
        if ("output", end, side) not in delays:
            raise MapError(f"no {side} output delay found for port {end}")
        shares["output port"] += delays[("output", end, side)]

    # Count skew that works against the check as a stage of its own
    skew = None
    if target_path and (clock_path or "/" not in start):
        capture = picoseconds(target_path[-1]["arrival"])
        skew = capture - launch + picoseconds(check.get("crpr", 0.0))
        adverse = -skew if kind == "setup" else skew
        if adverse > 0:
            shares["clock skew"] += adverse

    data = picoseconds(check["data_arrival_time"]) - (launch if first == 0 else picoseconds(points[0]["arrival"]))
    total = sum(value for value in shares.values() if value > 0)
    key, amount = max(shares.items(), key=lambda item: item[1])
    stage = stage_name(key, end)
    if kind == "hold" and key not in ("clock skew", "input port") and len(points) <= 2:
        stage = "clock to Q only, scan hop" if end.endswith("/SI") else "clock to Q only"
    share = 100.0 * amount / total if total > 0 else 0.0
    return {
        "slack": picoseconds(check["slack"]),
        "start": start,
        "end": end,
        "start_unit": units.of_pin(start, "input port"),
        "end_unit": units.of_pin(end, "output port"),
        "data": data,
        "skew": skew,
        "stage": f"{stage} ({share:.0f}%)",
    }


def table(title, rows, note):
    lines = [title, "~" * len(title), "", note, "", ".. list-table::", "   :header-rows: 1", ""]
    header = ["slack (ps)", "start", "end", "start unit", "end unit", "data path (ps)", "clock skew (ps)",
              "dominant stage"]
    lines.append("   * - " + header[0])
    lines += [f"     - {field}" for field in header[1:]]
    for row in rows:
        skew = f"{row['skew']:+.1f}" if row["skew"] is not None else "none"
        fields = [f"{row['slack']:.1f}", f"``{row['start']}``", f"``{row['end']}``", row["start_unit"],
                  row["end_unit"], f"{row['data']:.1f}", skew, row["stage"]]
        lines.append("   * - " + fields[0])
        lines += [f"     - {field}" for field in fields[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Table the worst setup and hold paths by unit")
    parser.add_argument("--map", required=True)
    parser.add_argument("--setup", required=True, help="JSON report of the setup paths")
    parser.add_argument("--hold", required=True, help="JSON report of the hold paths")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--source", default="the routed layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        units = Units(arguments.map)
        sections = []
        for kind, path, corner in (("setup", arguments.setup, "SS"), ("hold", arguments.hold, "FF")):
            checks = sorted(read_report(path), key=lambda check: check["slack"])
            delays = read_port_delays(os.path.splitext(path)[0] + ".sdc")
            if len(checks) < arguments.count:
                raise MapError(f"{path}: {len(checks)} paths reported, {arguments.count} needed")
            rows = [analyse(check, units, kind, delays) for check in checks[: arguments.count]]
            print(f"worst paths: {kind} at {corner}, worst slack {rows[0]['slack']:.1f} ps, "
                  f"{rows[0]['start']} to {rows[0]['end']}, {rows[0]['stage']}")
            what = "setup paths" if kind == "setup" else "hold endpoints"
            note = (f"The {arguments.count} worst {what} of mode ``func`` at {corner}, one path an endpoint, "
                    f"timed on {arguments.source} with the {corner} Liberty of the LVT, RVT and SLVT cells and of "
                    f"the two macros, and with propagated clocks. Clock skew is the capture clock arrival "
                    f"less the launch arrival, after reconvergence pessimism is removed. For a port it is taken "
                    f"from the reference pin of the port's budget. The dominant stage is the unit, macro arc, "
                    f"port budget or adverse skew that takes the largest share of the path's delay.")
            sections.append(table(f"Worst {kind} at {corner}", rows, note))
    except MapError as error:
        print(f"worst paths: FAIL, {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(".. Generated by scripts/worst_paths.py (make worst-paths)\n\n")
        handle.write("\n".join(sections))
    print(f"worst paths: table written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
