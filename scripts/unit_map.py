#!/usr/bin/env python3
# Unit map of the placed cells

import argparse
import re
import sys
from collections import defaultdict

UNITS = [
    ("prach_input", "PRACH input"),
    ("pusch_remodulator", "re-modulator"),
    ("buffer_writer", "buffer writer"),
    ("occasion_control", "occasion control"),
    ("kernel_table", "kernel table"),
    ("lane0", "projection lane 0"),
    ("lane1", "projection lane 1"),
    ("lane2", "projection lane 2"),
    ("lane3", "projection lane 3"),
    ("lane4", "projection lane 4"),
    ("lane5", "projection lane 5"),
    ("lane6", "projection lane 6"),
    ("lane7", "projection lane 7"),
    ("adder_tree", "adder tree"),
    ("align_subtract", "align and subtract"),
    ("output_buffer", "output buffer"),
    ("control_registers", "control registers"),
    ("apb_bridge", "APB bridge"),
    ("clock_reset", "clock tree and resets"),
    ("spares", "spare cells"),
]
UNIT_LABELS = dict(UNITS)

# Instance prefixes that carry a unit by name
NAMED_PREFIXES = {
    "u_prach_input": "prach_input",
    "u_pusch_remodulator": "pusch_remodulator",
    "u_buffer_writer": "buffer_writer",
    "u_occasion_control": "occasion_control",
    "u_kernel_table": "kernel_table",
    "u_adder_tree": "adder_tree",
    "u_align_subtract": "align_subtract",
    "u_output_buffer": "output_buffer",
    "u_control_registers": "control_registers",
    "u_apb_bridge": "apb_bridge",
    "u_apb_reset": "clock_reset",
    "u_core_reset": "clock_reset",
}

# Pins that only carry scan, counted only where nothing else decides
SCAN_PINS = {"SI", "SE"}

# Bank macro pins of the write side; address and enable belong to the reading lane
BANK_WRITE_PINS = re.compile(r"^(we_in|wd_in|w_mask_in)")

LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.")
BANK_NAME = re.compile(r"^u_buffer_(\d+)_(\d+)\.")


class MapError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise MapError(f"cannot read LEF {path}: {error}")
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise MapError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_body = pin.group(2)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                if not direction:
                    raise MapError(f"{path}: pin {name}/{pin.group(1)} has no DIRECTION")
                pins[pin.group(1)] = (direction.group(1), use)
            macro_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": macro_class.group(1) if macro_class else "CORE",
                "pins": pins,
            }
            found += 1
        if found == 0:
            raise MapError(f"{path}: no MACRO found")
    return masters


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)(?:\s+\+\s+REGION\s+\S+)?\s*;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"cannot read DEF {path}: {error}")
    units_per_micron = None
    die = None
    components = {}
    nets = []
    declared = {}
    section = None
    statement = []
    finished = set()
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units_per_micron = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(values) != 4:
                        raise MapError(f"{path}:{number}: unparsed DIEAREA")
                    die = values
                elif stripped.startswith(("COMPONENTS ", "NETS ")):
                    section = stripped.split()[0]
                    declared[section] = int(stripped.split()[1])
                    statement = []
                continue
            if stripped == f"END {section}":
                if statement:
                    raise MapError(f"{path}:{number}: unterminated statement before END {section}")
                finished.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                if not stripped:
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = COMPONENT.match(text)
                if not match:
                    raise MapError(f"{path}:{number}: unparsed component: {text[:120]}")
                name, master, _, x, y, orientation = match.groups()
                components[unescape(name)] = (master, int(x), int(y), orientation)
            else:
                # Keep only the connections of a net, which come before its first property
                if stripped.startswith("- "):
                    if statement:
                        raise MapError(f"{path}:{number}: net statement without its end")
                    statement = [stripped[2:], False, False]
                elif not statement:
                    if stripped:
                        raise MapError(f"{path}:{number}: unparsed line in NETS: {stripped[:120]}")
                    continue
                else:
                    if not statement[1]:
                        statement[0] += " " + stripped
                if "+ USE CLOCK" in stripped:
                    statement[2] = True
                if not statement[1] and "+" in statement[0]:
                    statement[0] = statement[0].split("+", 1)[0]
                    statement[1] = True
                if stripped.endswith(";"):
                    text = statement[0].rstrip(" ;")
                    name, _, rest = text.partition(" ")
                    pins = [(unescape(owner), unescape(pin)) for owner, pin in CONNECTION.findall(rest)]
                    nets.append((unescape(name), pins, statement[2]))
                    statement = []
    for required in ("COMPONENTS", "NETS"):
        if required not in finished:
            raise MapError(f"{path}: section {required} missing or not ended")
    if units_per_micron is None or die is None:
        raise MapError(f"{path}: UNITS or DIEAREA missing")
    if len(components) != declared["COMPONENTS"]:
        raise MapError(f"{path}: {len(components)} components read, {declared['COMPONENTS']} declared")
    if len(nets) != declared["NETS"]:
        raise MapError(f"{path}: {len(nets)} nets read, {declared['NETS']} declared")
    return units_per_micron, die, components, nets


