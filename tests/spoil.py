#!/usr/bin/env python3
"""Spoiled inputs for the check self-tests"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import scan_chains  # noqa: E402


def statement(text, name):
    """Span of an instance statement in a netlist."""
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\)\s*;", re.S | re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"spoil: instance {name} found {len(matches)} times")
    return matches[0].start(), matches[0].end()


def set_pin(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"spoil: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


def chain_flops(instances, drivers, chain):
    source, path = scan_chains.trace_chain(chain, instances, drivers)
    return [name for kind, name, _cell in path if kind == "flop"]


def base_reset(source, target):
    """Leave BASE[3] without its reset value."""
    text = open(source).read()
    old = "        if (core_reset)\n          value <= 8'd16 * a;"
    if text.count(old) != 1:
        sys.exit("spoil: the BASE reset is not where it was")
    open(target, "w").write(text.replace(old, "        if (core_reset && a != 3)\n          value <= 8'd16 * a;"))
    print("spoil: BASE[3] keeps its power-up value through the core reset")


def swap_scan(source, target):
    """Swap the scan inputs of flops 100 and 200 of chain 0."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    drivers = scan_chains.build_drivers(instances)
    flops = chain_flops(instances, drivers, 0)
    first, second = flops[100], flops[200]
    first_net = instances[first][1]["SI"]
    second_net = instances[second][1]["SI"]
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    open(target, "w").write(text)
    print(f"spoil: chain 0 has the scan inputs of {first} and {second} swapped")


def cut_scan(source, target):
    """Tie the scan input of flop 200 of chain 5 low."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    drivers = scan_chains.build_drivers(instances)
    flop = chain_flops(instances, drivers, 5)[200]
    open(target, "w").write(set_pin(text, flop, "SI", "1'b0"))
    print(f"spoil: chain 5 is cut at {flop}")


def scan_enable_low(source, target):
    """Tie the scan enable of flop 150 of chain 9 low."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    drivers = scan_chains.build_drivers(instances)
    flop = chain_flops(instances, drivers, 9)[150]
    open(target, "w").write(set_pin(text, flop, "SE", "1'b0"))
    print(f"spoil: chain 9 has the scan enable of {flop} tied low")


def first_instance(instances, cell_pattern, spare):
    for name in sorted(instances):
        cell, pins = instances[name]
        if name.startswith("spare_") == spare and re.match(cell_pattern, cell):
            return name, pins
    sys.exit(f"spoil: no {'spare' if spare else 'logic'} instance of {cell_pattern}")


def connect_pin(text, name, pin, net):
    """Set a pin of an instance, adding the connection where the netlist leaves it out."""
    start, end = statement(text, name)
    body = text[start:end]
    if re.search(r"\." + pin + r"\(", body):
        return set_pin(text, name, pin, net)
    body = re.sub(r"\)\s*;\s*$", f",\n    .{pin}({net}));", body)
    return text[:start] + body + text[end:]


def spare_input(source, target):
    """Move input A of the first spare NAND2 from its tie to the data input of a logic flop."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    spare, _pins = first_instance(instances, r"^NAND2", True)
    flop, pins = first_instance(instances, r"^SDFH", False)
    open(target, "w").write(set_pin(text, spare, "A", pins["D"]))
    print(f"spoil: {spare}/A is on {pins['D']}, the data input of {flop}")


def spare_output(source, target):
    """Let input A of the first logic NAND2 read the output of the first spare XOR2."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    spare, _pins = first_instance(instances, r"^XOR2", True)
    gate, _pins = first_instance(instances, r"^NAND2", False)
    net = "spoiled_spare_output"
    text = connect_pin(text, spare, "Y", net)
    open(target, "w").write(set_pin(text, gate, "A", net))
    print(f"spoil: {gate}/A reads {spare}/Y")


