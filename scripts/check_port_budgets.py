#!/usr/bin/env python3
"""Port budgets on the slow timing model."""

import argparse
import os
import re
import sys

import check_models
import signoff_run

PCLK_PERIOD_PS = 10000.0
SETUP_UNCERTAINTY_PS = 20.0
OUTPUT_LOAD_FF = 3.0
APB_INPUTS = re.compile(r"^(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])$")
APB_OUTPUTS = re.compile(r"^(prdata\[\d+\]|pready|pslverr)$")

# Interface groups: name, clock, budget from the mean clock arrival, arc kind, ports
# Each arc is read at the port slews of the flat run, which come from the constraints' driving cell,
# and an output arc also at the constraints' load of 3 fF.
GROUPS = [
    ("PRACH in", "clk", 270.0, "setup", lambda pin, direction: pin.startswith("s_prach_") and direction == "input"),
    ("PRACH out", "clk", 270.0, "output_max", lambda pin, direction: pin.startswith("s_prach_") and direction == "output"),
    ("PUSCH in", "clk", 340.0, "setup", lambda pin, direction: pin.startswith("s_pusch_") and direction == "input"),
    ("PUSCH out", "clk", 340.0, "output_max", lambda pin, direction: pin.startswith("s_pusch_") and direction == "output"),
    ("cleaned out", "clk", 305.0, "output_max", lambda pin, direction: pin.startswith("m_clean_") and direction == "output"),
    ("cleaned in", "clk", 305.0, "setup", lambda pin, direction: pin.startswith("m_clean_") and direction == "input"),
    ("APB in", "pclk", 4000.0, "setup", lambda pin, direction: bool(APB_INPUTS.match(pin)) and direction == "input"),
    ("APB out", "pclk", 4000.0, "output_max", lambda pin, direction: bool(APB_OUTPUTS.match(pin)) and direction == "output"),
]

# Inputs that the function never reads, so they have no arc: the byte address bits
# below the APB word and the reserved field of the PUSCH beat (bits 63 to 42)
UNREAD = {"paddr[0]", "paddr[1]"} | {f"s_pusch_tdata[{bit}]" for bit in range(42, 64)}


