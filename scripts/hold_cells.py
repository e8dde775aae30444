#!/usr/bin/env python3
"""Hold-fix cells by endpoint, scene and scan link"""

import argparse
import csv
import json
import math
import pathlib
import re
import sys

INF = math.inf
FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_GATE = re.compile(r"^AND2")
STREAM_PORT = re.compile(r"^(s_prach|s_pusch|m_clean)_")
APB_PORT = re.compile(r"^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)")
PORT_REGISTER_DEPTH = 4

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=#])
""", re.S | re.X)


def fail(message):
    print(f"hold cells: FAIL, {message}")
    sys.exit(1)


def need_file(path):
    if not pathlib.Path(path).is_file():
        fail(f"missing input {path}")
    return path


# Library exchange format

def read_lef(paths):
    """Area, class and pins of every macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        definitions = False
        for line in open(need_file(path)):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = words[0] != "END"
            elif definitions:
                continue
            elif words[0] == "MACRO":
                macro = {"area": None, "block": False, "pins": {}}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
    for name, macro in masters.items():
        if macro["area"] is None:
            fail(f"the LEF gives no size for {name}")
        buses = {}
        for pin in macro["pins"]:
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                buses.setdefault(match.group(1), []).append(int(match.group(2)))
        macro["buses"] = {base: sorted(bits, reverse=True) for base, bits in buses.items()}
        macro["physical"] = all(use in ("POWER", "GROUND") for use in macro["pins"].values())
    return masters


# Structural netlist

class Tokens:
    def __init__(self, path):
        self.path = path
        self.text = open(need_file(path)).read()
        self.items = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.stop(position, f"the character '{self.text[position]}'")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.items.append((kind, value, match.start()))
        if position != len(self.text):
            self.stop(position, f"the character '{self.text[position]}'")
        self.index = 0

    def stop(self, position, what):
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path} line {line}: {what} is not read")

    def peek(self):
        if self.index >= len(self.items):
            fail(f"{self.path} ends inside a statement")
        return self.items[self.index]

    def take(self, expected=None, kind=None):
        item = self.peek()
        if (expected is not None and item[1] != expected) or (kind is not None and item[0] != kind):
            self.stop(item[2], f"'{item[1]}' where {expected or kind} was expected")
        self.index += 1
        return item[1]

    def at_end(self):
        return self.index >= len(self.items)


def read_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    high = int(tokens.take(kind="number"))
    tokens.take(":")
    low = int(tokens.take(kind="number"))
    tokens.take("]")
    return high, low


def bits_of(name, bus):
    high, low = bus
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_expression(tokens, buses):
    """Nets of a connection, most significant first; None stands for a constant."""
    kind, value, position = tokens.peek()
    if value == ")":
        return []
    if value == "{":
        tokens.take("{")
        nets = read_expression(tokens, buses)
        while tokens.peek()[1] == ",":
            tokens.take(",")
            nets += read_expression(tokens, buses)
        tokens.take("}")
        return nets
    if kind == "constant":
        tokens.take()
        size = re.match(r"^(\d*)'", value).group(1)
        return [None] * int(size or 1)
    name = tokens.take(kind="name")
    if tokens.peek()[1] == "[":
        tokens.take("[")
        bit = tokens.take(kind="number")
        if tokens.peek()[1] == ":":
            tokens.stop(position, f"the part select of {name}")
        tokens.take("]")
        return [f"{name}[{bit}]"]
    if name in buses:
        return bits_of(name, buses[name])
    return [name]


