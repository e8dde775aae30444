#!/usr/bin/env python3
"""Self-test of the integration checks on spoiled views."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SHIFT_PS = 300.0


def run(command, timeout=900):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as output:
        output.write(text)
    return path


def pin_block(text, name):
    """Start and end of one PIN block of a LEF."""
    start = text.index(f"\n  PIN {name}\n") + 1
    end = text.index(f"\n  END {name}\n", start) + len(f"\n  END {name}\n")
    return start, end


def move_first_rect(text, name, dx, dy):
    start, end = pin_block(text, name)
    block = text[start:end]
    match = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    moved = f"RECT  {x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f} ;"
    return text[:start] + block[:match.start()] + moved + block[match.end():] + text[end:]


def drop_obstruction_layer(text, layer):
    """Remove one layer's shapes from the OBS section."""
    start = text.index("\n  OBS\n")
    head = text.index(f"\n    LAYER {layer} ;\n", start)
    tail = text.index("\n    LAYER ", head + 1)
    return text[:head] + text[tail:]


def pin_span(text, pin):
    """Start and end of one pin group of a Liberty model."""
    start = text.index(f'pin("{pin}")')
    ends = [text.find(marker, start + 1) for marker in ("\n    pin(", "\n    bus(", "\n    }\n")]
    return start, min(end for end in ends if end > 0)


def shift_table(text, pin, timing_type, amount):
    """Add a delay to every value of a Liberty pin's timing groups of one type."""
    start, end = pin_span(text, pin)
    groups = re.split(r"(?=\n      timing\(\) \{)", text[start:end])
    spoiled = []
    for group in groups:
        if f"timing_type : {timing_type};" in group:
            group = re.sub(r'values\(([^;]*)\);',
                           lambda values: "values(" + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                                                             lambda number: f"{float(number.group(0)) + amount:.4f}",
                                                             values.group(1)) + ");",
                           group, flags=re.S)
        spoiled.append(group)
    return text[:start] + "".join(spoiled) + text[end:]


def drop_timing(text, pin, timing_type):
    """Remove a Liberty pin's timing groups of one type."""
    start, end = pin_span(text, pin)
    groups = re.split(r"(?=\n      timing\(\) \{)", text[start:end])
    return text[:start] + "".join(group for group in groups if f"timing_type : {timing_type};" not in group) + text[end:]


