#!/usr/bin/env python3
"""Metal-only patch from spare cells"""

import argparse
import gzip
import itertools
import math
import pathlib
import random
import re
import subprocess
import sys

SIGNATURE_BITS = 8192
MATCH_MINIMUM = 16
LOAD_LIMIT = 8
SPARE_PATTERN = re.compile(r"^spare_(\w+?)_(\d+)_(\w+?)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_\w+_\d+_tie[LH]$")
FUNCTIONAL_LOW = ("scan_en", "test_mode")


def fail(message):
    sys.exit(f"eco patch: FAIL, {message}")


def key(name):
    return name.replace("\\", "").strip()


# Liberty: pin directions and output functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = Cell(name)
            area = re.search(r"\barea\s*:\s*([\d.]+)", body)
            cell.area = float(area.group(1)) if area else 0.0
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus.end():bus.end() + 600]
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", bus_body)
                width = re.search(rf"type\s*\(\s*\"?{bus_type.group(1) if bus_type else 'x'}\"?\s*\)[^}}]*bit_width\s*:\s*(\d+)",
                                  text)
                if not (direction and width):
                    fail(f"bus {bus.group(1)} of {name} without direction or width")
                for bit in range(int(width.group(1))):
                    pin_name = f"{bus.group(1)}[{bit}]"
                    if direction.group(1) == "input":
                        cell.inputs.append(pin_name)
                    else:
                        cell.outputs[pin_name] = None
            cells[name] = cell
    return cells


def compile_function(text, cell):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                fail(f"unbalanced function of {cell}: {text}")
            result = inner
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M^{result})"
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{primary()})"
        return result

    def xor():
        result = product()
        while peek() == "^":
            take()
            result = f"({result}^{product()})"
        return result

    def expression():
        result = xor()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{xor()})"
        return result

    body = expression()
    if position != len(tokens):
        fail(f"unparsed function of {cell}: {text}")
    return eval(f"lambda v, M: {body}")


# Netlists: instances with pin-to-net maps

class Netlist:
    def __init__(self):
        self.instances = {}
        self.masters = {}
        self.inputs = []
        self.outputs = []
        self.places = {}


