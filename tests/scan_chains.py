#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

CHAINS = 16

# Cells that the scan path may pass, with the input that it follows
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_GATE = re.compile(r"^AND2")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def parse_netlist(path):
    """Map each instance of the top module to its cell and its pin connections."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    instances = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            while index < len(tokens) and tokens[index] != ";" and token != "endmodule":
                index += 1
            index += 1
            continue
        # An instance: CELL NAME ( .PIN(NET), ... ) ;
        cell, name = token, tokens[index + 1]
        if tokens[index + 2] != "(":
            sys.exit(f"scan chains: cannot read the statement at '{cell} {name}'")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                sys.exit(f"scan chains: instance {name} has a connection by order")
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
            pins[pin] = "".join(part + " " if part.startswith("\\") else part for part in net).strip()
        index += 2
        instances[name.strip()] = (cell, pins)
    return instances


def output_pins(cell):
    if FLOP.match(cell):
        return ("QN",)
    if LATCH.match(cell) or cell.startswith("DFFHQx") or cell.startswith("DHL"):
        return ("Q",)
    if cell.startswith("DFFHQN"):
        return ("QN",)
    if cell.startswith("ICG"):
        return ("GCLK",)
    if cell.startswith("FA") or cell.startswith("HA"):
        return ("CON", "SN")
    if cell.startswith("TIEHI"):
        return ("H",)
    if cell.startswith("TIELO"):
        return ("L",)
    if cell.startswith("fakeram"):
        return ("rd_out",)
    return ("Y",)


def build_drivers(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in output_pins(cell):
            if pin in pins and pins[pin]:
                net = pins[pin]
                if net in drivers:
                    sys.exit(f"scan chains: net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def reaches_port(net, port, instances, drivers, limit=32):
    """Tell whether a net follows a port through buffers and inverter pairs alone."""
    inverted = False
    for _ in range(limit):
        if net == port:
            return not inverted
        if net not in drivers:
            return False
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            return False
        net = pins["A"]
    return False


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def tied_low(net, instances, drivers):
    """Tell whether a net comes straight from a TIELO cell."""
    if net not in drivers:
        return False
    name, _pin = drivers[net]
    return instances[name][0].startswith("TIELO")


def parked_spares(instances, drivers, on_chains):
    """Spare flops off the chains, each of which must have scan in and scan enable tied low."""
    parked = []
    faults = []
    for name, (cell, pins) in sorted(instances.items()):
        if not FLOP.match(cell) or not plain_name(name).startswith("spare_") or name in on_chains:
            continue
        if all(tied_low(pins.get(pin, ""), instances, drivers) for pin in ("SE", "SI")):
            parked.append(name)
        else:
            faults.append(f"spare flop {plain_name(name)} is on no chain, but its scan enable or scan in is not tied low")
    return parked, faults


def trace_chain(chain, instances, drivers):
    """Follow scan_out[chain] back to a scan input; return the path from scan_in to scan_out."""
    scan_in = re.compile(r"^scan_in\[(\d+)\]$")
    net = f"scan_out[{chain}]"
    path = []
    seen = set()
    while True:
        match = scan_in.match(net)
        if match:
            return int(match.group(1)), list(reversed(path))
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        if name in seen:
            raise ValueError(f"chain {chain}: loop at {name}")
        seen.add(name)
        cell, pins = instances[name]
        if FLOP.match(cell):
            kind, net = "flop", pins.get("SI")
        elif LATCH.match(cell):
            kind, net = "latch", pins.get("D")
        elif BUFFER.match(cell):
            kind, net = "buffer", pins.get("A")
        elif INVERTER.match(cell):
            kind, net = "inverter", pins.get("A")
        elif SCAN_GATE.match(cell):
            enabled = [p for p in ("A", "B") if reaches_port(pins.get(p, ""), "scan_en", instances, drivers)]
            if len(enabled) != 1:
                raise ValueError(f"chain {chain}: {name} is an AND gate without one scan_en input")
            kind, net = "gate", pins["B" if enabled[0] == "A" else "A"]
        else:
            raise ValueError(f"chain {chain}: {name} ({cell}) is not a scan path cell")
        if not net:
            raise ValueError(f"chain {chain}: {name} ({cell}) has its scan input open")
        path.append((kind, name, cell))


def write_scan_enables(include, flops):
    """Name every scan flop in chain order and tap the scan enable at its SE pin."""
    plain = [name[1:] if name.startswith("\\") else name for name in flops]
    names = ", ".join('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for name in plain)
    include.write(f"localparam int SCAN_FLOPS = {len(flops)};\n")
    include.write(f"localparam string SCAN_FLOP_NAME [SCAN_FLOPS] = '{{{names}}};\n")
    include.write("wire [SCAN_FLOPS-1:0] scan_flop_enable;\n")
    for index, name in enumerate(flops):
        # An escaped name ends at white space
        reference = name + " " if name.startswith("\\") else name
        include.write(f"assign scan_flop_enable[{index}] = dut.{reference}.SE;\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True, help="SystemVerilog include of chain lengths and polarities")
    parser.add_argument("--table", required=True, help="text table of the chains")
    arguments = parser.parse_args()

    print(f"scan chains: reading {arguments.netlist}")
    instances = parse_netlist(arguments.netlist)
    drivers = build_drivers(instances)
    flops_in_netlist = sum(1 for cell, _pins in instances.values() if FLOP.match(cell))
    print(f"scan chains: {len(instances)} instances, {flops_in_netlist} scan flops")

    rows = []
    failures = []
    on_chains = set()
    chain_order = []
    for chain in range(CHAINS):
        try:
            source, path = trace_chain(chain, instances, drivers)
        except ValueError as error:
            failures.append(str(error))
            continue
        if source != chain:
            failures.append(f"chain {chain}: scan_out[{chain}] comes from scan_in[{source}]")
        flops = [name for kind, name, _cell in path if kind == "flop"]
        inversions = sum(1 for kind, _name, _cell in path if kind in ("flop", "inverter"))
        latches = sum(1 for kind, _name, _cell in path if kind == "latch")
        repeated = on_chains.intersection(flops)
        if repeated:
            failures.append(f"chain {chain}: {len(repeated)} flops are on another chain too")
        on_chains.update(flops)
        chain_order.extend(flops)
        rows.append((chain, len(flops), inversions % 2, latches,
                     sum(1 for kind, _name, _cell in path if kind == "inverter"),
                     sum(1 for kind, _name, _cell in path if kind == "buffer"),
                     flops[0] if flops else "-", flops[-1] if flops else "-"))

    # Print the chains
    lines = [f"{'chain':>5} {'length':>6} {'inverts':>7} {'latches':>7} {'inverters':>9} {'buffers':>7}"
             "  first flop / last flop"]
    for chain, length, inverts, latches, inverters, buffers, first, last in rows:
        lines.append(f"{chain:>5} {length:>6} {inverts:>7} {latches:>7} {inverters:>9} {buffers:>7}  {first} / {last}")
    parked, faults = parked_spares(instances, drivers, on_chains)
    failures.extend(faults)
    off_chains = flops_in_netlist - len(on_chains) - len(parked)
    lines.append(f"scan flops on chains: {len(on_chains)} of {flops_in_netlist}, {len(parked)} spare flops parked")
    for line in lines:
        print(f"scan chains: {line}")
    with open(arguments.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    if off_chains:
        failures.append(f"{off_chains} scan flops are on no chain")

    if failures:
        for failure in failures:
            print(f"scan chains: FAIL {failure}")
        sys.exit(1)

    # Write the bench parameters
    lengths = ", ".join(str(row[1]) for row in rows)
    inverts = ", ".join(f"1'b{row[2]}" for row in rows)
    with open(arguments.include, "w") as include:
        include.write("// Generated by tests/scan_chains.py from the stitched netlist\n")
        include.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{inverts}}};\n")
        write_scan_enables(include, chain_order)
    print(f"scan chains: wrote {arguments.include} with the scan enable of {len(chain_order)} flops")


if __name__ == "__main__":
    main()
