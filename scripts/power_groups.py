#!/usr/bin/env python3
# Power by unit and register group

import argparse
import collections
import csv
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKINV|INV)")


class ReportError(Exception):
    pass


def read_activity(path):
    """Toggle rate of every pin and port of the workload, in transitions a second."""
    rates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read the activity {path}: {error}")
    for line in lines:
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise ReportError(f"unread activity line: {line[:120]}")
        rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        raise ReportError(f"{path} gives no activity for clk")
    return rates


def read_power(path):
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        raise ReportError(f"cannot read the power table {path}: {error}")
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        raise ReportError(f"{path} has no rows with the columns {', '.join(sorted(needed))}")
    return rows


def round_rate(rate):
    return float(f"{rate:.5g}")


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if "." in name:
        return re.sub(r"\[\d+\]", "[]", name.split(".")[0])
    return "top"


def group_of(name):
    group = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\$.*", "", group)


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off workload by unit and register group")
    parser.add_argument("--power", required=True, help="sign-off's power table of every instance")
    parser.add_argument("--activity", required=True, help="sign-off's activity of every pin")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    arguments = parser.parse_args()
    try:
        rates = read_activity(arguments.activity)
        rows = read_power(arguments.power)
    except ReportError as error:
        print(f"power groups: FAIL, {error}")
        return 1
    clock = rates["clk"]

    # A clock buffer's input switches at the rate of clk or of a clock gate's output
    clock_rates = {round_rate(clock)}
    for row in rows:
        if CLOCK_GATE.match(row["cell"]) and rates.get(f"{row['instance']}.GCLK", 0.0) > 0.0:
            clock_rates.add(round_rate(rates[f"{row['instance']}.GCLK"]))

    # Sort every instance by kind and unit
    kinds = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    buffers = collections.defaultdict(lambda: [0, 0.0])
    missing = 0
    for row in rows:
        name, cell = row["instance"], row["cell"]
        power = float(row["total_w"]) * 1e3
        if cell.startswith("fakeram"):
            kind = "macro"
        elif CLOCK_GATE.match(cell):
            kind = "clock gate"
        elif REGISTER.match(cell):
            kind = "register"
        elif BUFFER.match(cell) and round_rate(rates.get(f"{name}.A", 0.0)) in clock_rates:
            kind = "clock buffer"
        else:
            kind = "logic"
        kinds[kind] += power
        units[unit_of(name)][kind] += power

        # Clock pin rate of each register, as a share of the clock's own
        if kind == "register":
            if f"{name}.CLK" not in rates:
                missing += 1
            entry = groups[group_of(name)]
            entry[0] += 1
            entry[1] += power
            entry[2] += rates.get(f"{name}.CLK", 0.0) / clock
            entry[3] += max(rates.get(f"{name}.QN", 0.0), rates.get(f"{name}.Q", 0.0)) / clock

        # Clock buffers that switch with every edge, and those behind gates
        if kind == "clock buffer":
            share = rates.get(f"{name}.Y", 0.0) / clock
            state = "every edge" if share > 0.9 else ("gated" if share > 0.0 else "idle")
            buffers[(state, re.sub(r"_ASAP7.*", "", cell))][0] += 1
            buffers[(state, re.sub(r"_ASAP7.*", "", cell))][1] += power
    if missing:
        print(f"power groups: FAIL, {missing} registers have no clock pin activity")
        return 1

    print(f"power groups: {len(rows)} instances, clk at {clock:.4g} transitions a second")
    print("power groups: by kind (mW)")
    for kind, power in kinds.most_common():
        print(f"  {kind:14s} {power:8.3f}")
    print("power groups: by unit (mW): registers, clock gates, clock buffers, logic")
    for unit, counts in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "macro")):
        if sum(power for kind, power in counts.items() if kind != "macro") < 0.005:
            continue
        print(f"  {unit:24s} {counts['register']:7.3f} {counts['clock gate']:7.3f} {counts['clock buffer']:7.3f} "
              f"{counts['logic']:7.3f}")
    print("power groups: clock buffers (mW)")
    for (state, cell), (count, power) in sorted(buffers.items(), key=lambda item: -item[1][1]):
        print(f"  {state:10s} {cell:10s} {count:5d} {power:7.3f}")
    print("power groups: register groups (mW, registers, clock edges and output toggles a clk edge)")
    for group, (count, power, clock_share, output_share) in sorted(groups.items(), key=lambda item: -item[1][1])[
            :arguments.groups]:
        print(f"  {power:7.3f} {count:5d} {clock_share / count:6.3f} {output_share / count:7.4f}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
