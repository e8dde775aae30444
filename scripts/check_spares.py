#!/usr/bin/env python3
# Spare cell check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_map import MapError, read_lef  # noqa: E402

SPARE = re.compile(r"^spare_(.+)_(\d+)_(\w+?)(?:_(\d+))?$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
CLOCK_PATH = re.compile(r"^(BUF|CKINV|INV)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
ROLES = ("gate", "flop", "clockgate", "scan", "input")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Map each instance to its cell and connections, and list the top module's ports."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    instances = {}
    ports = {}
    modules = 0
    ends = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "endmodule":
            ends += 1
            index += 1
            continue
        if token in ("module", "wire", "inout", "assign", "input", "output"):
            if token == "module":
                modules += 1
            statement = []
            index += 1
            while index < len(tokens) and tokens[index] != ";":
                statement.append(tokens[index])
                index += 1
            index += 1
            if token in ("input", "output"):
                names = [part for part in statement if re.match(r"^(\\|[A-Za-z_])", part)]
                bus = re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", " ".join(statement))
                for name in names:
                    if bus:
                        high, low = (int(value) for value in bus[0])
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{plain(name)}[{bit}]"] = token
                    else:
                        ports[plain(name)] = token
            if token == "assign":
                raise CheckError("the netlist holds an assign statement, which this check does not follow")
            continue
        if index + 2 >= len(tokens) or tokens[index + 2] != "(":
            raise CheckError(f"cannot read the statement at '{' '.join(tokens[index:index + 3])}'")
        cell, name = token, plain(tokens[index + 1])
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise CheckError(f"instance {name} has a connection by order")
            pin = tokens[index + 1]
            index += 3
            net = []
            depth = 1
            while True:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                net.append(tokens[index])
                index += 1
            index += 1
            if net and net[0] == "{":
                # A bus pin: the concatenation lists the bits from the highest down
                bits = [plain(part) for part in net[1:-1] if part != ","]
                for bit, part in enumerate(reversed(bits)):
                    pins[f"{pin}[{bit}]"] = part
            else:
                pins[pin] = plain("".join(net).strip()) if net else ""
        if tokens[index + 1] != ";":
            raise CheckError(f"instance {name} does not end with ';'")
        index += 2
        if name in instances:
            raise CheckError(f"instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1:
        raise CheckError(f"{modules} modules in the netlist, where one flat module was expected")
    if ends != 1:
        raise CheckError("the netlist ends before its endmodule")
    return instances, ports


def build_nets(instances, masters):
    """Drivers and loads of every net, with each pin's direction from the LEF."""
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in masters:
            raise CheckError(f"instance {name} uses cell {cell}, which no LEF defines")
        directions = masters[cell]["pins"]
        for pin, net in pins.items():
            if pin not in directions:
                raise CheckError(f"instance {name} connects pin {pin}, which {cell} does not have")
            if not net:
                continue
            if directions[pin][0] == "OUTPUT":
                if net in drivers:
                    raise CheckError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def clock_source(net, instances, drivers, limit=40):
    """Port behind a clock net, through the tree's buffers and inverters."""
    for _ in range(limit):
        if net not in drivers:
            return net
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if not CLOCK_PATH.match(cell):
            return None
        net = pins.get("A", "")
    return None


def clock_driver(net, instances, drivers, limit=40):
    """First cell behind a clock net that is no buffer or inverter of the tree."""
    for _ in range(limit):
        if net not in drivers:
            return None
        name, pin = drivers[net]
        cell, pins = instances[name]
        if not CLOCK_PATH.match(cell) or name.startswith("spare_"):
            return name, pin
        net = pins.get("A", "")
    return None


def clock_sinks(net, instances, loads, ports, limit=40):
    """Pins that a clock net reaches through the tree's buffers and inverters."""
    sinks = []
    pending = [(net, 0)]
    while pending:
        current, depth = pending.pop()
        if current in ports:
            sinks.append(("port", current))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if CLOCK_PATH.match(cell) and not name.startswith("spare_") and depth < limit:
                pending.append((pins.get("Y", ""), depth + 1))
            else:
                sinks.append((name, pin))
    return sinks


def read_used(path):
    """Spare instances that a change uses, from its patch table."""
    used = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the patch table {path}: {error}")
    for line in lines:
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ROLES:
            raise CheckError(f"unread line of {path}: {line}")
        if fields[0] in ("gate", "flop"):
            used.add(plain(fields[1].replace("\\", "")))
    if not used:
        raise CheckError(f"the patch table {path} uses no spare")
    return used


def check_used(name, cell, pins, directions, drivers, loads, ports, instances):
    """A used spare has every input on logic and its output read."""
    faults = []
    for pin, (direction, _use) in directions.items():
        net = pins.get(pin, "")
        if direction == "OUTPUT":
            readers = loads.get(net, []) if net else []
            if not readers and net not in ports:
                faults.append(f"{name} is listed as used, but its {pin} is read by nothing")
            continue
        if not net:
            faults.append(f"{name} is listed as used, but its {pin} is open")
        elif net in drivers and TIE.match(instances[drivers[net][0]][0]) and drivers[net][0].startswith("spare_"):
            faults.append(f"{name} is listed as used, but its {pin} is still on the spare tie {drivers[net][0]}")
    return faults


def check_clock_gate(name, cell, pins, group, record, used_flops, instances, drivers, loads, ports):
    """A group's clock gate is on the clk tree, clocks only the group's flops, and is open only for a used flop."""
    faults = []
    if not CLOCK_GATE.match(cell):
        faults.append(f"{name} is a {cell}, not an integrated clock gate")
        return faults
    clock = pins.get("CLK", "")
    if clock_source(clock, instances, drivers) != "clk":
        faults.append(f"{name}/CLK is not on the clk tree (net '{clock}')")
    test_enable = pins.get("SE", "")
    if test_enable not in record["low"]:
        faults.append(f"{name}/SE is on net '{test_enable}', not on a low tie of spare_{group}")

    # Open for a used flop of the group, closed otherwise
    enable = pins.get("ENA", "")
    if used_flops:
        if enable not in record["high"]:
            faults.append(f"{name} stays closed (ENA on '{enable}', not on a high tie of spare_{group}), "
                          f"but {used_flops[0]} of its group is listed as used")
    elif enable not in record["low"]:
        faults.append(f"open gate listed as free: {name}/ENA is on '{enable}', not on a low tie, "
                      f"while no flop of spare_{group} is listed as used")

    gated = pins.get("GCLK", "")
    if not gated:
        faults.append(f"{name}/GCLK is open")
        return faults
    for load, load_pin in clock_sinks(gated, instances, loads, ports):
        if load_pin != "CLK" or load not in record["flops"]:
            faults.append(f"{name}/GCLK reaches {load}/{load_pin}, which is no spare flop of spare_{group}")
    return faults


def check(netlist, lefs, used_table=None):
    masters = read_lef(lefs)
    used = read_used(used_table) if used_table else set()
    instances, ports = read_netlist(netlist)
    drivers, loads = build_nets(instances, masters)
    print(f"spare check: {len(instances)} instances and {len(ports)} ports read from {netlist}")

    spares = {name: record for name, record in instances.items() if name.startswith("spare_")}
    if not spares:
        raise CheckError("the netlist holds no spare cell")
    faults = []

    # Sort each group's cells: ties and their nets, clock gates, flops
    groups = {}
    kinds = {}
    for name, (cell, pins) in sorted(spares.items()):
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} does not follow the spare naming")
            continue
        group = f"{match.group(1)}_{match.group(2)}"
        record = groups.setdefault(group, {"low": set(), "high": set(), "gates": [], "flops": set(), "cells": 0})
        tie = TIE.match(cell)
        if tie:
            outputs = [net for pin, net in pins.items() if masters[cell]["pins"][pin][0] == "OUTPUT" and net]
            record["low" if tie.group(1) == "LO" else "high"].update(outputs)
            kinds[name] = "tie"
        elif match.group(3) == "clockgate":
            record["gates"].append(name)
            kinds[name] = "clock gate"
        elif FLOP.match(cell):
            record["flops"].add(name)
            kinds[name] = "flop"
        else:
            kinds[name] = "gate"
    used_flops = {}
    for name in sorted(used):
        match = SPARE.match(name)
        if match and name in spares and FLOP.match(spares[name][0]):
            used_flops.setdefault(f"{match.group(1)}_{match.group(2)}", []).append(name)

    # One clock gate and both ties in every group
    for group, record in sorted(groups.items()):
        if len(record["gates"]) != 1:
            faults.append(f"spare_{group} has {len(record['gates'])} clock gates, where one was expected")
        if not record["low"] or not record["high"]:
            faults.append(f"spare_{group} lacks a {'low' if not record['low'] else 'high'} tie")

    area = 0.0
    for name, (cell, pins) in sorted(spares.items()):
        if name not in kinds:
            continue
        group = "_".join(SPARE.match(name).group(1, 2))
        record = groups[group]
        area += masters[cell]["width"] * masters[cell]["height"]
        directions = masters[cell]["pins"]
        gate = record["gates"][0] if len(record["gates"]) == 1 else None

        # A tie of the group drives only spare inputs
        if kinds[name] == "tie":
            for pin, net in pins.items():
                for load, load_pin in loads.get(net, []):
                    if not load.startswith("spare_"):
                        faults.append(f"{name} drives {load}/{load_pin}, which is no spare")
            continue
        record["cells"] += 1

        # The group's clock gate, used or free
        if kinds[name] == "clock gate":
            if name in used:
                faults.append(f"{name} is listed as a used spare, but a change only opens a clock gate")
            faults.extend(check_clock_gate(name, cell, pins, group, record, used_flops.get(group, []),
                                           instances, drivers, loads, ports))
            continue

        # A flop is clocked behind its group's clock gate, used or free
        if kinds[name] == "flop":
            clock = pins.get("CLK", "")
            driver = clock_driver(clock, instances, drivers)
            if gate is None or driver != (gate, "GCLK"):
                faults.append(f"{name}/CLK is not behind the clock gate of spare_{group} (net '{clock}')")

        # A used spare is connected, and is checked no further
        if name in used:
            faults.extend(check_used(name, cell, pins, directions, drivers, loads, ports, instances))
            continue

        # Every input tied, the flop clock aside
        for pin, (direction, _use) in directions.items():
            if direction == "OUTPUT" or (kinds[name] == "flop" and pin == "CLK"):
                continue
            net = pins.get(pin, "")
            if not net:
                faults.append(f"{name}/{pin} is open")
            elif net not in drivers:
                faults.append(f"{name}/{pin} is on net {net}, which no cell drives")
            else:
                driver, _driver_pin = drivers[net]
                driver_cell = instances[driver][0]
                if not TIE.match(driver_cell) or not driver.startswith("spare_"):
                    faults.append(f"{name}/{pin} is on net {net}, driven by {driver} ({driver_cell}), not by a spare tie")

        # Every output read by nothing
        for pin, (direction, _use) in directions.items():
            if direction != "OUTPUT":
                continue
            net = pins.get(pin, "")
            if not net:
                continue
            readers = [f"{load}/{load_pin}" for load, load_pin in loads.get(net, [])]
            if net in ports:
                readers.append(f"port {net}")
            if readers:
                faults.append(f"{name}/{pin} is read by {', '.join(readers[:3])}")

    missing = sorted(used - set(spares))
    if missing:
        faults.append(f"{len(missing)} spares of the patch table are not in the netlist, such as {missing[0]}")
    count = {kind: sum(1 for value in kinds.values() if value == kind) for kind in ("gate", "flop", "clock gate", "tie")}
    opened = sum(1 for record in groups.values() for gate in record["gates"]
                 if instances[gate][1].get("ENA", "") in record["high"])
    print(f"spare check: {len(spares)} spare cells in {len(groups)} groups: {count['gate']} gates, {count['flop']} flops, "
          f"{count['clock gate']} clock gates, {count['tie']} ties, {area:.1f} um2; {len(used)} used by the change, "
          f"the rest free; {opened} clock gates open")
    empty = [group for group, record in groups.items() if record["cells"] == 0]
    if empty:
        faults.append(f"{len(empty)} groups hold only ties, such as spare_{empty[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that every spare cell is tied and unread")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="patch table of the change, whose spares must be connected")
    arguments = parser.parse_args()
    try:
        faults = check(arguments.netlist, arguments.lef, arguments.used)
    except (CheckError, MapError) as error:
        print(f"spare check: FAIL, {error}")
        return 1
    for fault in faults[:20]:
        print(f"spare check: FAIL {fault}")
    if faults:
        print(f"spare check: FAIL, {len(faults)} faults")
        return 1
    print("spare check: PASS, every used spare is connected behind an open clock gate, every free spare input is tied, "
          "no free spare output is read, and every clock gate of a free group is held closed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