def spare_scan_enable(source, target):
    """Put the first spare flop on scan enable while it stays off the chains."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    flop, _pins = first_instance(instances, r"^SDFH", True)
    open(target, "w").write(set_pin(text, flop, "SE", "scan_en"))
    print(f"spoil: {flop} takes scan_en but is on no chain")


def spare_tie(instances, group, level):
    """Net of a spare group's low or high tie."""
    name = f"{group}_tie{level}"
    if name not in instances:
        sys.exit(f"spoil: no tie {name}")
    cell, pins = instances[name]
    return pins["L" if level == "low" else "H"]


def closed_spare_gate(instances):
    """First spare clock gate whose enable is still on its group's low tie."""
    for name in sorted(instances):
        cell, pins = instances[name]
        if name.startswith("spare_") and name.endswith("_clockgate") and cell.startswith("ICG"):
            group = name[:-len("_clockgate")]
            if pins.get("ENA") == spare_tie(instances, group, "low"):
                return name, group
    sys.exit("spoil: no closed spare clock gate")


def spare_gate_open(source, target):
    """Move the enable of the first closed spare clock gate to its group's high tie."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    gate, group = closed_spare_gate(instances)
    high = spare_tie(instances, group, "high")
    open(target, "w").write(set_pin(text, gate, "ENA", high))
    print(f"spoil: {gate}/ENA is on {high}, while no flop of {group} is used")


def use_spare_flop(text, instances, open_gate):
    """Wire the first flop of a closed spare group into the logic, and give the table rows of that change."""
    gate, group = closed_spare_gate(instances)
    flop = f"{group}_flop_0"
    if flop not in instances:
        sys.exit(f"spoil: no spare flop {flop}")
    logic, logic_pins = first_instance(instances, r"^SDFH", False)
    reader, _pins = first_instance(instances, r"^NAND2", False)
    output = "spoiled_spare_flop_output"
    for pin in ("D", "SI", "SE"):
        text = set_pin(text, flop, pin, logic_pins[pin])
    text = connect_pin(text, flop, "QN", output)
    text = set_pin(text, reader, "B", output)
    connections = " ".join(f"{pin}={logic_pins[pin].strip()}" for pin in ("D", "SI", "SE"))
    rows = [("flop", flop, instances[flop][0], f"copy of {logic}", f"{connections} QN={output}")]
    if open_gate:
        low = spare_tie(instances, group, "low")
        high = spare_tie(instances, group, "high")
        text = set_pin(text, gate, "ENA", high)
        rows.append(("clockgate", gate, instances[gate][0], f"clock of {flop}", f"ENA={high} was={low}"))
    print(f"spoil: {flop} copies {logic} and drives {reader}/B, its gate {gate} {'opened' if open_gate else 'left closed'}")
    return text, rows


def write_table(path, rows):
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("# Patch table of a spoiled netlist\n# role\tinstance\tcell\tstands for\tconnections\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"spoil: {len(rows)} rows in {path}")


def spare_unlisted(source, target, table):
    """Use a spare flop as the table says, and wire a spare NAND2 into the logic that the table leaves out."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    text, rows = use_spare_flop(text, instances, open_gate=True)
    for name in sorted(instances):
        cell, pins = instances[name]
        if name.startswith("spare_") and cell.startswith("NAND2") and pins.get("A", "").startswith("spare_"):
            break
    else:
        sys.exit("spoil: no tied spare NAND2")
    _flop, logic_pins = first_instance(instances, r"^SDFH", False)
    open(target, "w").write(set_pin(text, name, "A", logic_pins["D"]))
    write_table(table, rows)
    print(f"spoil: {name}/A is on {logic_pins['D']}, and the table leaves {name} out")