def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", expression)
    if constant:
        size = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
    name = key(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_verilog(path, cells, assigns=False):
    netlist = Netlist()
    netlist.assigns = {}
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = key(name)
            if high:
                widths[name] = (int(high), int(low))
                bits = split_bits(name, widths)
            else:
                bits = [name]
            if direction == "input":
                netlist.inputs.extend(bits)
            elif direction == "output":
                netlist.outputs.extend(bits)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M):
        if not assigns:
            fail(f"{path} has assign statements, which this reader does not follow")
        netlist.assigns[key(left)] = key(right)
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in cells:
            fail(f"{path}: no Liberty cell {master}")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            if not expression.strip():
                continue
            bits = split_bits(expression, widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        netlist.instances[key(name)] = pins
        netlist.masters[key(name)] = master
    return netlist


def read_def(path):
    netlist = Netlist()
    names = {}
    section = None
    current = None
    units = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = key(words[1])
                names[name] = words[1]
                netlist.masters[name] = words[2]
                netlist.instances[name] = {}
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place:
                    netlist.places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == "PINS":
                if words[0] == "-":
                    current = key(words[1])
                    names[current] = words[1]
                if "NET" in words and key(words[words.index("NET") + 1]) != current:
                    fail(f"pin {current} is on net {words[words.index('NET') + 1]}")
                if "DIRECTION" in words:
                    direction = words[words.index("DIRECTION") + 1]
                    (netlist.inputs if direction == "INPUT" else netlist.outputs).append(current)
            elif section == "NETS":
                if words[0] == "-":
                    current = key(words[1])
                    names[current] = words[1]
                    connecting = True
                    words = words[2:]
                if words and words[0].startswith("+"):
                    connecting = False
                if connecting:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                        if instance == "PIN":
                            continue
                        netlist.instances[key(instance)][key(pin)] = current
    netlist.def_names = names
    return netlist


# Signatures of every net by bit-parallel simulation, registers and macros cut

def simulate(netlist, cells, sources, mask):
    values = {"1'b0": 0, "1'b1": mask}
    for port in netlist.inputs:
        values[port] = 0 if port in FUNCTIONAL_LOW else sources(("port", port))
    drivers = {}
    netlist.sources = {}
    for name, pins in netlist.instances.items():
        cell = cells.get(netlist.masters[name])
        if cell is None:
            continue
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            if cell.sequential or function is None:
                state_pin = pin if function is None else "IQ"
                inverted = bool(function and "IQN" in function)
                state = sources(("state", name, state_pin))
                values[net] = (mask ^ state) if inverted else state
                netlist.sources[net] = (name, state_pin, inverted)
            else:
                drivers[net] = (name, pin)
    compiled = {}
    order = []
    seen = set(values)

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in seen and not expanded:
                continue
            if expanded:
                order.append(current)
                continue
            seen.add(current)
            if current not in drivers:
                fail(f"net {current} has no driver")
            stack.append((current, True))
            name, _ = drivers[current]
            for pin in cells[netlist.masters[name]].inputs:
                source = netlist.instances[name].get(pin)
                if source is not None and source not in seen:
                    stack.append((source, False))

    for net in drivers:
        visit(net)
    for net in order:
        name, pin = drivers[net]
        master = netlist.masters[name]
        function = compiled.get((master, pin))
        if function is None:
            function = compile_function(cells[master].outputs[pin], master)
            compiled[(master, pin)] = function
        inputs = {input_pin: values[netlist.instances[name][input_pin]]
                  for input_pin in cells[master].inputs if input_pin in netlist.instances[name]}
        values[net] = function(inputs, mask)
    return values, drivers


def sinks(netlist, cells):
    result = {}
    for name, pins in netlist.instances.items():
        cell = cells.get(netlist.masters[name])
        if cell is None or not (cell.sequential or any(f is None for f in cell.outputs.values())):
            continue
        for pin in cell.inputs:
            if pin in pins and pin not in ("CLK", "SI", "SE") and not pin.startswith("clk"):
                result[(name, pin)] = pins[pin]
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


def read_network(path, known_inputs):
    """Nodes of a BLIF written by ABC, and the inputs that they read."""
    nodes = []
    used = set()
    current = None
    for line in pathlib.Path(path).read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in (".model", ".inputs", ".outputs", ".end"):
            continue
        if words[0] == ".names":
            current = [words[1:-1], words[-1], []]
            nodes.append(current)
            used.update(word for word in words[1:-1] if word in known_inputs)
        elif current is not None:
            current[2].append(words)
        else:
            fail(f"unread line in {path}: {line}")
    return nodes, used


def evaluate_network(nodes, values, mask):
    values = dict(values)
    values.setdefault("const0", 0)
    values.setdefault("const1", mask)
    for inputs, output, rows in nodes:
        value = 0
        for row in rows:
            cube = "" if len(row) == 1 else row[0]
            term = mask
            for name, bit in zip(inputs, cube):
                if bit == "1":
                    term &= values[name]
                elif bit == "0":
                    term &= mask ^ values[name]
            value |= term
        values[output] = value
    return values


def write_network(path, inputs, outputs, nodes, constants):
    with open(path, "w") as handle:
        handle.write(".model network\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(outputs) + "\n")
        for name, value in constants.items():
            handle.write(f".names {name}\n" + ("1\n" if value else ""))
        for node_inputs, output, rows in nodes:
            handle.write(".names " + " ".join(node_inputs + [output]) + "\n")
            handle.write("".join(" ".join(row) + "\n" for row in rows))
        handle.write(".end\n")


def collapse_network(source, target, log):
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; collapse; strash; dc2; write_blif {target}"],
                            capture_output=True, text=True)
    pathlib.Path(log).write_text(result.stdout + result.stderr)
    if result.returncode or not pathlib.Path(target).exists():
        fail(f"a difference could not be collapsed, see {log}")


# Proofs by SAT: both netlists' logic between the registers as one miter, one output a pair of nets

def truth_table(cell, pin):
    inputs = cell.inputs
    function = compile_function(cell.outputs[pin], cell.name)
    rows = []
    for index in range(1 << len(inputs)):
        values = {name: (index >> bit) & 1 for bit, name in enumerate(inputs)}
        if function(values, 1) & 1:
            rows.append("".join(str(values[name]) for name in inputs))
    return rows


class Miter:
    def __init__(self, cells, netlists):
        self.cells = cells
        self.netlists = netlists
        self.tables = {}

    def prove(self, pairs, work, label, kind="equal", write_only=False, network=None):
        names = {}
        inputs = []
        lines = []
        done = set()

        def node(side, net):
            netlist, drivers, sources = self.netlists[side]
            if net in ("1'b0", "1'b1"):
                return "const1" if net == "1'b1" else "const0"
            if (side, net) in names:
                return names[(side, net)]
            if net in drivers:
                name = f"{side}{len(names)}"
                names[(side, net)] = name
                stack = [(side, net)]
                while stack:
                    current_side, current = stack.pop()
                    if (current_side, current) in done:
                        continue
                    done.add((current_side, current))
                    instance, pin = drivers[current]
                    cell = self.cells[netlist.masters[instance]]
                    terms = []
                    for input_pin in cell.inputs:
                        source = netlist.instances[instance].get(input_pin)
                        if source is None:
                            fail(f"{instance}/{input_pin} is open")
                        terms.append(leaf(side, source, stack))
                    table = self.tables.get((cell.name, pin))
                    if table is None:
                        table = self.tables[(cell.name, pin)] = truth_table(cell, pin)
                    lines.append(".names " + " ".join(terms + [names[(current_side, current)]]))
                    lines.extend(f"{row} 1" for row in table)
                return name
            return source_node(side, net)

        def leaf(side, net, stack):
            netlist, drivers, sources = self.netlists[side]
            if net in ("1'b0", "1'b1"):
                return "const1" if net == "1'b1" else "const0"
            if (side, net) not in names:
                if net in drivers:
                    names[(side, net)] = f"{side}{len(names)}"
                    stack.append((side, net))
                else:
                    return source_node(side, net)
            return names[(side, net)]

        def source_node(side, net):
            netlist, drivers, sources = self.netlists[side]
            if (side, net) in names:
                return names[(side, net)]
            if net in netlist.inputs:
                shared = ("port", net)
                inverted = False
            elif net in sources:
                instance, pin, inverted = sources[net]
                shared = ("state", instance, pin)
            else:
                fail(f"net {net} has no driver")
            if shared[0] == "port" and net in FUNCTIONAL_LOW:
                names[(side, net)] = "const0"
                return "const0"
            if shared not in names:
                names[shared] = f"s{len(names)}"
                inputs.append(names[shared])
            if inverted:
                name = f"{side}{len(names)}"
                lines.append(f".names {names[shared]} {name}")
                lines.append("0 1")
            else:
                name = names[shared]
            names[(side, net)] = name
            return name

        # Write a difference network, its inputs being shared sources
        if network is not None:
            network_nodes, network_inputs = network
            for node_inputs, output, rows in network_nodes:
                terms = []
                for name in node_inputs:
                    if name in network_inputs:
                        shared = network_inputs[name]
                        if shared not in names:
                            names[shared] = f"s{len(names)}"
                            inputs.append(names[shared])
                        terms.append(names[shared])
                    elif name.startswith("b:"):
                        terms.append(node("b", name[2:]))
                    else:
                        terms.append(f"d_{name}")
                lines.append(".names " + " ".join(terms + [f"d_{output}"]))
                lines.extend(" ".join(row) for row in rows)

        outputs = []
        for index, (new_net, base_net, inverted) in enumerate(pairs):
            left = f"d_{new_net[1]}" if isinstance(new_net, tuple) else node("n", new_net)
            right = f"d_{base_net[1]}" if isinstance(base_net, tuple) else node("b", base_net)
            output = f"m{index}"
            outputs.append(output)
            lines.append(f".names {left} {right} {output}")
            if kind == "above":
                lines.append("10 1" if not inverted else "11 1")
            elif kind == "below":
                lines.append("01 1" if not inverted else "00 1")
            else:
                lines.extend(["01 1", "10 1"] if not inverted else ["00 1", "11 1"])
        path = work / f"{label}.blif"
        self.input_names = {name: shared for shared, name in names.items() if isinstance(shared, tuple) and shared[0] in ("port", "state")}
        with open(path, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(outputs) + "\n")
            handle.write(".names const0\n.names const1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        if write_only:
            return path
        aiger = work / f"{label}.aig"
        result = subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; fraig -C 100000; write_aiger {aiger}"],
                                capture_output=True, text=True)
        (work / f"{label}.log").write_text(result.stdout + result.stderr)
        if result.returncode or not aiger.exists():
            fail(f"the proof {label} stopped, see {work / (label + '.log')}")
        with open(aiger, "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig":
                fail(f"unread proof result {aiger}")
            latches, count = int(header[3]), int(header[4])
            for _ in range(latches):
                handle.readline()
            literals = [int(handle.readline()) for _ in range(count)]
        if len(literals) != len(pairs):
            fail(f"the proof {label} gave {len(literals)} results for {len(pairs)} pairs")
        return [literal == 0 for literal in literals]


def gate_rows(base, base_drivers, flops):
    """Rows that open the clock gate of each group whose spare flops the patch takes, one row a group."""
    groups = {}
    for flop in flops:
        match = SPARE_PATTERN.match(flop)
        if not match:
            fail(f"spare flop {flop} does not follow the spare naming")
        groups.setdefault(f"spare_{match.group(1)}_{match.group(2)}", []).append(flop)
    rows = []
    for group, members in sorted(groups.items()):
        gate = f"{group}_clockgate"
        for cell in (gate, f"{group}_tielow", f"{group}_tiehigh"):
            if cell not in base.instances:
                fail(f"the base has no {cell}")
        low = base.instances[f"{group}_tielow"].get("L")
        high = base.instances[f"{group}_tiehigh"].get("H")
        pins = base.instances[gate]
        if low is None or high is None or pins.get("ENA") != low or pins.get("SE") != low:
            fail(f"{gate} is not held closed by the low tie of {group}")

        # Each flop must be clocked by the gate, through any buffers of the tree
        for flop in sorted(members):
            net = base.instances[flop].get("CLK")
            while net in base_drivers and re.match(r"^(BUF|CKINV|INV)", base.masters[base_drivers[net][0]]):
                net = base.instances[base_drivers[net][0]].get("A")
            if base.sources.get(net, (None,))[0] != gate:
                fail(f"{flop} is not clocked by {gate}")
        rows.append(("clockgate", base.def_names[gate], base.masters[gate], f"clock of {', '.join(sorted(members))}",
                     f"ENA={base.def_names.get(high, high)} was={base.def_names.get(low, low)}"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="routed DEF of the base layers")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the changed units, whose register inputs are proven by SAT")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    print("eco patch: reading Liberty")
    cells = read_liberty(arguments.liberty)
    print(f"eco patch: {len(cells)} cells")
    print(f"eco patch: reading the base layout {arguments.base}")
    base = read_def(arguments.base)
    print(f"eco patch: reading the new netlist {arguments.new}")
    new = read_verilog(arguments.new, cells)
    print(f"eco patch: base {len(base.instances)} instances, new {len(new.instances)}")

    # Simulate both netlists from the same register states and inputs
    mask = (1 << SIGNATURE_BITS) - 1
    generator = random.Random(arguments.seed)
    drawn = {}

    # Draw each block of patterns with its own bias, so that wide compares also reach both values
    block = SIGNATURE_BITS // 8

    def biased(draws, combine):
        words = [generator.getrandbits(block) for _ in range(draws)]
        value = words[0]
        for word in words[1:]:
            value = (value & word) if combine == "and" else (value | word)
        return value

    def sources(source):
        if source not in drawn:
            value = 0
            for number, (draws, combine) in enumerate([(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"),
                                                       (3, "or"), (5, "and"), (5, "or")]):
                value |= biased(draws, combine) << (number * block)
            drawn[source] = value
        return drawn[source]

    base_values, base_drivers = simulate(base, cells, sources, mask)
    new_values, new_drivers = simulate(new, cells, sources, mask)
    print(f"eco patch: simulated {SIGNATURE_BITS} patterns")

    # Find the changed and the new sinks
    base_sinks = sinks(base, cells)
    new_sinks = sinks(new, cells)
    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in base_sinks:
            if sink[0] in base.instances:
                fail(f"{sink[0]}/{sink[1]} has no counterpart in the base")
            changed.append(sink)
        elif new_values[net] != base_values[base_sinks[sink]]:
            changed.append(sink)
    removed = [name for name in base.instances if name not in new.instances
               and cells.get(base.masters[name]) is not None and cells[base.masters[name]].sequential
               and not name.startswith("spare_") and not name.startswith("scan_lockup")]
    if removed:
        fail(f"{len(removed)} registers of the base are not in the new netlist, such as {removed[:3]}")
    # Prove the sinks that simulation could not tell apart
    netlists = {"n": (new, new_drivers, new.sources), "b": (base, base_drivers, base.sources)}
    miter = Miter(cells, netlists)
    # A multiplier's inputs take SAT too long, so the other units' inputs rest on simulation here
    # and on the equivalence check of the patched netlist.
    common = [sink for sink in sorted(new_sinks) if sink in base_sinks and sink not in changed
              and sink[0].startswith(tuple(arguments.scope))]
    print(f"eco patch: proving {len(common)} register inputs of {' '.join(arguments.scope)} equal by SAT")
    results = miter.prove([(new_sinks[sink], base_sinks[sink], False) for sink in common], work, "sinks")
    changed += [sink for sink, proven in zip(common, results) if not proven]
    base_sources_by_state = {}
    for net, (name, state_pin, inverted) in base.sources.items():
        base_sources_by_state.setdefault((name, state_pin), []).append((net, (name, state_pin, inverted)))
    print(f"eco patch: {len(changed)} changed or new register inputs")
    for sink in changed:
        print(f"eco patch:   {sink[0]}/{sink[1]}")
    if not changed:
        fail("no change found")
    if len(changed) > 12:
        fail("the change is larger than a metal patch should be")
    new_registers = sorted({sink[0] for sink in changed if sink[0] not in base.instances})
    for name in new_registers:
        if not new.masters[name].startswith("DFFHQN") or new.instances[name].get("CLK") != "clk":
            fail(f"new register {name} is not a QN flop on clk ({new.masters[name]})")

    # Index the base nets by signature, both polarities, where the signature is informative
    index = {}
    for net, value in base_values.items():
        ones = bin(value).count("1")
        if MATCH_MINIMUM <= ones <= SIGNATURE_BITS - MATCH_MINIMUM and not net.startswith("spare_"):
            index.setdefault(value, []).append((net, False))
            index.setdefault(mask ^ value, []).append((net, True))

    # Pick a base net near the change
    def place_of_net(net):
        driver = base_drivers.get(net) or (base.sources.get(net, (None,))[0], None)
        if driver[0] in base.places:
            return base.places[driver[0]]
        return None

    # A new reader slows every path through the net that it reads, most where the driver is weak for the
    # readers that it has: of base nets with the same function, read one whose driver has at most
    # LOAD_LIMIT readers per unit of drive (the x number of its cell), and the nearest of those
    base_readers = {}
    for name, pins in base.instances.items():
        cell = cells.get(base.masters[name])
        if cell is None:
            continue
        for pin in cell.inputs:
            if pins.get(pin) is not None:
                base_readers[pins[pin]] = base_readers.get(pins[pin], 0) + 1

    def loaded(net):
        driver = base_drivers.get(net) or (base.sources.get(net, (None,))[0], None)
        if driver[0] is None or driver[0] not in base.masters:
            return False
        strength = re.search(r"x(p?)(\d+)f?_ASAP7", base.masters[driver[0]])
        drive = 1.0 if strength is None else float(("0." if strength.group(1) else "") + strength.group(2))
        return base_readers.get(net, 0) > LOAD_LIMIT * drive

    anchors = [base.places[sink[0]] for sink in changed if sink[0] in base.places]
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors)) if anchors else (0, 0)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # A changed register of the base keeps its old input and takes a difference h:
    # D = old | h, old & ~h or old ^ h, with h collapsed by BDD over the registers that it reads
    differences = {}
    difference_leaves = {}
    templates = {}
    for number, sink in enumerate(sink for sink in changed if sink[0] in base.instances):
        pair = [(new_sinks[sink], base_sinks[sink], False)]
        if miter.prove(pair, work, f"below_{number}", kind="below")[0]:
            templates.setdefault(("or", "above"), []).append(sink)
        elif miter.prove(pair, work, f"above_{number}", kind="above")[0]:
            templates.setdefault(("and", "below"), []).append(sink)
        else:
            templates.setdefault(("xor", "equal"), []).append(sink)
    for number, ((template, kind), group) in enumerate(sorted(templates.items())):
        pairs = [(new_sinks[sink], base_sinks[sink], False) for sink in group]
        path = miter.prove(pairs, work, f"difference_{number}", kind=kind, write_only=True)
        input_names = dict(miter.input_names)
        collapsed = work / f"difference_{number}_collapsed.blif"
        collapse_network(path, collapsed, work / f"difference_{number}.log")
        nodes, used_inputs = read_network(collapsed, input_names)
        if len(used_inputs) > 32 or len(nodes) > 40 * len(group):
            fail(f"the differences read {len(used_inputs)} registers in {len(nodes)} nodes")
        network_inputs = {name: input_names[name] for name in used_inputs}
        input_values = {name: (0 if shared[0] == "port" and shared[1] in FUNCTIONAL_LOW else drawn[shared])
                        for name, shared in network_inputs.items()}
        outputs = [f"m{position}" for position in range(len(group))]
        values = evaluate_network(nodes, input_values, mask)

        # Take a base net d that holds wherever a difference does, and drop the registers that d settles,
        # so that h = d & h' reads the base's own decode in place of the registers behind it
        covered = 0
        for output in outputs:
            covered |= values[output]
        divisor = None
        for net, value in base_values.items():
            if net.startswith("spare_") or net in ("1'b0", "1'b1") or net not in base_drivers:
                continue
            for candidate, inverted in ((value, False), (mask ^ value, True)):
                if covered & (mask ^ candidate) == 0 and candidate != mask:
                    score = (bin(candidate).count("1"), distance(place_of_net(net) or (1e9, 1e9), centre), net)
                    if divisor is None or score < divisor[0]:
                        divisor = (score, net, inverted, candidate)
        forced = {}
        if divisor is not None:
            _, divisor_net, divisor_inverted, divisor_value = divisor
            for name in sorted(used_inputs):
                for constant in (0, mask):
                    trial = dict(forced)
                    trial[name] = constant
                    trial_values = evaluate_network(nodes, {**input_values, **trial}, mask)
                    if all(divisor_value & trial_values[output] == values[output] for output in outputs):
                        forced = trial
                        break
        divided = False
        if forced:
            reduced_source = work / f"difference_{number}_reduced_in.blif"
            reduced = work / f"difference_{number}_reduced.blif"
            write_network(reduced_source, sorted(used_inputs - set(forced)), outputs, nodes,
                          {name: 1 if value else 0 for name, value in forced.items()})
            collapse_network(reduced_source, reduced, work / f"difference_{number}_reduced.log")
            reduced_nodes, reduced_inputs = read_network(reduced, input_names)
            combined = [[[name if name in used_inputs else f"o_{name}" for name in inputs], f"o_{output}", rows]
                        for inputs, output, rows in nodes]
            combined += [[[name if name in used_inputs else f"r_{name}" for name in inputs], f"r_{output}", rows]
                         for inputs, output, rows in reduced_nodes]
            combined += [[[f"b:{divisor_net}", f"r_{output}"], f"h_{output}", [["01" if divisor_inverted else "11", "1"]]]
                         for output in outputs]
            results = miter.prove([(("d", f"o_{output}"), ("d", f"h_{output}"), False) for output in outputs],
                                  work, f"difference_{number}_divided", network=(combined, network_inputs))
            if all(results):
                divided = True
                print(f"eco patch: the differences read base net {divisor_net} in place of {len(forced)} registers "
                      f"({len(reduced_nodes)} nodes over {len(reduced_inputs)} registers and the base net)")
            else:
                print(f"eco patch: base net {divisor_net} was not proven to divide the differences; they stay whole")
        prefix = f"d{number}_"
        expressions = []
        if divided:
            difference_leaves[f"{prefix}divisor"] = (divisor_net, divisor_inverted)
            nodes = [[inputs, f"r_{output}", rows] for inputs, output, rows in
                     [[[name if name in used_inputs else f"r_{name}" for name in inputs], output, rows]
                      for inputs, output, rows in reduced_nodes]]
            used_inputs = reduced_inputs
            for output in outputs:
                expressions.append((f"{prefix}{output}", f"{prefix}divisor & {prefix}r_{output}"))
        for inputs, output, rows in nodes:
            terms = []
            for row in rows:
                cube, value = ("", row[0]) if len(row) == 1 else row
                if value != "1":
                    fail(f"unread cover in {collapsed}")
                literals = [(f"~{prefix}{name}" if bit == "0" else f"{prefix}{name}") for name, bit in zip(inputs, cube) if bit != "-"]
                terms.append(" & ".join(literals) if literals else "1'b1")
            expressions.append((f"{prefix}{output}", " | ".join(f"({term})" for term in terms) if terms else "1'b0"))
        for name in used_inputs:
            shared = input_names[name]
            if shared[0] == "port":
                leaf = (shared[1], False)
            elif shared[1] in new_registers:
                leaf = (f"new:{shared[1]}", True)
            else:
                options = base_sources_by_state.get((shared[1], shared[2]), [])
                if not options:
                    fail(f"no base net for {shared}")
                base_net, (_, _, base_inverted) = options[0]
                leaf = (base_net, base_inverted)
            difference_leaves[f"{prefix}{name}"] = leaf
        for position, sink in enumerate(group):
            difference_leaves[f"{prefix}old{position}"] = (base_sinks[sink], False)
            differences[sink] = (template, expressions if position == 0 else [], f"{prefix}old{position}",
                                 f"{prefix}m{position}")
        print(f"eco patch: {len(group)} changed register inputs of the base = old {template} a difference, "
              f"{len(nodes)} nodes over {len(used_inputs)} registers")

    # Fold an OR difference into the old input's driver, on inputs away from its deepest one,
    # so that the old path keeps its delay: a base cell may take new nets on its inputs
    depth = {}

    def depth_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            if current not in base_drivers:
                depth[current] = 0
                stack.pop()
                continue
            instance, _ = base_drivers[current]
            pins = [pin for pin in cells[base.masters[instance]].inputs if pin in base.instances[instance]]
            pending = [base.instances[instance][pin] for pin in pins if base.instances[instance][pin] not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[current] = 1 + max([depth[base.instances[instance][pin]] for pin in pins] or [0])
            stack.pop()
        return depth[net]

    absorbed = {}
    for sink, (template, expressions, old, difference) in differences.items():
        if template != "or" or base_sinks[sink] not in base_drivers:
            continue
        driver, driver_pin = base_drivers[base_sinks[sink]]
        cell = cells[base.masters[driver]]
        function = compile_function(cell.outputs[driver_pin], cell.name)
        pins = [pin for pin in cell.inputs if pin in base.instances[driver]]
        deepest = max(pins, key=lambda pin: (depth_of(base.instances[driver][pin]), pin))
        found = None
        for size in (1, 2):
            for chosen_pins in itertools.combinations([pin for pin in pins if pin != deepest], size):
                good = True
                for row in range(1 << (len(pins) + 1)):
                    values = {pin: (row >> bit) & 1 for bit, pin in enumerate(pins)}
                    h = (row >> len(pins)) & 1
                    changed_values = dict(values)
                    for pin in chosen_pins:
                        changed_values[pin] = values[pin] & (1 - h)
                    if function(changed_values, 1) != (function(values, 1) | h):
                        good = False
                        break
                if good:
                    found = chosen_pins
                    break
            if found:
                break
        if found:
            absorbed[sink] = (driver, found)
            print(f"eco patch: {sink[0]} keeps its input; the difference enters {driver} "
                  f"({cell.name}) on {', '.join(found)}, away from its deepest input {deepest}")

    # Cut each changed cone where a base net is proven to carry the same function
    refuted = set()
    for round_index in range(20):
        chosen = {}
        cone = []
        visited = set()

        def expand(net):
            if net in visited:
                return
            visited.add(net)
            if net in ("1'b0", "1'b1"):
                chosen[net] = (net, False)
                return
            if net in new_drivers:
                candidates = [item for item in index.get(new_values[net], []) if (net,) + item not in refuted]
                if candidates:
                    chosen[net] = min(candidates, key=lambda item: (loaded(item[0]),
                                                                    distance(place_of_net(item[0]) or centre, centre), item))
                    return
                name, _ = new_drivers[net]
                cone.append(name)
                for pin in cells[new.masters[name]].inputs:
                    expand(new.instances[name][pin])
                return
            if net in new.inputs:
                chosen[net] = (net, False)
                return
            if net not in new.sources:
                fail(f"net {net} of the new netlist has no driver")
            name, state_pin, inverted = new.sources[net]
            if name in new_registers:
                chosen[net] = (f"new:{name}", False)
                return
            for base_net, (base_name, base_pin, base_inverted) in base_sources_by_state.get((name, state_pin), []):
                chosen[net] = (base_net, inverted != base_inverted)
                return
            fail(f"source {name} of the new netlist has no counterpart in the base")

        for sink in changed:
            if sink not in differences:
                expand(new_sinks[sink])
        pairs = [(net, base_net, inverted) for net, (base_net, inverted) in sorted(chosen.items())
                 if net in new_drivers]
        print(f"eco patch: round {round_index + 1}, {len(cone)} gates over {len(chosen)} leaves, "
              f"proving {len(pairs)} cut points")
        if not pairs:
            break
        results = miter.prove(pairs, work, f"cuts_{round_index + 1}")
        failed = [pair for pair, proven in zip(pairs, results) if not proven]
        if not failed:
            break
        refuted.update(failed)
    else:
        fail("cut points not settled in 20 rounds")
    leaves = dict(chosen)
    leaves.update(difference_leaves)
    print(f"eco patch: cones hold {len(cone)} gates of the new netlist over {len(leaves)} proven leaves")

    # Masters of the spare gates, and every cell of their libraries
    spare_masters = {master for name, master in base.masters.items()
                     if SPARE_PATTERN.match(name) and not master.startswith("SDF") and not master.startswith("TIE")}
    print(f"eco patch: spare gates {' '.join(sorted(spare_masters))}")

    # Describe the spare gates to the mapper, each function as its minterms
    genlib = ["GATE ZERO 0 Y=CONST0;", "GATE ONE 0 Y=CONST1;"]
    for master in sorted(spare_masters):
        cell = cells[master]
        (pin, _), = cell.outputs.items()
        terms = ["*".join(name if bit == "1" else f"!{name}" for name, bit in zip(cell.inputs, row))
                 for row in truth_table(cell, pin)]
        genlib.append(f"GATE {master} {cell.area} {pin}={'+'.join(f'({term})' for term in terms)};")
        genlib.append("PIN * UNKNOWN 1 999 1 0 1 0")
    (work / "spare.genlib").write_text("\n".join(genlib) + "\n")

    # Write the cones as one module, leaves as inputs, and map it onto the spare gates
    cone_nets = {}

    def cone_name(net):
        if net not in cone_nets:
            cone_nets[net] = f"n{len(cone_nets)}"
        return cone_nets[net]

    lines = []
    leaf_ports = {}
    for net, (base_net, inverted) in sorted(leaves.items()):
        port = f"leaf{len(leaf_ports)}"
        leaf_ports[port] = (base_net, inverted)
        lines.append(f"  assign {cone_name(net)} = {'~' if inverted else ''}{port};")
    for name in cone:
        pins = new.instances[name]
        cell = cells[new.masters[name]]
        connections = ", ".join(f".{pin}({cone_name(pins[pin])})" for pin in cell.inputs if pin in pins)
        outputs = ", ".join(f".{pin}({cone_name(pins[pin])})" for pin in cell.outputs if pin in pins)
        lines.append(f"  {new.masters[name]} g{len(lines)} ({connections}, {outputs});")
    sink_ports = {}
    absorb_ports = {}
    for sink in changed:
        port = f"sink{len(sink_ports)}"
        sink_ports[port] = sink
        if sink not in differences:
            lines.append(f"  assign {port} = {cone_name(new_sinks[sink])};")
            continue
        template, expressions, old, difference = differences[sink]
        for name, expression in expressions:
            words = re.sub(r"\b(d\d+_\w+)", lambda match: cone_name(match.group(1)), expression)
            lines.append(f"  assign {cone_name(name)} = {words};")
        if sink in absorbed:
            del sink_ports[port]
            driver, chosen_pins = absorbed[sink]
            for pin in chosen_pins:
                input_net = base.instances[driver][pin]
                leaf_port = f"leaf{len(leaf_ports)}"
                leaf_ports[leaf_port] = (input_net, False)
                absorb_port = f"absorb{len(absorb_ports)}"
                absorb_ports[absorb_port] = (driver, pin, input_net, sink)
                lines.append(f"  assign {absorb_port} = {leaf_port} & ~{cone_name(difference)};")
            continue
        operator = {"or": "|", "and": "& ~", "xor": "^"}[template]
        lines.append(f"  assign {port} = {cone_name(old)} {operator} {cone_name(difference)};")
    module = ["module cone(" + ", ".join(list(leaf_ports) + list(sink_ports) + list(absorb_ports)) + ");"]
    module += [f"  input {port};" for port in leaf_ports]
    module += [f"  output {port};" for port in list(sink_ports) + list(absorb_ports)]
    module += [f"  wire {name};" for name in cone_nets.values()]
    module += lines + ["endmodule"]
    (work / "cone.v").write_text("\n".join(module) + "\n")
    script = "\n".join([f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty if "fakeram" not in path] + [
        f"read_verilog {work / 'cone.v'}",
        "hierarchy -top cone", "flatten", "opt_clean", "techmap", "opt -fast",
        f"abc -genlib {work / 'spare.genlib'}",
        "opt_clean -purge",
        f"write_verilog -noattr {work / 'mapped.v'}", "stat"])
    (work / "map.ys").write_text(script + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(work / "map.ys")], capture_output=True, text=True)
    (work / "map.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        fail(f"mapping stopped, see {work / 'map.log'}")
    spare_cells = cells
    mapped = read_verilog(work / "mapped.v", spare_cells, assigns=True)
    for name, master in mapped.masters.items():
        if master not in spare_masters:
            fail(f"mapping used {master}, which is no spare gate")
    print(f"eco patch: {len(mapped.instances)} spare gates after mapping")

    # Free spares by kind, with places
    free = {}
    for name, master in base.masters.items():
        match = SPARE_PATTERN.match(name)
        if match and match.group(3) != "tie":
            free.setdefault(master, []).append(name)
    used = set()

    # An inverter may take either size, so that a change finds one near
    alike = {}
    for master in free:
        if master.startswith("INVx"):
            alike.setdefault("INV", []).append(master)

    def nearest(master, place):
        masters = alike["INV"] if master.startswith("INVx") and "INV" in alike else [master]
        options = [name for kind in masters for name in free.get(kind, []) if name not in used]
        if not options:
            fail(f"no free spare {master} left")
        best = min(options, key=lambda name: (distance(base.places[name], place), name))
        used.add(best)
        return best

    # Give each new register the nearest spare flop to its loads and cone, then each gate
    rows = []
    net_of = {}
    for port, (base_net, _) in leaf_ports.items():
        net_of[port] = base_net
    register_spares = {}
    flop_master = sorted(master for master in free if master.startswith("SDFH"))
    if new_registers and not flop_master:
        fail("no spare flops")
    for name in new_registers:
        loads = [base.places[sink[0]] for sink in changed if sink[0] in base.places]
        place = centre if not loads else (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
        register_spares[name] = nearest(flop_master[0], place)
        net_of[f"new:{name}"] = f"eco_{register_spares[name]}_QN"
    for port, (base_net, _) in leaf_ports.items():
        if base_net.startswith("new:"):
            net_of[port] = net_of[base_net]

    wires = {}
    for name, pins in mapped.instances.items():
        for pin, net in pins.items():
            wires.setdefault(net, []).append((name, pin))

    def net_place(net):
        if net in net_of and not net_of[net].startswith("eco_"):
            return place_of_net(net_of[net])
        return None

    order = list(mapped.instances)
    gate_spares = {}
    for _ in range(3):
        for name in order:
            pins = mapped.instances[name]
            points = [point for pin, net in pins.items() for point in [net_place(net)] if point]
            for pin, net in pins.items():
                for other, _ in wires.get(net, []):
                    if other != name and other in gate_spares:
                        points.append(base.places[gate_spares[other]])
                if net in sink_ports:
                    sink = sink_ports[net]
                    target = register_spares.get(sink[0], sink[0])
                    points.append(base.places[target])
                if net in absorb_ports:
                    points.append(base.places[absorb_ports[net][0]])
            place = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else centre
            if name in gate_spares:
                used.discard(gate_spares[name])
            gate_spares[name] = nearest(mapped.masters[name], place)

    # Name the patch nets, following the mapping's assignments
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in mapped.assigns.items():
        left, right = root(left), root(right)
        if left != right:
            if left in leaf_ports or (left in sink_ports and right not in leaf_ports):
                alias[right] = left
            else:
                alias[left] = right
    internal = {}

    # Prove the other copies of each leaf, so that each gate taps the copy nearest to it
    base_miter = Miter(cells, {"n": (base, base_drivers, base.sources), "b": (base, base_drivers, base.sources)})
    copy_pairs = []
    for port, (base_net, _) in sorted(leaf_ports.items()):
        if base_net in base_values and base_net not in ("1'b0", "1'b1"):
            for other, inverted in index.get(base_values[base_net], []):
                if not inverted and other != base_net:
                    copy_pairs.append((base_net, other, False))
    proven = base_miter.prove(copy_pairs, work, "copies") if copy_pairs else []
    copies = {}
    for (base_net, other, _), equal in zip(copy_pairs, proven):
        if equal:
            copies.setdefault(base_net, []).append(other)
    print(f"eco patch: {sum(proven)} of {len(copy_pairs)} other copies of the leaves proven")

    def patch_net(net, near=None):
        net = root(net)
        if net in leaf_ports:
            options = [net_of[net]] + copies.get(net_of[net], [])
            if near is not None:
                options.sort(key=lambda option: (distance(place_of_net(option) or (1e9, 1e9), near), option))
            return base.def_names.get(options[0], options[0])
        if net in sink_ports:
            sink = sink_ports[net]
            owner = register_spares.get(sink[0], sink[0])
            return "eco_" + re.sub(r"\W+", "_", key(owner)).strip("_") + "_D"
        if net in absorb_ports:
            driver, pin, _, _ = absorb_ports[net]
            return "eco_" + re.sub(r"\W+", "_", key(driver)).strip("_") + f"_{pin}"
        if net not in internal:
            internal[net] = f"eco_net_{len(internal)}"
        return internal[net]

    # Name each new gate by its place in the patch and the register inputs that it feeds
    readers = {}
    for name, pins in mapped.instances.items():
        for pin in spare_cells[mapped.masters[name]].inputs:
            if pin in pins:
                readers.setdefault(root(pins[pin]), []).append(name)

    def fed(name):
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in spare_cells[mapped.masters[current]].outputs:
                net = root(mapped.instances[current].get(pin, ""))
                if net in sink_ports:
                    found.add(re.sub(r"\$.*$", "", sink_ports[net][0]))
                if net in absorb_ports:
                    found.add(re.sub(r"\$.*$", "", absorb_ports[net][3][0]))
                stack.extend(readers.get(net, []))
        return sorted(found)

    for number, (name, pins) in enumerate(mapped.instances.items()):
        spare = gate_spares[name]
        cell = spare_cells[mapped.masters[name]]
        connections = [f"{pin}={patch_net(pins[pin], base.places[spare])}" for pin in cell.inputs + list(cell.outputs)
                       if pin in pins]
        rows.append(("gate", base.def_names[spare], base.masters[spare],
                     f"new gate {number + 1} of the inputs of {', '.join(fed(name))}", " ".join(connections)))
    register_links = {}

    # Join each used spare flop to the chain of a flop F beside it, on its own clock leaf where it can
    loads_of = {}
    for instance, pins in base.instances.items():
        for pin, net in pins.items():
            loads_of.setdefault(net, []).append((instance, pin))

    def chain_flop(instance):
        return base.masters.get(instance, "").startswith("SDFH") and not instance.startswith("spare_")

    links = []
    for instance, pins in base.instances.items():
        if chain_flop(instance) and "QN" in pins:
            followers = [load for load, pin in loads_of.get(pins["QN"], []) if pin == "SI" and chain_flop(load)]
            if len(followers) == 1:
                links.append((instance, followers[0]))
    enable_nets = sorted({net for instance, pins in base.instances.items() if chain_flop(instance)
                          for pin, net in pins.items() if pin == "SE"})
    # Spares on one clock leaf go in one run between F and the flop that followed it
    scan_rows = []
    leaves_of_spares = {}
    for name in new_registers:
        leaves_of_spares.setdefault(base.instances[register_spares[name]].get("CLK"), []).append(name)
    for clock, names in sorted(leaves_of_spares.items()):
        spares = [register_spares[name] for name in names]
        middle = (sum(base.places[s][0] for s in spares) / len(spares), sum(base.places[s][1] for s in spares) / len(spares))
        same_leaf = [link for link in links if base.instances[link[0]].get("CLK") == clock
                     and base.instances[link[1]].get("CLK") == clock]
        pool = same_leaf or links
        if not pool:
            fail(f"no scan link for {spares}")
        previous, following = min(pool, key=lambda item: (distance(base.places[item[0]], middle), item))
        enable = min(enable_nets, key=lambda net: (distance(place_of_net(net) or (1e9, 1e9), middle), net))
        names = sorted(names, key=lambda name: distance(base.places[register_spares[name]], base.places[previous]))
        print(f"eco patch: {', '.join(register_spares[name] for name in names)} join the chain after {previous} "
              f"({'same clock leaf' if same_leaf else 'another clock leaf'}), scan enable {enable}")
        scan_in = base.def_names.get(base.instances[previous]["QN"])
        for name in names:
            register_links[name] = (scan_in, enable)
            scan_in = net_of["new:" + name]
        scan_rows.append(("scan", base.def_names[following], base.masters[following], "-",
                          f"SI={scan_in} was={base.def_names.get(base.instances[previous]['QN'])}"))

    for name in new_registers:
        spare = register_spares[name]
        sink = next(s for s in changed if s[0] == name)
        port = next(p for p, s in sink_ports.items() if s == sink)
        scan_in, enable = register_links[name]
        rows.append(("flop", base.def_names[spare], base.masters[spare], name,
                     f"D={patch_net(port)} QN={net_of['new:' + name]} SI={scan_in} SE={base.def_names.get(enable)}"))
    clock_rows = gate_rows(base, base_drivers, [register_spares[name] for name in new_registers])
    rows.extend(clock_rows)
    rows.extend(scan_rows)
    for port, (driver, pin, input_net, sink) in absorb_ports.items():
        rows.append(("input", base.def_names[driver], base.masters[driver], f"driver of the old input of {sink[0]}",
                     f"{pin}={patch_net(port)} was={base.def_names.get(input_net, input_net)}"))
    for port, sink in sink_ports.items():
        if sink[0] in base.instances:
            rows.append(("input", base.def_names[sink[0]], base.masters[sink[0]], sink[0],
                         f"{sink[1]}={patch_net(port)} was={base.def_names.get(base_sinks[sink], base_sinks[sink])}"))

    # Check the patched base against the new netlist on every changed sink
    patched_values = dict(base_values)
    leaf_values = {}
    for name in new_registers:
        state = drawn[("state", name, "IQ")]
        patched_values[net_of["new:" + name]] = mask ^ state
    for port in leaf_ports:
        leaf_values[port] = patched_values[net_of[port]]
    mapped_values = {"1'b0": 0, "1'b1": mask}
    for port, value in leaf_values.items():
        mapped_values[port] = value

    def value_of(net):
        return mapped_values.get(root(net), mapped_values.get(net))

    pending = list(mapped.instances)
    while pending:
        progress = []
        for name in pending:
            pins = mapped.instances[name]
            cell = spare_cells[mapped.masters[name]]
            if all(value_of(pins[pin]) is not None for pin in cell.inputs if pin in pins):
                inputs = {pin: value_of(pins[pin]) for pin in cell.inputs if pin in pins}
                for pin, function in cell.outputs.items():
                    mapped_values[root(pins[pin])] = compile_function(function, cell.name)(inputs, mask)
                progress.append(name)
        if not progress:
            fail("the mapped patch has a loop or an undriven net")
        pending = [name for name in pending if name not in progress]
    for port in list(sink_ports) + list(absorb_ports):
        mapped_values[port] = value_of(port)
    for sink, (driver, chosen_pins) in absorbed.items():
        cell = cells[base.masters[driver]]
        output_pin = next(pin for pin in cell.outputs if base.instances[driver].get(pin) == base_sinks[sink])
        inputs = {pin: patched_values[base.instances[driver][pin]] for pin in cell.inputs if pin in base.instances[driver]}
        for port, (port_driver, pin, _, _) in absorb_ports.items():
            if port_driver == driver:
                inputs[pin] = mapped_values[port]
        if compile_function(cell.outputs[output_pin], cell.name)(inputs, mask) != new_values[new_sinks[sink]]:
            fail(f"the folded patch differs from the new netlist at {sink[0]}/{sink[1]}")
    for port, sink in sink_ports.items():
        if mapped_values.get(port) != new_values[new_sinks[sink]]:
            fail(f"the mapped patch differs from the new netlist at {sink[0]}/{sink[1]}")
    print(f"eco patch: the mapped patch equals the new netlist at all {len(sink_ports) + len(absorbed)} inputs "
          f"on {SIGNATURE_BITS} patterns")

    # Write the table
    with open(arguments.output, "w") as handle:
        handle.write("# Metal-only patch, generated by scripts/eco_patch.py (make eco-patch); do not edit\n")
        handle.write("# Rows: a new gate and the spare that it takes, a new register and its spare flop, the clock gate\n")
        handle.write("# of that flop's group opened (ENA moved from the group's low tie to its high tie, once a group),\n")
        handle.write("# a scan link moved to a spare flop, or a base cell's input moved to a new net (was: the net it leaves)\n")
        handle.write("# role\tinstance\tcell\tstands for\tconnections\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    kinds = {}
    for row in rows:
        if row[0] in ("gate", "flop"):
            kinds[row[2]] = kinds.get(row[2], 0) + 1
    groups = sorted({SPARE_PATTERN.match(key(row[1])).group(1) + "_" + SPARE_PATTERN.match(key(row[1])).group(2)
                     for row in rows if row[0] in ("gate", "flop")})
    print("eco patch: spares used: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print("eco patch: groups: " + ", ".join(groups))
    print(f"eco patch: clock gates opened: {', '.join(row[1] for row in clock_rows) or 'none'}")
    print(f"eco patch: wrote {arguments.output}")


if __name__ == "__main__":
    main()
