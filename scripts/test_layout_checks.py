#!/usr/bin/env python3
"""Each layout check passes on the flow's layout and fails on a copy that the test spoils."""

import os
import re
import subprocess
import sys

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
WORK = os.path.join(BUILD, "check_tests")
OPENROAD = os.environ.get("OPENROAD", "openroad")
PYTHON = sys.executable


def run(command, environment=None):
    """Run a check and return its exit code."""
    merged = dict(os.environ)
    merged.update(environment or {})
    result = subprocess.run(command, env=merged, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in result.stdout.splitlines() if re.match(r"^(FAIL|.*check: |pin mirror|vt share)", line)]
    for line in lines[-4:]:
        print("    " + line)
    return result.returncode


def spoil(source, target, pattern, replacement, count=1):
    """Write a copy of a DEF with one edit, which must apply."""
    text = open(source).read()
    edited, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if made == 0:
        raise SystemExit(f"FAIL: the edit {pattern!r} found nothing in {source}")
    open(target, "w").write(edited)
    return target


def floorplan(layout):
    return run([OPENROAD, "-exit", "scripts/check_floorplan.tcl"], {"LAYOUT_DEF": layout, "CHECK_STAGE": "placed"})


def clock(layout):
    return run([OPENROAD, "-exit", "scripts/check_clock.tcl"],
               {"LAYOUT_DEF": layout[0], "CHECK_MODE": "func", "CHECK_CORNER": "SS", "LAYOUT_SPEF": layout[1]})


def slow_clock_leaf(source, target, factor=30.0):
    """Write a copy of a SPEF with the capacitance of one clock leaf net scaled up, which must apply."""
    text = open(source).read()
    named = re.search(r"^(\*\d+) clknet_leaf_\d+_clk$", text, re.M)
    if not named:
        raise SystemExit(f"FAIL: no clock leaf net in the name map of {source}")
    start = text.find(f"*D_NET {named.group(1)} ")
    end = text.find("*END", start)
    caps = text.find("*CAP", start, end)
    resistances = text.find("*RES", start, end)
    if start < 0 or end < 0 or caps < 0 or resistances < 0:
        raise SystemExit(f"FAIL: the net {named.group(1)} has no capacitance in {source}")
    section = re.sub(r"^(\d+ \S+(?: \S+)?) (\S+)$", lambda match: f"{match.group(1)} {float(match.group(2)) * factor:g}",
                     text[caps:resistances], flags=re.M)
    open(target, "w").write(text[:caps] + section + text[resistances:])
    return target


def mirror(layout):
    return run([PYTHON, "scripts/check_pin_mirror.py", layout])


def vt_share(layout):
    return run([PYTHON, "scripts/check_vt_share.py", layout])


def main():
    os.makedirs(WORK, exist_ok=True)
    placed = os.path.join(BUILD, "place.def")

    # Turn one bank macro so that its pins face away from the centre
    turned = spoil(placed, os.path.join(WORK, "turned_macro.def"),
                   r"^(\s*- u_buffer_0_0\.u_macro fakeram7_256x32 \+ \w+ \( -?\d+ -?\d+ \)) FN", r"\1 N")

    # Move one m_clean pin off its s_prach twin
    text = open(placed).read()
    block = re.search(r"- m_clean_tdata\[3\] .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.S)
    shifted = spoil(placed, os.path.join(WORK, "shifted_pin.def"),
                    r"(- m_clean_tdata\[3\] [^;]*?\+ (?:FIXED|PLACED) \( \d+ )" + block.group(2) + r" \)",
                    r"\g<1>" + str(int(block.group(2)) + 480) + " )")

    # Make half of the cells SLVT
    counter = {"n": 0}

    def to_slvt(match):
        counter["n"] += 1
        return match.group(1) + ("SL" if counter["n"] % 2 else match.group(2))
    text = open(placed).read()
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M)
    body = re.sub(r"(_ASAP7_75t_)(L|R)\b", to_slvt, section.group(0))
    slvt = os.path.join(WORK, "half_slvt.def")
    open(slvt, "w").write(text[:section.start()] + body + text[section.end():])

    # Load one clock leaf of the extracted final layout thirty times over, so that its registers come late
    final = (os.path.join(BUILD, "final.def"), os.path.join(BUILD, "final.spef"))
    late = (final[0], slow_clock_leaf(final[1], os.path.join(WORK, "late_leaf.spef")))

    cases = [
        ("floorplan check passes the placed layout", floorplan, placed, 0),
        ("floorplan check fails a macro turned away", floorplan, turned, 1),
        ("clock check passes the extracted final layout", clock, final, 0),
        ("clock check fails a clock leaf loaded thirty times over", clock, late, 1),
        ("pin mirror passes the placed layout", mirror, placed, 0),
        ("pin mirror fails a shifted m_clean pin", mirror, shifted, 1),
        ("vt share passes the placed layout", vt_share, placed, 0),
        ("vt share fails half the cells on SLVT", vt_share, slvt, 1),
    ]
    passed = failed = 0
    for title, check, layout, should_fail in cases:
        print(f"test: {title}")
        code = check(layout)
        if (code != 0) == bool(should_fail):
            passed += 1
            print("  ok")
        else:
            failed += 1
            print(f"  MISS: exit code {code}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