def spare_gate_closed(source, target, table):
    """Use a spare flop as the table says, but leave its group's clock gate closed."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    text, rows = use_spare_flop(text, instances, open_gate=False)
    open(target, "w").write(text)
    write_table(table, rows)


def gate_function(source, target):
    """Turn the first XOR2 of the core logic into an XNOR2."""
    text = open(source).read()
    pattern = re.compile(r"^(\s*)XOR2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)(\s*\()", re.M)
    for match in pattern.finditer(text):
        if match.group(4).startswith("scan"):
            continue
        replacement = f"{match.group(1)}XNOR2x2_ASAP7_75t_{match.group(2)}{match.group(3)}{match.group(4)}{match.group(5)}"
        open(target, "w").write(text[:match.start()] + replacement + text[match.end():])
        print(f"spoil: {match.group(4)} is an XNOR2 instead of an XOR2")
        return
    sys.exit("spoil: no XOR2 in the netlist")


def output_inverter(source, target):
    """Turn the inverter behind pslverr into a buffer."""
    text = open(source).read()
    instances = scan_chains.parse_netlist(source)
    drivers = scan_chains.build_drivers(instances)
    net = "pslverr"
    while True:
        if net not in drivers:
            sys.exit(f"spoil: nothing drives {net}")
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if not scan_chains.BUFFER.match(cell):
            break
        net = pins["A"]
    match = re.match(r"^INVx\d+_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        sys.exit(f"spoil: pslverr comes from {name} ({cell}), not from an inverter")
    start, end = statement(text, name)
    body = text[start:end].replace(cell, f"BUFx2_ASAP7_75t_{match.group(1)}", 1)
    open(target, "w").write(text[:start] + body + text[end:])
    print(f"spoil: {name}, behind pslverr, is a buffer instead of an inverter")


def clear_wins(register):
    """Let a clearing write win over an event in the same cycle, for one ERROR bit."""
    def action(source, target):
        text = open(source).read()
        pattern = re.compile(r"(" + register + r" <= )(\w+) \| \((" + register + r") & (~\([^;]*\))\);")
        spoiled, count = pattern.subn(r"\1(\2 | \3) & \4;", text)
        if count != 1:
            sys.exit(f"spoil: the update of {register} is not where it was")
        open(target, "w").write(spoiled)
        print(f"spoil: a clearing write wins over an event in {register}")
    return action


def gate_enable(instance, signal, replacement):
    """Put a term in place of one signal in the enable of a clock gate of an RTL unit."""
    def action(source, target):
        text = open(source).read()
        match = re.search(r"\bclock_gate\s+" + re.escape(instance) + r"\s*\(.*?\.enable\s*\(", text, re.S)
        if not match:
            sys.exit(f"spoil: no clock gate {instance} with an enable")
        start = depth = match.end()
        level = 1
        while level:
            if depth >= len(text):
                sys.exit(f"spoil: the enable of {instance} does not close")
            level += {"(": 1, ")": -1}.get(text[depth], 0)
            depth += 1
        enable, count = re.subn(r"\b" + re.escape(signal) + r"\b", replacement, text[start:depth - 1])
        if count != 1:
            sys.exit(f"spoil: {signal} is {count} times in the enable of {instance}")
        open(target, "w").write(text[:start] + enable + text[depth - 1:])
        print(f"spoil: {signal} is {replacement} in the enable of {instance}")
    return action


def ring_cut(slots):
    """Cut the raw-bin ring to fewer slots, with both pointers wrapping at the new size."""
    def action(source, target):
        text = open(source).read()
        text, count = re.subn(r"localparam SLOTS = \d+;", f"localparam SLOTS = {slots};", text)
        if count != 1:
            sys.exit("spoil: the ring size is not where it was")
        text, count = re.subn(r"(\w+_slot) <= \1 \+ (\{[^;]*\});", r"\1 <= (\1 + \2) % SLOTS;", text)
        if count != 2:
            sys.exit(f"spoil: {count} ring pointers found, not two")
        open(target, "w").write(text)
        print(f"spoil: the raw-bin ring has {slots} slots")
    return action


def ready_after_accept(source, target):
    """Keep the PRACH port ready in the cycle after an accepted bin."""
    text = open(source).read()
    old = "s_prach_tready <= ~accept & "
    if text.count(old) != 1:
        sys.exit("spoil: the PRACH ready is not where it was")
    open(target, "w").write(text.replace(old, "s_prach_tready <= "))
    print("spoil: s_prach_tready stays high after an accepted bin")


def credit_one_only(source, target):
    """Take the one-compare credit of the output buffer also after an accepted bin."""
    text = open(source).read()
    old = "wire credit = bin_first ? credit_two : credit_one;"
    if text.count(old) != 1:
        sys.exit("spoil: the PRACH credit select is not where it was")
    open(target, "w").write(text.replace(old, "wire credit = credit_one;"))
    print("spoil: the PRACH input takes credit_one also when a bin was accepted two edges before")


def pclk_data_pin(source, target):
    """Put the clock of a pclk leaf on a flop's D pin in a DEF.

    The flop is one whose data net comes before the leaf net in the DEF, so that the reader leaves D on the leaf
    net. With the data net after it, D goes back to its data net and the clock reaches no pin at all.
    """
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    heads = [match.start() for match in re.finditer(r"\n    - ", body)]
    nets = []
    for index, head in enumerate(heads):
        tail = heads[index + 1] if index + 1 < len(heads) else len(body)
        chunk = body[head:tail]
        nets.append((chunk.split()[1], head, tail, re.findall(r"\( (\S+) (\S+) \)", chunk)))
    data_net = {}
    for index, (name, head, tail, pins) in enumerate(nets):
        for inst, pin in pins:
            if pin == "D":
                data_net[inst] = index
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = dict(re.findall(r"\n    - (\S+) (\S+) ", components))
    for index, (name, head, tail, pins) in enumerate(nets):
        if not re.fullmatch(r"clknet_leaf_\d+_pclk", name):
            continue
        for inst, pin in pins:
            if pin == "CLK" and masters.get(inst, "").startswith(("SDFH", "DFF")) and data_net.get(inst, index) < index:
                chunk = body[head:tail].replace(f"( {inst} CLK )", f"( {inst} D )", 1)
                open(target, "w").write(text[:start] + body[:head] + chunk + body[tail:] + text[end:])
                print(f"spoil: {name} drives {inst}/D instead of its CLK")
                return
    sys.exit("spoil: no pclk leaf clocks a flop whose data net comes before it")


def main():
    actions = {"base-reset": base_reset, "swap-scan": swap_scan, "cut-scan": cut_scan, "scan-enable-low": scan_enable_low,
               "gate-function": gate_function, "spare-input": spare_input, "spare-output": spare_output,
               "spare-scan-enable": spare_scan_enable, "spare-gate-open": spare_gate_open,
               "output-inverter": output_inverter, "clear-wins-0": clear_wins("error_bin_range"),
               "clear-wins-1": clear_wins("error_pusch_late"), "clear-wins-2": clear_wins("error_set_unread"),
               "part-gate-map-valid": gate_enable("u_part_gate", "map_valid", "1'b1"),
               "product-gate-word-valid": gate_enable("u_gate_product", "partial_valid", "word_valid"),
               "ring-slots-5": ring_cut(5), "ring-slots-3": ring_cut(3), "ready-after-accept": ready_after_accept,
               "credit-one-only": credit_one_only, "pclk-data-pin": pclk_data_pin}
    table_actions = {"spare-unlisted": spare_unlisted, "spare-gate-closed": spare_gate_closed}
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=sorted(list(actions) + list(table_actions)))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--table", help="patch table to write beside the netlist (spare-unlisted, spare-gate-closed)")
    arguments = parser.parse_args()
    pathlib.Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    if arguments.action in table_actions:
        if not arguments.table:
            parser.error(f"{arguments.action} needs --table")
        table_actions[arguments.action](arguments.source, arguments.target, arguments.table)
    else:
        actions[arguments.action](arguments.source, arguments.target)


if __name__ == "__main__":
    main()