def read_netlist(path, masters):
    """Ports and instances of the one module of a flat netlist."""
    tokens = Tokens(path)
    tokens.take("module")
    module = tokens.take(kind="name")
    tokens.take("(")
    while tokens.peek()[1] != ")":
        tokens.take()
    tokens.take(")")
    tokens.take(";")
    ports = {}
    buses = {}
    instances = {}
    while True:
        kind, word, position = tokens.peek()
        if word == "endmodule":
            tokens.take()
            break
        if word in ("input", "output", "inout", "wire"):
            tokens.take()
            bus = read_range(tokens)
            while True:
                name = tokens.take(kind="name")
                if bus is not None:
                    buses[name] = bus
                if word != "wire":
                    for bit in (bits_of(name, bus) if bus is not None else [name]):
                        ports[bit] = word
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue
        if kind != "name" or word in ("assign", "reg", "module", "parameter", "supply0", "supply1", "tri"):
            tokens.stop(position, f"the statement '{word}'")
        master = tokens.take()
        if master not in masters:
            tokens.stop(position, f"an instance of {master}, which no LEF defines,")
        name = tokens.take(kind="name")
        tokens.take("(")
        pins = {}
        while tokens.peek()[1] != ")":
            pin_position = tokens.peek()[2]
            if tokens.peek()[1] != ".":
                tokens.stop(pin_position, f"a connection by order on {name}")
            tokens.take(".")
            pin = tokens.take(kind="name")
            tokens.take("(")
            nets = read_expression(tokens, buses)
            tokens.take(")")
            lef_pins = masters[master]["pins"]
            if pin in masters[master]["buses"]:
                bits = masters[master]["buses"][pin]
                if len(nets) != len(bits):
                    tokens.stop(pin_position, f"{len(nets)} nets on the {len(bits)}-bit pin {name}/{pin}")
                for bit, net in zip(bits, nets):
                    pins[f"{pin}[{bit}]"] = net
            elif pin in lef_pins:
                if len(nets) > 1:
                    tokens.stop(pin_position, f"{len(nets)} nets on the one-bit pin {name}/{pin}")
                pins[pin] = nets[0] if nets else None
            else:
                tokens.stop(pin_position, f"pin {pin} of {master}, which its LEF lacks,")
            if tokens.peek()[1] == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        if name in instances:
            tokens.stop(position, f"a second instance named {name}")
        instances[name] = (master, pins)
    if not tokens.at_end():
        tokens.stop(tokens.peek()[2], "a second module")
    return module, ports, instances


# Placement

def read_def_components(path):
    text = open(need_file(path)).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: component entry '{entry.strip()[:60]}' is not read")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        components[words[1].replace("\\", "")] = (words[2], status)
    if len(components) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and holds {len(components)}")
    return components


# Synchronizer stages from the RTL

