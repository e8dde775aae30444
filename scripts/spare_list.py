#!/usr/bin/env python3
# Spare cell list of the layout

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_map import MapError, read_def, read_lef  # noqa: E402

SPARE = re.compile(r"^spare_(.+)_(\d+)_\w+$")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV)\w*_ASAP7_75t_\w+$")
REACH_UM = 30.0
UNITS = {
    "adder": "adder tree",
    "subtract": "align and subtract",
    "output": "output buffer",
    "occasion": "occasion control",
    "control": "control registers and APB bridge",
    "remodulator": "re-modulator",
    "prach": "PRACH input",
}


def unit_label(tag):
    lane = re.match(r"^lane(\d+)$", tag)
    if lane:
        return f"projection lane {lane.group(1)}"
    if tag not in UNITS:
        raise MapError(f"spare group tag {tag} names no unit")
    return UNITS[tag]


def clock_gate(group, components, loads, net_of):
    """A group's clock gate, the flops behind it, its ties and the move that opens it."""
    gate = f"{group}_clockgate"
    if gate not in components:
        raise MapError(f"{group} has no clock gate {gate}")
    ties = {}
    for level, pin in (("low", "L"), ("high", "H")):
        tie = f"{group}_tie{level}"
        if tie not in components or (tie, pin) not in net_of:
            raise MapError(f"{group} has no {level} tie {tie} on a net")
        ties[level] = (tie, net_of[(tie, pin)])
    pins = {pin: net_of.get((gate, pin), "") for pin in ("CLK", "ENA", "SE", "GCLK")}
    if pins["SE"] != ties["low"][1]:
        raise MapError(f"{gate}/SE is on '{pins['SE']}', not on the low tie {ties['low'][1]}")
    if pins["ENA"] == ties["low"][1]:
        state = "closed"
    elif pins["ENA"] == ties["high"][1]:
        state = "open"
    else:
        raise MapError(f"{gate}/ENA is on '{pins['ENA']}', on neither tie of {group}")

    # Follow the gated clock through any buffers that the tree builder put in
    flops = []
    pending = [pins["GCLK"]] if pins["GCLK"] else []
    while pending:
        for owner, pin in loads.get(pending.pop(), []):
            master = components[owner][0] if owner in components else ""
            if pin == "CLK" and owner.startswith(group + "_flop_"):
                flops.append(owner)
            elif pin == "A" and CLOCK_BUFFER.match(master) and not owner.startswith("spare_") and (owner, "Y") in net_of:
                pending.append(net_of[(owner, "Y")])
            elif owner != gate:
                raise MapError(f"{gate}/GCLK reaches {owner}/{pin}, which is no spare flop of {group}")
    flops.sort()
    if not flops:
        raise MapError(f"{gate}/GCLK clocks no flop")
    return (group, gate, components[gate][0], pins["GCLK"], " ".join(flops), f"{ties['low'][0]} ({ties['low'][1]})",
            f"{ties['high'][0]} ({ties['high'][1]})", state, f"ENA from {ties['low'][1]} to {ties['high'][1]}")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout and how far the logic lies from them")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="patch table of a change, whose spares are marked used")
    arguments = parser.parse_args()
    used = set()
    if arguments.used:
        for line in open(arguments.used).read().splitlines():
            fields = line.split("\t")
            if line and not line.startswith("#") and fields[0] in ("gate", "flop"):
                used.add(fields[1].replace("\\", ""))
        if not used:
            print(f"spare list: FAIL, the patch table {arguments.used} uses no spare")
            return 1

    try:
        masters = read_lef(arguments.lef)
        scale, _die, components, nets = read_def(arguments.def_file)
        net_of = {connection: name for name, pins, _clock in nets for connection in pins}
        loads = {name: pins for name, pins, _clock in nets}
        rows = []
        groups = {}
        area = 0.0
        for name, (master, x, y, orientation) in sorted(components.items()):
            if not name.startswith("spare_"):
                continue
            match = SPARE.match(name)
            if not match:
                raise MapError(f"spare {name} does not follow the naming")
            if master not in masters:
                raise MapError(f"spare {name} uses {master}, which no LEF defines")
            width = masters[master]["width"]
            height = masters[master]["height"]
            area += width * height
            group = f"spare_{match.group(1)}_{match.group(2)}"
            centre = (x / scale + width / 2, y / scale + height / 2)
            groups.setdefault(group, []).append(centre)
            rows.append((name, master, x / scale, y / scale, orientation, group, unit_label(match.group(1))))
        if not rows:
            raise MapError(f"{arguments.def_file} holds no spare cell")
        gates = [clock_gate(group, components, loads, net_of) for group in sorted(groups)]
    except MapError as error:
        print(f"spare list: FAIL, {error}")
        return 1

    # Distance from every logic cell to the nearest group
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in groups.values()]
    distances = []
    for name, (master, x, y, _orientation) in components.items():
        record = masters[master]
        if name.startswith("spare_") or record["class"] == "BLOCK" or not record["pins"] or master.startswith("TAPCELL"):
            continue
        cx = x / scale + record["width"] / 2
        cy = y / scale + record["height"] / 2
        distances.append(min(math.hypot(cx - gx, cy - gy) for gx, gy in centres))
    distances.sort()
    within = sum(1 for distance in distances if distance <= REACH_UM) / len(distances)

    gate_states = {gate[1]: gate[7] for gate in gates}
    with open(arguments.output, "w") as handle:
        handle.write(f"# Spare cells of the layout, generated by scripts/spare_list.py from {os.path.basename(arguments.def_file)}\n")
        handle.write("# A free spare has its inputs tied to the group's TIELO or TIEHI cell and its outputs open, and a flop"
                     " takes its clock from the group's clock gate; a used one is wired as the patch table says;"
                     " a clock gate is closed or open; locations in um, lower left corner\n")
        handle.write("instance\tcell\tx\ty\torientation\tgroup\tunit\tstate\n")
        for name, master, x, y, orientation, group, unit in rows:
            state = gate_states.get(name, "used" if name.replace("\\", "") in used else "free")
            handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orientation}\t{group}\t{unit}\t{state}\n")
        handle.write("\n# Clock gates of the groups: the low tie holds ENA and SE of a closed gate; a change that uses a flop"
                     " of the group opens its gate by moving ENA as the last column says, and SE stays on the low tie\n")
        handle.write("group\tclock gate\tcell\tgated clock\tflops\tlow tie\thigh tie\tstate\tto open\n")
        for gate in gates:
            handle.write("\t".join(gate) + "\n")
    print(f"spare list: {len(rows)} cells in {len(groups)} groups, {area:.1f} um2, {len(used)} used, "
          f"{sum(1 for gate in gates if gate[7] == 'open')} of {len(gates)} clock gates open, written to {arguments.output}")
    for group, cells in groups.items():
        gx = sum(x for x, _ in cells) / len(cells)
        gy = sum(y for _, y in cells) / len(cells)
        print(f"spare list: {group} {len(cells)} cells at ({gx:.1f}, {gy:.1f}) um")
    print(f"spare list: {len(distances)} logic cells, {100 * within:.1f}% within {REACH_UM:.0f} um of a group, "
          f"farthest {distances[-1]:.1f} um, 95th percentile {distances[int(0.95 * (len(distances) - 1))]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