def unit_by_name(name, entries):
    if name.startswith("spare_"):
        return "spares"
    lane = LANE_NAME.match(name)
    if lane:
        return f"lane{lane.group(1)}"
    bank = BANK_NAME.match(name)
    if bank:
        return f"lane{int(bank.group(2)) // entries}"
    prefix = name.split(".", 1)[0]
    if prefix in NAMED_PREFIXES:
        return NAMED_PREFIXES[prefix]
    if "." in name or prefix.startswith(("u_", "g_")):
        raise MapError(f"instance {name} has a hierarchical name of no known unit")
    return None


def build_map(def_path, lef_paths):
    masters = read_lef(lef_paths)
    units_per_micron, die, components, nets = read_def(def_path)
    print(f"unit map: {len(components)} components and {len(nets)} nets read from {def_path}")

    for name, (master, *_rest) in components.items():
        if master not in masters:
            raise MapError(f"component {name} uses master {master}, which no LEF defines")

    lanes = {int(match.group(1)) for match in (LANE_NAME.match(name) for name in components) if match}
    if not lanes:
        raise MapError("no projection lane found by name")
    entries = max(1, 8 // len(lanes))

    # Sort the components into physical cells, macros and logic cells
    physical = set()
    macros = set()
    logic = {}
    for name, (master, *_rest) in components.items():
        record = masters[master]
        if record["class"] == "BLOCK":
            macros.add(name)
        elif not record["pins"]:
            physical.add(name)
        else:
            logic[name] = unit_by_name(name, entries)

    # Endpoints: every named cell, and each side of a macro
    endpoint_ids = {}
    endpoint_units = []

    def endpoint(key, unit):
        if key not in endpoint_ids:
            endpoint_ids[key] = len(endpoint_units)
            endpoint_units.append(unit)
        return endpoint_ids[key]

    # Spares serve no unit yet, so that the clock buffers beside them keep the unit of their other loads
    spares = {name for name, unit in logic.items() if unit == "spares"}
    for name, unit in logic.items():
        if unit is not None and name not in spares:
            endpoint((name, ""), unit)

    def macro_side(name, pin):
        if name.startswith("u_kernel_table."):
            return (name, ""), "kernel_table"
        bank = BANK_NAME.match(name)
        if not bank:
            raise MapError(f"macro {name} is neither a bank nor a kernel macro")
        if BANK_WRITE_PINS.match(pin):
            return (name, "write"), "buffer_writer"
        return (name, "read"), f"lane{int(bank.group(2)) // entries}"

    # Graph of the unnamed cells: sinks of each driver and drivers of each sink
    free = {name for name, unit in logic.items() if unit is None}
    fanout_function = defaultdict(int)
    fanout_scan = defaultdict(int)
    fanin = defaultdict(int)
    successors = defaultdict(set)
    predecessors = defaultdict(set)
    clock_cells = set()
    for net_name, pins, is_clock in nets:
        drivers = []
        sinks = []
        for owner, pin in pins:
            if owner == "PIN":
                continue
            if owner not in components:
                raise MapError(f"net {net_name} connects {owner}, which is no component")
            master = masters[components[owner][0]]
            if pin not in master["pins"]:
                raise MapError(f"net {net_name} connects {owner}/{pin}, which {components[owner][0]} does not have")
            direction = master["pins"][pin][0]
            if direction == "OUTPUT":
                drivers.append((owner, pin))
            elif direction == "INPUT":
                sinks.append((owner, pin))
            else:
                raise MapError(f"net {net_name} connects {owner}/{pin} of direction {direction}")
        if len(drivers) > 1:
            raise MapError(f"net {net_name} has {len(drivers)} drivers")
        if not drivers:
            continue
        driver, driver_pin = drivers[0]
        if driver in spares:
            continue
        sinks = [(sink, pin) for sink, pin in sinks if sink not in spares]
        if driver in free and is_clock:
            clock_cells.add(driver)

        # Start bits of the fan-in side
        if driver in macros:
            key, unit = macro_side(driver, "rd_out")
            start_bit = 1 << endpoint(key, unit)
        elif driver in free:
            start_bit = None
        else:
            start_bit = 1 << endpoint_ids[(driver, "")]

        for sink, pin in sinks:
            if sink in free:
                if driver in free:
                    successors[driver].add(sink)
                    predecessors[sink].add(driver)
                elif start_bit is not None:
                    fanin[sink] |= start_bit
                continue
            if driver not in free:
                continue
            if sink in macros:
                key, unit = macro_side(sink, pin)
                bit = 1 << endpoint(key, unit)
            else:
                bit = 1 << endpoint_ids[(sink, "")]
            if pin in SCAN_PINS:
                fanout_scan[driver] |= bit
            else:
                fanout_function[driver] |= bit

    # Order the unnamed cells from inputs to outputs
    pending = {name: len(predecessors[name]) for name in free}
    order = [name for name, count in pending.items() if count == 0]
    for name in order:
        for successor in successors[name]:
            pending[successor] -= 1
            if pending[successor] == 0:
                order.append(successor)
    if len(order) != len(free):
        looped = sorted(name for name, count in pending.items() if count > 0)
        raise MapError(f"{len(looped)} unnamed cells sit on a combinational loop, for example {looped[:3]}")

    # Propagate the first registers reached, forward and backward
    for name in reversed(order):
        for successor in successors[name]:
            fanout_function[name] |= fanout_function[successor]
            fanout_scan[name] |= fanout_scan[successor]
    for name in order:
        for predecessor in predecessors[name]:
            fanin[name] |= fanin[predecessor]

    masks = defaultdict(int)
    for index, unit in enumerate(endpoint_units):
        masks[unit] |= 1 << index

    def tally(bits):
        counts = {unit: (bits & mask).bit_count() for unit, mask in masks.items()}
        return sorted(((count, unit) for unit, count in counts.items() if count), reverse=True)

    # Decide each unnamed cell
    assignment = {name: (unit, "name") for name, unit in logic.items() if unit is not None}
    for name in sorted(free):
        forward = tally(fanout_function[name]) or tally(fanout_scan[name])
        backward = tally(fanin[name])
        if name in clock_cells and not forward:
            # A tree buffer that clocks only spare flops belongs to the shared tree
            assignment[name] = ("clock_reset", "connectivity")
        elif name in clock_cells and forward:
            # A buffer of the shared clock tree takes a unit only where most of what it clocks is that unit
            total = sum(count for count, _ in forward)
            if forward[0][0] * 2 > total:
                assignment[name] = (forward[0][1], "connectivity")
            else:
                assignment[name] = ("clock_reset", "connectivity")
        elif forward and (len(forward) == 1 or forward[0][0] > forward[1][0]):
            assignment[name] = (forward[0][1], "connectivity")
        elif forward and backward:
            # Break a tie among the units reached by the fan-in side
            tied = {unit for count, unit in forward if count == forward[0][0]}
            choice = [unit for count, unit in backward if unit in tied] or [backward[0][1]]
            assignment[name] = (choice[0], "fanin")
        elif backward:
            assignment[name] = (backward[0][1], "fanin")
        elif forward:
            assignment[name] = (forward[0][1], "connectivity")
        else:
            assignment[name] = (None, "unassigned")

    return {
        "source": def_path,
        "units_per_micron": units_per_micron,
        "die": die,
        "components": components,
        "masters": masters,
        "assignment": assignment,
        "macros": macros,
        "physical": physical,
        "entries": entries,
    }


def write_map(result, path):
    scale = result["units_per_micron"]
    components = result["components"]
    masters = result["masters"]
    entries = result["entries"]
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/unit_map.py from {result['source']}\n")
        die = [value / scale for value in result["die"]]
        handle.write("die\t-\t-\t-\t" + "\t".join(f"{value:.3f}" for value in die) + "\n")
        for name in sorted(result["macros"]):
            unit = unit_by_name(name, entries)
            handle.write(box_row("macro", name, unit, components[name], masters, scale))
        for name in sorted(result["assignment"]):
            unit, method = result["assignment"][name]
            handle.write(box_row(method, name, unit or "-", components[name], masters, scale))


def box_row(method, name, unit, component, masters, scale):
    master, x, y, orientation = component
    width = masters[master]["width"]
    height = masters[master]["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = x / scale
    y0 = y / scale
    return f"{method}\t{name}\t{master}\t{unit}\t{x0:.3f}\t{y0:.3f}\t{x0 + width:.3f}\t{y0 + height:.3f}\n"


def read_map(path):
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"cannot read unit map {path}: {error}")
    die = None
    macros = []
    cells = {}
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise MapError(f"{path}:{number}: expected 8 fields, found {len(fields)}")
            kind, name, master, unit = fields[:4]
            try:
                box = tuple(float(value) for value in fields[4:])
            except ValueError:
                raise MapError(f"{path}:{number}: unparsed coordinates")
            if kind == "die":
                die = box
                continue
            if unit != "-" and unit not in UNIT_LABELS:
                raise MapError(f"{path}:{number}: unknown unit {unit}")
            if kind == "macro":
                macros.append((name, master, unit, box))
            else:
                cells[name] = (unit if unit != "-" else None, kind, master, box)
    if die is None or not cells:
        raise MapError(f"{path}: no die box or no cells")
    return die, macros, cells


def summary(result):
    methods = defaultdict(int)
    per_unit = defaultdict(lambda: defaultdict(int))
    for unit, method in result["assignment"].values():
        methods[method] += 1
        per_unit[unit][method] += 1
    total = len(result["assignment"])
    lines = [
        f"unit map: {total} logic cells, {len(result['macros'])} macros, "
        f"{len(result['physical'])} physical cells (tap, end cap, filler, decap) left out",
        f"unit map: assigned by name {methods['name']}",
        f"unit map: assigned by connectivity {methods['connectivity'] + methods['fanin']} "
        f"(of which {methods['fanin']} by the fan-in side)",
        f"unit map: left unassigned {methods['unassigned']}",
        "",
        f"{'unit':24s} {'name':>7s} {'connect':>8s} {'fan-in':>7s} {'total':>7s}",
    ]
    for key, label in UNITS + [(None, "unassigned")]:
        counts = per_unit.get(key)
        if not counts:
            continue
        lines.append(
            f"{label:24s} {counts['name']:7d} {counts['connectivity']:8d} {counts['fanin']:7d} "
            f"{sum(counts.values()):7d}"
        )
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Assign every placed cell of the layout to a unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    try:
        result = build_map(arguments.def_path, arguments.lef)
    except MapError as error:
        print(f"unit map: FAIL, {error}")
        return 1
    write_map(result, arguments.out)
    text = summary(result)
    with open(arguments.summary, "w") as handle:
        handle.write(text + "\n")
    print(text)
    print(f"unit map: written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