def worst_port(output, group):
    """The worst port that the budget check printed for a group."""
    match = re.search(rf"^port budgets: {re.escape(group)}\s+\d+ (\S+) ", output, re.M)
    if not match:
        raise SystemExit(f"test-handoff: FAIL, the budget check printed no worst port for {group}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True, help="name of the views")
    parser.add_argument("--top", help="cell in the views, when it differs from their name")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", default="2")
    parser.add_argument("--threads", default="2")
    options = parser.parse_args()
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    view = {kind: os.path.join(options.views, options.design + suffix) for kind, suffix in
            (("lef", ".lef"), ("def", ".def"), ("slow", "_SS.lib"), ("func", "_func.sdc"))}
    lef = open(view["lef"]).read()
    model = open(view["slow"]).read()
    empty = os.path.join(work, "no_signoff_run")
    os.makedirs(empty, exist_ok=True)

    mirror = lambda path: [os.path.join(HERE, "check_pin_mirror.py"), path]
    abstract = lambda path: [os.path.join(HERE, "check_abstract.py"), "--lef", path, "--def", view["def"]]
    budgets = lambda path, run=options.signoff: [os.path.join(HERE, "check_port_budgets.py"), "--model", path,
                                                 "--flat", options.flat, "--signoff", run, "--def", view["def"]]

    # Spoiled views share the unspoiled files through links, with the one spoiled constraint file in place
    def replay_views(name, sdc_text):
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        for suffix in (".v", ".def", "_SS.spef", "_FF.spef"):
            link = os.path.join(folder, options.design + suffix)
            if not os.path.lexists(link):
                os.symlink(os.path.abspath(os.path.join(options.views, options.design + suffix)), link)
        write(folder, f"{options.design}_func.sdc", sdc_text)
        return folder

    def replay(folder, run=options.signoff):
        return [os.path.join(HERE, "check_sdc_replay.py"), "--views", folder, "--design", options.design,
                "--top", options.top or options.design, "--signoff", run, "--work", os.path.join(folder, "replay"), "--platform", options.platform,
                "--sta", options.sta, "--modes", "func", "--corners", "SS", "--jobs", options.jobs,
                "--threads", options.threads]

    # The unspoiled views must pass, or a failure below proves nothing
    print("test-handoff: checking the unspoiled views")
    sdc = open(view["func"]).read()
    clean = replay_views("clean", sdc)
    failed = 0
    outputs = {}
    for name, command in (("mirror", mirror(view["lef"])), ("abstract", abstract(view["lef"])),
                          ("budgets", budgets(view["slow"])), ("replay", replay(clean))):
        status, output = run(command)
        outputs[name] = output
        if status != 0:
            print(f"test-handoff: FAIL, the {name} check fails on the unspoiled views:\n{output}")
            failed += 1
    if failed:
        sys.exit(1)

    cases = []

    # Pin mirror on the abstract
    cases.append(("mirror: m_clean_tdata[5] moved 0.144 um north", mirror,
                  write(work, "moved.lef", move_first_rect(lef, "m_clean_tdata[5]", 0.0, 0.144)),
                  r"FAIL: m_clean_tdata\[5\] at y \S+ does not mirror"))
    start, end = pin_block(lef, "m_clean_tlast")
    layer = re.search(r"LAYER (\S+) ;", lef[start:end]).group(1)
    other = "M4" if layer != "M4" else "M6"
    cases.append((f"mirror: m_clean_tlast moved from {layer} to {other}", mirror,
                  write(work, "layer.lef", lef[:start] + lef[start:end].replace(f"LAYER {layer} ;", f"LAYER {other} ;") + lef[end:]),
                  r"FAIL: m_clean_tlast on \S+ does not mirror"))
    cases.append(("mirror: abstract cut in half", mirror, write(work, "half.lef", lef[:len(lef) // 2]), r"FAIL"))

    # Abstract against the DEF
    cases.append(("abstract: outline 0.5 um wider", abstract,
                  write(work, "size.lef", re.sub(r"SIZE (\S+) BY", lambda size: f"SIZE {float(size.group(1)) + 0.5:.3f} BY", lef, count=1)),
                  r"FAIL: LEF SIZE"))
    cases.append(("abstract: s_pusch_tdata[3] moved 0.2 um east", abstract,
                  write(work, "pin.lef", move_first_rect(lef, "s_pusch_tdata[3]", 0.2, 0.0)),
                  r"FAIL: pin s_pusch_tdata\[3\] shapes differ"))
    cases.append(("abstract: no obstruction on M3", abstract, write(work, "obs.lef", drop_obstruction_layer(lef, "M3")),
                  r"FAIL: no obstruction on M3"))
    cases.append(("abstract: an obstruction on M8", abstract,
                  write(work, "m8.lef", lef.replace("\n  OBS\n", "\n  OBS\n    LAYER M8 ;\n     RECT  10 10 20 20 ;\n", 1)),
                  r"FAIL: 1 obstructions and 0 pin shapes on M8"))
    start, end = pin_block(lef, "VDD")
    strap = re.search(r"\n\s*RECT [^\n]*;", lef[start:end])
    cases.append(("abstract: one VDD strap left out", abstract,
                  write(work, "strap.lef", lef[:start + strap.start()] + lef[start + strap.end():]),
                  r"FAIL: supply pin VDD: 0 LEF shapes are no M7 strap, 1 M7 straps have no LEF shape"))

    # Port budgets on the slow model
    prach = worst_port(outputs["budgets"], "PRACH in")
    cleaned = worst_port(outputs["budgets"], "cleaned out")
    cases.append((f"budgets: setup of {prach} {SHIFT_PS:.0f} ps longer", budgets,
                  write(work, "setup.lib", shift_table(model, prach, "setup_rising", SHIFT_PS)), r"FAIL: PRACH in: "))
    cases.append((f"budgets: clock to {cleaned} {SHIFT_PS:.0f} ps longer", budgets,
                  write(work, "output.lib", shift_table(model, cleaned, "rising_edge", SHIFT_PS)), r"FAIL: cleaned out: "))
    cases.append(("budgets: setup of s_pusch_tdata[0] removed", budgets,
                  write(work, "dropped.lib", drop_timing(model, "s_pusch_tdata[0]", "setup_rising")),
                  r"FAIL: PUSCH in: s_pusch_tdata\[0\] has no setup arc"))
    cases.append(("budgets: no sign-off run", lambda path: budgets(path, empty), view["slow"], r"FAIL, cannot read the inputs: no sign-off report"))

    # Hand-off constraints replayed
    misspelt = sdc.replace("[get_ports {m_clean_tready}]", "[get_ports {m_clean_treddy}]", 1)
    cases.append(("replay: a port name misspelt", replay, replay_views("misspelt", misspelt),
                  r"FAIL: func SS \S+: reading the SDC gave"))
    period = re.sub(r"create_clock -name clk -period (\d+)\.0+",
                    lambda match: f"create_clock -name clk -period {int(match.group(1)) - 10}.0000", sdc, count=1)
    cases.append(("replay: clk period 10 ps shorter", replay, replay_views("period", period),
                  r"FAIL: func setup at SS: .* more than 2.0 ps apart"))
    cases.append(("replay: no sign-off run", lambda folder: replay(folder, empty), clean, r"sdc replay: FAIL, no sign-off report"))

    if misspelt == sdc or period == sdc:
        raise SystemExit("test-handoff: FAIL, the constraints could not be spoiled")

    # Each spoiled input must fail with its own message
    misses = 0
    for label, command, path, expected in cases:
        status, output = run(command(path))
        if status == 1 and re.search(expected, output, re.M):
            print(f"test-handoff: {label}: failed as expected")
        else:
            misses += 1
            print(f"test-handoff: {label}: NOT caught (exit {status}, expected /{expected}/)")
            print("\n".join("  " + line for line in output.splitlines()[-12:]))
    print(f"test-handoff: {len(cases) - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