def pin_directions(path):
    """Pin directions and clock tree path tables of the model's one cell, bus members included."""
    library = check_models.parse(open(path).read())
    directions = {}
    clock_paths = {}
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            variables = [attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in attributes]
            indices = [check_models.numbers(attributes[f"index_{n}"][0]) for n in (1, 2) if f"index_{n}" in attributes]
            templates[arguments[0]] = (variables, indices)
    cell = [group for group in library[3] if group[0] == "cell"][0]
    pins = []
    for group in cell[3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [member for member in group[3] if member[0] == "pin"]
    for _, arguments, attributes, groups in pins:
        directions[arguments[0]] = attributes.get("direction", "")
        for timing in (item for item in groups if item[0] == "timing"):
            timing_type = timing[2].get("timing_type", "")
            if timing_type.endswith("clock_tree_path"):
                tables = {item[0]: item for item in timing[3]}
                clock_paths[(arguments[0], timing_type)] = check_models.Table(tables["cell_rise"], templates)
    return directions, clock_paths


PERIOD_PS = {}


def level_period():
    """Core period in ps from the level's constraints, which LEVEL_SDC names."""
    path = os.environ["LEVEL_SDC"]
    found = re.findall(r"^set ::clk_period (\d+(?:\.\d+)?)\s*$", open(path).read(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path} sets the core period {len(found)} times")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="slow-corner Liberty of the block")
    parser.add_argument("--flat", required=True, help="flat-timing results of the model check, for the port slews")
    parser.add_argument("--signoff", required=True, help="folder of the last sign-off run")
    parser.add_argument("--def", dest="layout", required=True, help="DEF that the sign-off run must have judged")
    arguments = parser.parse_args()

    print(f"port budgets: {arguments.model}")
    try:
        PERIOD_PS.update(clk=level_period(), pclk=PCLK_PERIOD_PS)
        arcs, _ = check_models.model_arcs(arguments.model)
        directions, clock_paths = pin_directions(arguments.model)
        _, ports, clock_sources = check_models.flat_arcs(arguments.flat)
        report = signoff_run.load(arguments.signoff, arguments.layout)
        print(f"port budgets: clk period {PERIOD_PS['clk']:.1f} ps from {os.environ['LEVEL_SDC']}")
        means = {clock: 1000.0 * signoff_run.figure(report, f"clock_arrival_{clock}_func_SS_ns") for clock in PERIOD_PS}
    except (check_models.LibertyError, signoff_run.RunError, OSError, IndexError, KeyError, ValueError) as error:
        print(f"port budgets: FAIL, cannot read the inputs: {error}")
        sys.exit(1)
    faults = []

    # Mean clock arrival of the sign-off run, beside the model's own clock tree paths
    # The sign-off figure stands because the budgets count from it. It rests on the sign-off's own parasitics,
    # so it can lie a few ps outside the model's tree, which rests on the view parasitics.
    for clock, mean in means.items():
        source = clock_sources.get(clock)
        if source is None or (source, "rise") not in ports:
            faults.append(f"the flat run has no slew at the {clock} port")
            continue
        slew_max, slew_min, _ = ports[(source, "rise")]
        try:
            early = clock_paths[(source, "min_clock_tree_path")].lookup({"input_net_transition": slew_min})
            late = clock_paths[(source, "max_clock_tree_path")].lookup({"input_net_transition": slew_max})
        except KeyError:
            faults.append(f"the model has no clock tree paths at {source}")
            continue
        print(f"port budgets: {clock} mean arrival {mean:.1f} ps (sign-off, SS), model clock tree {early:.1f} to {late:.1f} ps")

    # Worst arc of each group against its budget
    print(f"port budgets: {'group':12s} {'ports':>5s} {'worst port':24s} {'arc':>7s} {'mean':>7s} {'budget':>7s} "
          f"{'uncert':>6s} {'total':>8s} {'period':>8s} {'spare':>7s}")
    for name, clock, budget, kind, member in GROUPS:
        members = sorted(pin for pin, direction in directions.items() if member(pin, direction))
        if not members:
            faults.append(f"{name}: the model has no such ports")
            continue
        worst = None
        for pin in members:
            found = [key for key in arcs if key[0] == kind and key[1] == pin]
            if not found:
                if pin not in UNREAD:
                    faults.append(f"{name}: {pin} has no {kind} arc")
                continue
            for key in found:
                if key[2] != clock:
                    faults.append(f"{name}: {pin} has a {kind} arc to {key[2]}, not {clock}")
                    continue
                table, capacitance = arcs[key]
                try:
                    conditions = check_models.conditions(kind, pin, clock_sources[clock], key[3], capacitance, ports)
                    if kind == "output_max":
                        conditions["total_output_net_capacitance"] += OUTPUT_LOAD_FF
                    value = table.lookup(conditions)
                except KeyError as error:
                    faults.append(f"{name}: {pin} has no slew or load in the flat run ({error})")
                    continue
                if worst is None or value > worst[0]:
                    worst = (value, pin, key[3])
        if worst is None:
            faults.append(f"{name}: no arc was read")
            continue

        # A setup arc counts from the clock pin, so the input's arrival adds the mean clock arrival to its budget.
        # A clock-to-output arc counts from the clock pin too, and the receiver captures at the mean arrival.
        value, pin, edge = worst
        share = value + means[clock] if kind == "setup" else value - means[clock]
        total = share + budget + SETUP_UNCERTAINTY_PS
        spare = PERIOD_PS[clock] - total
        sign = "+" if kind == "setup" else "-"
        print(f"port budgets: {name:12s} {len(members):5d} {pin + ' ' + edge:24s} {value:7.1f} {sign}{means[clock]:6.1f} "
              f"{budget:7.1f} {SETUP_UNCERTAINTY_PS:6.1f} {total:8.1f} {PERIOD_PS[clock]:8.1f} {spare:+7.1f}")
        if spare < 0:
            faults.append(f"{name}: {pin} {edge} leaves {budget:.0f} ps of budget {-spare:.1f} ps outside the {clock} period")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"port budgets: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("port budgets: PASS")


if __name__ == "__main__":
    main()
