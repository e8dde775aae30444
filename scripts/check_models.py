#!/usr/bin/env python3
"""Timing model against flat timing of the extracted layout."""

import argparse
import bisect
import re
import sys

ABSOLUTE_PS = 5.0
RELATIVE = 0.03
WORST_SHOWN = 5


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse(text):
    """Return the top group as (kind, arguments, attributes, groups)."""
    stream = list(tokens(text))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        groups = []
        while True:
            if position >= len(stream):
                raise LibertyError(f"group {kind} is not closed")
            token = stream[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, groups)
            name = token
            position += 1
            marker = stream[position]
            if marker == ":":
                value = stream[position + 1].strip('"')
                position += 2
                if stream[position] == ";":
                    position += 1
                attributes[name] = value
            elif marker == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position].strip('"'))
                    position += 1
                position += 1
                if stream[position] == "{":
                    position += 1
                    groups.append(group(name, values))
                else:
                    if stream[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"unexpected '{marker}' after {name}")

    if stream[0] != "library" or stream[1] != "(":
        raise LibertyError("no library group")
    position = 0
    while stream[position] != "{":
        position += 1
    arguments = [stream[2].strip('"')]
    position += 1
    return group("library", arguments)


def numbers(entries):
    return [float(value) for entry in entries for value in entry.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        kind, arguments, attributes, _ = group
        name = arguments[0] if arguments else "scalar"
        self.variables = []
        self.indices = []
        if name != "scalar":
            if name not in templates:
                raise LibertyError(f"unknown template {name}")
            self.variables, template_indices = templates[name]
            self.indices = list(template_indices)
        for number in (1, 2):
            key = f"index_{number}"
            if key in attributes:
                self.indices[number - 1] = numbers(attributes[key][0])
        values = numbers([value for row in attributes.get("values", []) for value in row])
        self.values = values
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(values) != expected:
            raise LibertyError(f"table of {len(values)} values for {expected} points")

    def lookup(self, conditions):
        if not self.variables:
            return self.values[0]
        points = [conditions[variable] for variable in self.variables]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, points[0])
        width = len(self.indices[1])
        rows = [self.values[row * width:(row + 1) * width] for row in range(len(self.indices[0]))]
        column = [interpolate(self.indices[1], row, points[1]) for row in rows]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    fraction = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def model_arcs(path):
    """Return {(kind, pin, clock, edge): (table, pin capacitance)} and the kinds left out."""
    library = parse(open(path).read())
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            variables = [attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in attributes]
            indices = [numbers(attributes[f"index_{n}"][0]) for n in (1, 2) if f"index_{n}" in attributes]
            templates[arguments[0]] = (variables, indices)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the model")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins += [member for member in group[3] if member[0] == "pin"]
    arcs = {}
    others = {}
    for _, arguments, attributes, groups in pins:
        pin = arguments[0]
        capacitance = float(attributes.get("capacitance", 0))
        for timing in (group for group in groups if group[0] == "timing"):
            timing_attributes = timing[2]
            timing_type = timing_attributes.get("timing_type", "combinational")
            clock = timing_attributes.get("related_pin", "")
            tables = {group[0]: group for group in timing[3]}
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                edges = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type == "rising_edge":
                kind = "output_min" if "sdf_cond" in timing_attributes else "output_max"
                edges = {"rise": "cell_rise", "fall": "cell_fall"}
            elif timing_type == "combinational":
                kind = "combinational_min" if "sdf_cond" in timing_attributes else "combinational_max"
                edges = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                others[timing_type] = others.get(timing_type, 0) + 1
                continue
            for edge, table_name in edges.items():
                key = (kind, pin, clock, edge)
                if key in arcs:
                    raise LibertyError(f"two timing groups for {' '.join(key)}")
                if table_name not in tables:
                    raise LibertyError(f"{timing_type} of {pin} has no {table_name}")
                arcs[key] = (Table(tables[table_name], templates), capacitance)
    return arcs, others