def read_synchronizers(design_file, modules):
    """Instance and register names of every synchronizer in the RTL."""
    root = pathlib.Path(need_file(design_file)).parent
    texts = {}
    for name in json.load(open(design_file))["files"]:
        text = open(need_file(root / name)).read()
        texts[name] = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    stages = []
    for module in modules:
        bodies = [re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule\b", text, re.S) for text in texts.values()]
        bodies = [body.group(1) for body in bodies if body]
        if len(bodies) != 1:
            fail(f"module {module} is defined {len(bodies)} times in the RTL")
        registers = []
        for declared in re.findall(r"\breg\b\s*(?:\[[^\]]*\])?\s*([^;]+);", bodies[0]):
            registers += [word.strip() for word in declared.split(",")]
        if not registers:
            fail(f"module {module} declares no register")
        instance = re.compile(r"\b" + module + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*\(")
        names = [found for text in texts.values() for found in instance.findall(text)]
        if not names:
            fail(f"module {module} is never instantiated")
        stages += [(module, name, register) for name in names for register in registers]
    return stages


# Timing dumps of one mode and corner

def read_scene(path):
    lines = open(need_file(path)).read().split("\n")
    header = lines[0].split()
    if len(header) < 6 or header[0] != "scene":
        fail(f"{path} has no scene header")
    scene = {"name": header[1], "mode": header[3], "corner": header[5], "pins": {}, "ports": {}, "endpoints": set()}
    ending = None
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "endpoint" and len(fields) == 2:
                scene["endpoints"].add(fields[1])
            elif fields[0] == "pin" and len(fields) == 8:
                scene["pins"][fields[1]] = (fields[2], fields[3], *map(float, fields[4:]))
            elif fields[0] == "port" and len(fields) == 7:
                scene["ports"][fields[1]] = (fields[2], None, *map(float, fields[3:]))
            elif fields[0].startswith("end "):
                ending = fields[0].split()
            else:
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} is not read: '{line[:80]}'")
    if ending is None:
        fail(f"{path} has no end line, so the timing run stopped early")
    counts = dict(zip(ending[1::2], map(int, ending[2::2])))
    found = {"endpoints": len(scene["endpoints"]), "pins": len(scene["pins"]), "ports": len(scene["ports"])}
    if counts != found:
        fail(f"{path} ends with counts {counts} but holds {found}")
    return scene


def timing(scene, key):
    """Arrival and slack, rise and fall, at a pin or port."""
    values = scene["pins"].get(key) or scene["ports"].get(key)
    if values is None:
        fail(f"scene {scene['name']} has no timing of {key}")
    return values[2:]


# Connectivity

class Design:
    def __init__(self, ports, instances, masters, scene):
        self.ports = ports
        self.instances = instances
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.direction = {}

        # Check the netlist as read against the timer's own view of it
        pins = scene["pins"]
        timed = set(key.rsplit("/", 1)[0] for key in pins)
        mismatches = []
        for name, (master, connections) in instances.items():
            if masters[master]["physical"]:
                continue
            if name not in timed:
                fail(f"the timer has no pins of {name} ({master})")
            for pin, net in connections.items():
                key = f"{name}/{pin}"
                if key not in pins:
                    fail(f"the timer has no pin {key}")
                direction, timed_net = pins[key][:2]
                self.direction[key] = direction
                if (net or "-") != timed_net and net is not None:
                    mismatches.append(f"{key} on {net} here and on {timed_net} in the timer")
                if net is None:
                    continue
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = key
                else:
                    self.loads.setdefault(net, []).append(key)
        for key, (_direction, timed_net, *_values) in pins.items():
            name, pin = key.rsplit("/", 1)
            if name in instances and timed_net != "-" and instances[name][1].get(pin) is None:
                mismatches.append(f"{key} on {timed_net} in the timer and open here")
        if mismatches:
            fail(f"{len(mismatches)} pins differ from the timer, first {mismatches[0]}")
        if len(timed - set(instances)) > 0:
            fail(f"the timer has {len(timed - set(instances))} instances that the netlist lacks")
        for port, direction in ports.items():
            if direction == "input":
                if port in self.driver:
                    fail(f"input port {port} drives a net that a cell drives too")
                self.driver[port] = port
            else:
                self.loads.setdefault(port, []).append(port)

    def instance(self, key):
        return key.rsplit("/", 1)[0] if "/" in key else None

    def master(self, name):
        return self.instances[name][0]

    def net(self, key):
        name, pin = key.rsplit("/", 1)
        return self.instances[name][1].get(pin)

    def outputs(self, name):
        return [f"{name}/{pin}" for pin, net in self.instances[name][1].items()
                if net is not None and self.direction.get(f"{name}/{pin}") == "output"]

    def inputs(self, name):
        return [f"{name}/{pin}" for pin, net in self.instances[name][1].items()
                if net is not None and self.direction.get(f"{name}/{pin}") == "input"]


def port_registers(design, port, count_hold, hold_cells):
    """Flops within a few gates of a port, found as the clock check finds them."""
    found = set()

    def forward(net, depth):
        if depth > PORT_REGISTER_DEPTH:
            return
        for load in design.loads.get(net, []):
            name = design.instance(load)
            if name is None:
                continue
            if FLOP.match(design.master(name)):
                found.add(name)
                continue
            step = 1 if count_hold or name not in hold_cells else 0
            for output in design.outputs(name):
                forward(design.net(output), depth + step)

    def backward(net, depth):
        if depth > PORT_REGISTER_DEPTH or net not in design.driver:
            return
        name = design.instance(design.driver[net])
        if name is None:
            return
        if FLOP.match(design.master(name)):
            found.add(name)
            return
        step = 1 if count_hold or name not in hold_cells else 0
        for source in design.inputs(name):
            backward(design.net(source), depth + step)

    if design.ports[port] == "input":
        forward(port, 0)
    else:
        backward(port, 0)
    return found


def trace_back(design, net, limit=256):
    """Source of a net through buffers and inverters, and the cells passed."""
    passed = []
    for _ in range(limit):
        source = design.driver.get(net)
        if source is None:
            return None, passed
        name = design.instance(source)
        if name is None:
            return source, passed
        master = design.master(name)
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return source, passed
        passed.append(name)
        net = design.instances[name][1].get("A")
    fail(f"net {net} goes back through more than {limit} buffers")


def read_margin(path):
    match = re.search(r"^\s*set\s+recovery_hold_margin\s+(\S+)", open(need_file(path)).read(), re.M)
    if not match:
        fail(f"{path} sets no recovery_hold_margin")
    return float(match.group(1))


# Hold cells and their chains

class Chains:
    def __init__(self, design, components, pattern, def_file):
        instances = design.instances
        self.cells = sorted(name for name in instances if pattern.match(name))
        if not self.cells:
            fail(f"no instance matches {pattern.pattern}")
        self.members = set(self.cells)
        for name in self.cells:
            master, pins = instances[name]
            if not BUFFER.match(master) or set(pins) != {"A", "Y"} or None in pins.values():
                fail(f"hold cell {name} ({master}) is not a connected buffer")
            if name not in components or components[name][1] not in ("PLACED", "FIXED"):
                fail(f"hold cell {name} is not placed in {def_file}")
        placed = sum(1 for name, (_master, status) in components.items()
                     if pattern.match(name) and status in ("PLACED", "FIXED"))
        if placed != len(self.cells):
            fail(f"the netlist has {len(self.cells)} hold cells and the DEF {placed}")

        # Link each cell to the one above it and to its loads outside the chain
        self.parent = {}
        self.children = {name: [] for name in self.cells}
        self.exits = {name: [] for name in self.cells}
        for name in self.cells:
            source = design.driver.get(instances[name][1]["A"])
            if source is None:
                fail(f"hold cell {name} has an undriven input")
            above = design.instance(source)
            if above in self.members:
                self.parent[name] = above
                self.children[above].append(name)
            for load in design.loads.get(instances[name][1]["Y"], []):
                if design.instance(load) not in self.members:
                    self.exits[name].append(load)
        self.root = {}
        for name in self.cells:
            top = name
            for _ in range(len(self.cells) + 1):
                if top not in self.parent:
                    break
                top = self.parent[top]
            else:
                fail(f"hold cell {name} is on a loop")
            self.root[name] = design.driver[instances[top][1]["A"]]
        self.trees = sum(1 for name in self.cells if name not in self.parent)
        self._below = {}

    def loads_below(self, name):
        """Loads outside the chain of a cell and of every cell below it."""
        if name not in self._below:
            loads = list(self.exits[name])
            for child in self.children[name]:
                loads += self.loads_below(child)
            self._below[name] = loads
        return self._below[name]


# Slack without the hold cells

class Judge:
    """Hold cells on the earliest path into a pin, and the slack there without them."""

    def __init__(self, design, chains, scenes, endpoints):
        self.design = design
        self.chains = chains
        self.scenes = scenes
        self.endpoints = endpoints
        instances = design.instances
        self.sequential = set(name for name, (master, _pins) in instances.items()
                              if design.masters[master]["block"] or FLOP.match(master)
                              or LATCH.match(master) or CLOCK_GATE.match(master))
        self.stops = self.sequential | set(design.instance(key) for key in endpoints if design.instance(key))
        self._reach = {}

    def reach(self, key):
        """Endpoints in the fan-out of a load pin, through combinational cells."""
        if key in self._reach:
            return self._reach[key]
        self._reach[key] = frozenset()
        found = set()
        if key in self.endpoints:
            found.add(key)
        else:
            name = self.design.instance(key)
            if name is not None and name not in self.stops:
                for output in self.design.outputs(name):
                    for load in self.design.loads.get(self.design.net(output), []):
                        found |= self.reach(load)
        self._reach[key] = frozenset(found)
        return self._reach[key]

    def trace(self, scene, key, edge, limit=2000):
        """Hold cells on the earliest path into a pin of one edge, their delay with the wires into them, and the start."""
        design = self.design
        cells = []
        delay = 0.0
        for _ in range(limit):
            net = key if design.instance(key) is None else design.net(key)
            source = design.driver.get(net)
            name = design.instance(source) if source else None
            if name is None or name in self.sequential:
                return cells, delay, source
            if name in self.chains.members:
                above = design.driver[design.instances[name][1]["A"]]
                start = timing(scene, above)[edge]
                end = timing(scene, source)[edge]
                if math.isinf(start) or math.isinf(end):
                    fail(f"scene {scene['name']}: hold cell {name} lies on a path but has no arrival")
                cells.append(name)
                delay += end - start
                key = f"{name}/A"
                continue

            # Follow the input of earliest arrival, with its edge
            master = design.master(name)
            if BUFFER.match(master):
                edges = (edge,)
            elif INVERTER.match(master):
                edges = (1 - edge,)
            else:
                edges = (0, 1)
            choices = [(timing(scene, pin)[step], pin, step) for pin in design.inputs(name) for step in edges]
            choices = [choice for choice in choices if not math.isinf(choice[0])]
            if not choices:
                return cells, delay, None
            _arrival, key, edge = min(choices)
        fail(f"the path into {key} is longer than {limit} cells")

    def judge(self):
        """For every hold cell and scene, the least slack without the hold cells of a path through it."""
        design = self.design
        chains = self.chains
        records = {name: [None] * len(self.scenes) for name in chains.cells}
        reached = set()
        for name in chains.cells:
            for load in chains.exits[name]:
                reached |= self.reach(load)

        # Endpoints behind the hold cells, each edge on its earliest path
        for index, scene in enumerate(self.scenes):
            for endpoint in sorted(reached & scene["endpoints"]):
                for edge in (0, 1):
                    slack = timing(scene, endpoint)[2 + edge]
                    if math.isinf(slack):
                        continue
                    cells, delay, start = self.trace(scene, endpoint, edge)
                    for cell in cells:
                        record = records[cell][index]
                        if record is None or slack - delay < record[0]:
                            records[cell][index] = (slack - delay, endpoint, start)
        on_paths = set(name for name, values in records.items() if any(values))

        # A cell on no earliest endpoint path is judged at its own loads
        for name in chains.cells:
            if name in on_paths:
                continue
            for index, scene in enumerate(self.scenes):
                for load in chains.loads_below(name):
                    timed = [key for key in self.reach(load) if not math.isinf(min(timing(scene, key)[2:]))]
                    if not timed:
                        continue
                    endpoint = min(timed, key=lambda key: min(timing(scene, key)[2:]))
                    for edge in (0, 1):
                        slack = timing(scene, load)[2 + edge]
                        if math.isinf(slack):
                            continue
                        cells, delay, start = self.trace(scene, load, edge)
                        if name not in cells:
                            continue
                        record = records[name][index]
                        if record is None or slack - delay < record[0]:
                            records[name][index] = (slack - delay, endpoint, start)
            if not any(records[name]):
                fail(f"hold cell {name} has no hold slack in any scene")
        return records, on_paths


# Endpoint classes

class Classes:
    def __init__(self, design, chains, synchronizers):
        self.design = design
        instances = design.instances
        self.sync_flops = set()
        for module, instance, register in synchronizers:
            pattern = re.compile(r"(^|\.)" + re.escape(instance) + r"\." + re.escape(register) + r"(\[\d+\])?(\$|_reg|$)")
            matched = [name for name, (master, _pins) in instances.items() if FLOP.match(master) and pattern.search(name)]
            if not matched:
                fail(f"no flop of the netlist is {instance}.{register} of {module}")
            self.sync_flops.update(matched)
        self.stream_registers = set()
        self.apb_registers = set()
        counted = set()
        for port in design.ports:
            if STREAM_PORT.match(port):
                self.stream_registers |= port_registers(design, port, False, chains.members)
                counted |= port_registers(design, port, True, chains.members)
            elif APB_PORT.match(port):
                self.apb_registers |= port_registers(design, port, False, chains.members)
        self.stream_counted = len(counted)

    def of(self, key):
        design = self.design
        name = design.instance(key)
        if name is None:
            return "output port"
        master = design.master(name)
        pin = key.rsplit("/", 1)[1]
        if design.masters[master]["block"]:
            group = re.sub(r"\[\d+\]$", "", pin)
            return f"{master} {group}"
        if FLOP.match(master):
            if pin == "SI":
                return "scan SI"
            if pin == "SE":
                return "scan enable"
            if pin != "D":
                return "other"
            if name in self.sync_flops:
                return "synchronizer D"
            if name in self.stream_registers:
                return "stream port register D"
            if name in self.apb_registers:
                return "APB port register D"
            return "functional D"
        if LATCH.match(master):
            return "latch D"
        if CLOCK_GATE.match(master):
            return "clock gate enable"
        return "other"


# Scan links, each from a scan output to the next scan input

def scan_links(design, hold_set):
    instances = design.instances
    links = {}
    link_of_cell = {}

    def is_scan_enable(net):
        source, _cells = trace_back(design, net)
        return source == "scan_en"

    def gate_data_input(name):
        inputs = design.inputs(name)
        data = [key for key in inputs if not is_scan_enable(design.net(key))]
        return data[0] if len(inputs) == 2 and len(data) == 1 else None

    def add(kind, cells):
        entry = links.setdefault(kind, [0, 0, 0])
        held = [cell for cell in cells if cell in hold_set]
        entry[0] += 1
        entry[1] += 1 if held else 0
        entry[2] += len(held)
        for cell in held:
            link_of_cell[cell] = kind

    def source_of(net):
        source, cells = trace_back(design, net)
        name = design.instance(source) if source else None
        return source, name, design.master(name) if name else "", cells

    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and pins.get("SI"):
            source, source_name, source_master, cells = source_of(pins["SI"])
            if SCAN_FLOP.match(source_master) and source.endswith("/QN"):
                same = instances[source_name][1].get("CLK") == pins.get("CLK")
                add("flop to flop, same clock leaf" if same else "flop to flop, other clock leaf", cells)
            elif LATCH.match(source_master):
                add("lockup latch to flop", cells)
            elif SCAN_GATE.match(source_master) and gate_data_input(source_name):
                _port, before = trace_back(design, design.net(gate_data_input(source_name)))
                add("scan-in port to flop", cells + before)
            else:
                add("other source to flop", cells)
        elif LATCH.match(master) and pins.get("D"):
            _source, _name, source_master, cells = source_of(pins["D"])
            add("flop to lockup latch" if SCAN_FLOP.match(source_master) else "other source to latch", cells)
    for port, direction in design.ports.items():
        if direction == "output" and port.startswith("scan_out"):
            _source, source_name, source_master, cells = source_of(port)
            if SCAN_GATE.match(source_master) and gate_data_input(source_name):
                _flop, before = trace_back(design, design.net(gate_data_input(source_name)))
                add("flop to scan-out port", cells + before)
            else:
                add("other source to scan-out port", cells)
    return links, link_of_cell


def clock_root(design, key):
    """Clock port behind the clock pin of a register, through buffers, inverters and clock gates."""
    name = design.instance(key) if key else None
    if name is None:
        return "port" if key else "none"
    pins = design.instances[name][1]
    net = pins.get("CLK") or pins.get("clk")
    for _ in range(64):
        source = design.driver.get(net) if net else None
        if source is None:
            return "none"
        above = design.instance(source)
        if above is None:
            return source
        master = design.master(above)
        if CLOCK_GATE.match(master):
            net = design.instances[above][1].get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = design.instances[above][1].get("A")
        else:
            return "none"
    return "none"


def scene_label(scene):
    return f"{scene['mode']} {scene['corner']}"


def table(headers, rows):
    """reStructuredText simple table."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
    aligns = ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(f"{value:{align}{width}}" for value, align, width in zip(values, aligns, widths)).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in cells] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="named in the report, read by the timing runs")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="design.json with the RTL file list")
    parser.add_argument("--flow-config", required=True, help="flow settings that give the recovery stage's hold margin")
    parser.add_argument("--synchronizers", nargs="+", default=["synchronizer", "reset_synchronizer"])
    parser.add_argument("--hold-pattern", default=r"^hold\d+$")
    parser.add_argument("--scenes", nargs="+", required=True, help="timing dumps of scripts/hold_slack.tcl")
    parser.add_argument("--stages", nargs="*", default=[], help="STAGE=DEF of the stages that repair hold, in order")
    parser.add_argument("--table", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    # Read the layout
    print(f"hold cells: reading {arguments.netlist}")
    masters = read_lef(arguments.lef)
    module, ports, instances = read_netlist(arguments.netlist, masters)
    components = read_def_components(arguments.def_file)
    need_file(arguments.spef)
    margin = read_margin(arguments.flow_config)
    synchronizers = read_synchronizers(arguments.design, arguments.synchronizers)
    print(f"hold cells: {module}, {len(instances)} instances, {len(ports)} port bits, {len(components)} components")

    # Read the timing of every scene
    scenes = []
    for path in arguments.scenes:
        print(f"hold cells: reading {path}")
        scenes.append(read_scene(path))
    if len(set(scene["name"] for scene in scenes)) != len(scenes):
        fail("a scene is given twice")
    for scene in scenes[1:]:
        if set(scene["pins"]) != set(scenes[0]["pins"]):
            fail(f"scenes {scenes[0]['name']} and {scene['name']} time different pins")
    design = Design(ports, instances, masters, scenes[0])
    endpoints = set().union(*(scene["endpoints"] for scene in scenes))
    print(f"hold cells: netlist and timer agree on {len(design.direction)} pins, {len(endpoints)} endpoints")

    # Judge every hold cell in every scene
    chains = Chains(design, components, re.compile(arguments.hold_pattern), arguments.def_file)
    print(f"hold cells: {len(chains.cells)} hold cells in {chains.trees} chains")
    sys.setrecursionlimit(100000)
    judge = Judge(design, chains, scenes, endpoints)
    records, on_paths = judge.judge()
    classes = Classes(design, chains, synchronizers)
    print(f"hold cells: {len(classes.sync_flops)} synchronizer flops, {len(classes.stream_registers)} stream port "
          f"registers ({classes.stream_counted} with hold cells counted as gates), "
          f"{len(classes.apb_registers)} APB port registers")

    results = {}
    for name in chains.cells:
        margins = [record[0] if record else INF for record in records[name]]
        needed = [index for index, value in enumerate(margins) if value < 0]
        judging = min(range(len(scenes)), key=lambda index: margins[index])
        if needed:
            verdict = scenes[judging]["name"]
        elif margins[judging] < margin:
            verdict = "margin"
        else:
            verdict = "none"
        _slack, endpoint, start = records[name][judging]
        mixed = set(classes.of(record[1]) for record in records[name] if record and (record[0] < 0 or not needed))
        results[name] = {"margins": margins, "needed": needed, "verdict": verdict, "endpoint": endpoint,
                         "class": classes.of(endpoint), "mixed": len(mixed) > 1,
                         "clocks": f"{clock_root(design, start)} to {clock_root(design, endpoint)}"}

    # Stage that inserted each cell
    stage_of = {}
    for entry in arguments.stages:
        stage, _sign, path = entry.partition("=")
        if not path:
            fail(f"stage {entry} names no DEF")
        for name in read_def_components(path):
            if name in chains.members and name not in stage_of:
                stage_of[name] = stage
    if arguments.stages:
        missing = [name for name in chains.cells if name not in stage_of]
        if missing:
            fail(f"{len(missing)} hold cells are in none of the stage DEFs, first {missing[0]}")
    links, link_of_cell = scan_links(design, chains.members)

    # Totals from the placed cells, as the stage reports count them
    unknown = [master for _name, (master, _status) in components.items() if master not in masters]
    if unknown:
        fail(f"the DEF places {len(unknown)} cells of masters that no LEF defines, first {unknown[0]}")
    placed = [master for _name, (master, status) in components.items() if status in ("PLACED", "FIXED")
              and not masters[master]["physical"] and not masters[master]["block"]]
    placed_area = sum(masters[master]["area"] for master in placed)

    def area(cells):
        return sum(masters[instances[cell][0]]["area"] for cell in cells)

    hold_area = area(chains.cells)
    mixed_count = sum(1 for result in results.values() if result["mixed"])

    # Method
    labels = [scene_label(scene) for scene in scenes]
    lines = [f"Hold-fix cells of {arguments.netlist}", ""]
    lines += [
        f"Generated by scripts/hold_cells.py from {arguments.netlist}, {arguments.def_file} and {arguments.spef}. "
        f"Timing is by OpenSTA on the extracted layout in {', '.join(labels)}, with each mode's constraints "
        "and scan_en freed in shift, as for hold repair.",
        "",
        "A hold cell is an instance whose name matches " + arguments.hold_pattern + ". Every timing endpoint "
        "behind the hold cells is followed back, for each edge, along its earliest arrival through hold cells "
        "and combinational cells to the register or port that launches it. The slack without hold cells is the "
        "endpoint's hold slack less the delay of the hold cells on that path, each taken as the earliest arrival "
        "at its output less that at the output that drives it, so that the wires into it count. A cell takes, "
        "in each scene, the least such slack of the paths through it. A cell on no such path is judged in the "
        "same way at its own loads. The delays are taken with the cells in place, so they leave out the slower "
        "edge that the driver would give the wire without them, and they overstate the need where an inverter "
        "or a small driver faces a long wire, as at the macro inputs.",
        "",
        "A cell is needed in each scene where that slack is negative, and is counted under the scene of least "
        f"slack. A cell needed in no scene is counted under margin when its least slack is below the recovery stage's "
        f"hold margin of {margin:g} ps, and under none otherwise. Its endpoint is that of its least slack, and "
        "it counts once, in that endpoint's class. It is mixed when the paths that needed it end in more than "
        "one class. Port registers are found as the clock check finds them, within "
        f"{PORT_REGISTER_DEPTH} gates of a port, except that hold cells are not counted as gates. The clocks "
        "of a cell are the clock ports behind the registers that start and end its path of least slack, and "
        "its stage is the first stage DEF that holds it.",
        "",
    ]

    # Totals
    lines += ["Totals", "------", ""]
    lines += table(["quantity", "value"], [
        ("hold cells", len(chains.cells)),
        ("hold chains", chains.trees),
        ("hold cell area (um2)", f"{hold_area:.1f}"),
        ("placed cells", len(placed)),
        ("placed cell area (um2)", f"{placed_area:.1f}"),
        ("hold cells of placed cells", f"{100.0 * len(chains.cells) / len(placed):.1f}%"),
        ("hold area of placed area", f"{100.0 * hold_area / placed_area:.1f}%"),
        ("cells judged at their own loads", len(chains.cells) - len(on_paths)),
        ("mixed cells", mixed_count),
    ])
    lines.append("")

    # By class and scene
    found = set(result["class"] for result in results.values())
    first = ["scan SI", "functional D", "stream port register D", "APB port register D", "synchronizer D"]
    macros = sorted(name for name in found if masters.get(name.split()[0], {}).get("block"))
    last = ["latch D", "clock gate enable", "scan enable", "output port", "other"]
    order = [name for name in first if name in found] + macros + [name for name in last if name in found]
    verdicts = [scene["name"] for scene in scenes] + ["margin", "none"]
    rows = []
    for name in order + ["total"]:
        members = [cell for cell, result in results.items() if name in ("total", result["class"])]
        counts = [sum(1 for cell in members if results[cell]["verdict"] == verdict) for verdict in verdicts]
        rows.append((name, len(members), f"{area(members):.1f}", *counts,
                     sum(1 for cell in members if results[cell]["mixed"])))
    lines += ["Cells by endpoint class and scene", "---------------------------------", ""]
    lines += table(["endpoint class", "cells", "area um2", *labels, "margin", "none", "mixed"], rows)
    lines.append("")

    # Scene sets
    sets = {}
    for result in results.values():
        below = "below the margin" if result["verdict"] == "margin" else "at the margin or above"
        key = " + ".join(labels[index] for index in result["needed"]) or f"none, {below}"
        sets[key] = sets.get(key, 0) + 1
    lines += ["Scenes that needed each cell", "----------------------------", ""]
    lines += table(["scenes with negative slack without hold cells", "cells"],
                   sorted(sets.items(), key=lambda item: -item[1]))
    lines.append("")

    # By launch and capture clock, and by stage
    def verdict_rows(key, names):
        rows = []
        for value in names:
            members = [cell for cell, result in results.items() if key(cell) == value]
            rows.append((value, len(members), *[sum(1 for cell in members if results[cell]["verdict"] == verdict)
                                                for verdict in verdicts]))
        return rows

    clock_pairs = sorted(set(result["clocks"] for result in results.values()),
                         key=lambda pair: -sum(1 for result in results.values() if result["clocks"] == pair))
    lines += ["Cells by launch and capture clock", "---------------------------------", ""]
    lines += table(["clocks of the path", "cells", *labels, "margin", "none"],
                   verdict_rows(lambda cell: results[cell]["clocks"], clock_pairs))
    lines.append("")
    if arguments.stages:
        stages = [entry.partition("=")[0] for entry in arguments.stages]
        lines += ["Cells by the stage that inserted them", "-------------------------------------", ""]
        lines += table(["stage", "cells", *labels, "margin", "none"], verdict_rows(lambda cell: stage_of[cell], stages))
        lines.append("")

    # Scan links
    kinds = ["flop to flop, same clock leaf", "flop to flop, other clock leaf", "scan-in port to flop",
             "flop to lockup latch", "lockup latch to flop", "flop to scan-out port",
             "other source to flop", "other source to latch", "other source to scan-out port"]
    lines += ["Scan links", "----------", ""]
    lines += table(["link", "links", "links with hold cells", "hold cells"],
                   [(kind, *links[kind]) for kind in kinds if kind in links])
    lines.append("")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    pathlib.Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.table, "w") as output:
        output.write(text)

    # One row a cell
    with open(arguments.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["cell", "master", "area_um2", "chain_driver", "class", "endpoint", "verdict", "needed_in",
                         *[f"slack_without_{scene['name']}" for scene in scenes], "judged_at", "mixed", "clocks", "stage", "scan_link"])
        for name in chains.cells:
            result = results[name]
            writer.writerow([
                name, instances[name][0], f"{masters[instances[name][0]]['area']:.4f}", chains.root[name],
                result["class"], result["endpoint"], result["verdict"],
                " ".join(scenes[index]["name"] for index in result["needed"]),
                *["" if math.isinf(value) else f"{value:.2f}" for value in result["margins"]],
                "endpoint path" if name in on_paths else "own loads", int(result["mixed"]), result["clocks"],
                stage_of.get(name, ""), link_of_cell.get(name, ""),
            ])
    print(f"hold cells: table in {arguments.table}, one row a cell in {arguments.csv}")


if __name__ == "__main__":
    main()