def flat_arcs(path):
    """Return the arcs, port slews and loads, and clock sources of the flat run."""
    arcs = {}
    ports = {}
    clocks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = fields[2]
        elif fields[0] == "port" and len(fields) == 7:
            ports[(fields[1], fields[3])] = (float(fields[4]), float(fields[5]), float(fields[6]))
        elif fields[0] == "arc" and len(fields) == 7:
            kind, pin, clock, edge, value, endpoint = fields[1:]
            arcs[(kind, pin, clock, edge)] = (float(value), endpoint)
        else:
            raise SystemExit(f"FAIL: {path} line {number} is not understood: {line.strip()}")
    return arcs, ports, clocks


def conditions(kind, pin, clock_port, edge, capacitance, ports):
    """Slews and load of the flat run, in the model's table variables."""
    clock_max, clock_min, _ = ports[(clock_port, "rise")]
    data_max, data_min, load = ports[(pin, edge)]
    if kind == "setup":
        return {"related_pin_transition": clock_min, "constrained_pin_transition": data_max}
    if kind == "hold":
        return {"related_pin_transition": clock_max, "constrained_pin_transition": data_min}
    clock_slew = clock_max if kind.endswith("max") else clock_min
    return {"input_net_transition": clock_slew, "total_output_net_capacitance": capacitance + load}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    options = parser.parse_args()

    print(f"model check {options.corner}: {options.model} against {options.flat}")
    try:
        model, others = model_arcs(options.model)
    except (LibertyError, IndexError, ValueError, OSError) as error:
        raise SystemExit(f"FAIL: {options.model} cannot be read: {error}")
    flat, ports, clocks = flat_arcs(options.flat)
    print(f"model check {options.corner}: {len(model)} model arcs, {len(flat)} flat arcs")
    for timing_type, count in sorted(others.items()):
        print(f"model check {options.corner}: {count} {timing_type} groups are not boundary arcs and are not compared")

    faults = []
    for key in sorted(set(flat) - set(model)):
        faults.append(f"flat arc {' '.join(key)} has no model arc")
    for key in sorted(set(model) - set(flat)):
        faults.append(f"model arc {' '.join(key)} has no flat arc")

    # Compare each paired arc at the flat run's slews and loads
    rows = []
    counts = {}
    for key in sorted(set(model) & set(flat)):
        kind, pin, clock, edge = key
        table, capacitance = model[key]
        flat_value, endpoint = flat[key]
        if clock not in clocks or (pin, edge) not in ports:
            faults.append(f"arc {' '.join(key)} has no slew or load in the flat run")
            continue
        try:
            model_value = table.lookup(conditions(kind, pin, clocks[clock], edge, capacitance, ports))
        except KeyError as error:
            faults.append(f"arc {' '.join(key)} has a table variable {error} that the check cannot set")
            continue
        difference = model_value - flat_value
        limit = max(ABSOLUTE_PS, RELATIVE * abs(flat_value))
        rows.append((abs(difference) / limit, key, model_value, flat_value, difference, endpoint))
        total, failed = counts.get(kind, (0, 0))
        counts[kind] = (total + 1, failed + (abs(difference) > limit))

    for kind, (total, failed) in sorted(counts.items()):
        print(f"model check {options.corner}: {kind:18s} {total:4d} arcs, {failed} over the limit")
    rows.sort(reverse=True)
    print(f"model check {options.corner}: worst arcs (limit {ABSOLUTE_PS} ps or {RELATIVE:.0%}, whichever is larger)")
    for ratio, key, model_value, flat_value, difference, endpoint in rows[:WORST_SHOWN]:
        print(f"  {' '.join(key):48s} model {model_value:9.2f} flat {flat_value:9.2f} ps"
              f" difference {difference:+7.2f} ps ({ratio:.2f} of limit) to {endpoint}")
    for ratio, key, model_value, flat_value, difference, _ in rows:
        if ratio > 1:
            faults.append(f"arc {' '.join(key)} model {model_value:.2f} ps, flat {flat_value:.2f} ps")
    if not rows:
        faults.append("no arc was compared")

    for fault in faults:
        print("FAIL: " + fault)
    if faults:
        print(f"model check {options.corner}: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"model check {options.corner}: PASS, {len(rows)} arcs")


if __name__ == "__main__":
    main()
