#!/usr/bin/env python3
"""Property proof of the ERROR clearing-write rule"""

import argparse
import pathlib
import re
import subprocess
import sys
import time


def fail(message, status=1):
    print(f"clear rule: FAIL, {message}")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="control register unit")
    parser.add_argument("--synchronizer", required=True)
    parser.add_argument("--properties", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--limit", type=int, default=300, help="seconds")
    arguments = parser.parse_args()
    for path in (arguments.unit, arguments.synchronizer, arguments.properties):
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}", 2)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Put the properties into a copy of the unit, before its last endmodule
    text = pathlib.Path(arguments.unit).read_text()
    end = text.rfind("endmodule")
    if end < 0 or text.count("module control_registers") != 1:
        fail(f"{arguments.unit} holds no single control_registers module", 2)
    properties = pathlib.Path(arguments.properties).read_text()
    (work / "control_registers.v").write_text(text[:end] + "`ifdef FORMAL\n" + properties + "`endif\n\n" + text[end:])

    # Open the clock gates: every register behind one also holds by its own term while the gate is shut
    (work / "clock_gate.v").write_text(
        "// Clock gate, open for the proof\n\n"
        "module clock_gate (\n  input  wire clk,\n  input  wire enable,\n  input  wire scan_en,\n"
        "  output wire gated_clk\n);\n\n  assign gated_clk = clk;\n\nendmodule\n")
    (work / "synchronizer.v").write_text(pathlib.Path(arguments.synchronizer).read_text())

    # Prove by induction with Yices
    (work / "clear_rule.sby").write_text(
        "[options]\nmode prove\ndepth {depth}\n\n[engines]\nsmtbmc yices\n\n[script]\n"
        "read -formal clock_gate.v synchronizer.v control_registers.v\nprep -flatten -top control_registers\n\n"
        "[files]\nclock_gate.v\nsynchronizer.v\ncontrol_registers.v\n".format(depth=arguments.depth))
    print(f"clear rule: proving the ERROR bits of {arguments.unit} at depth {arguments.depth}")
    start = time.time()
    try:
        run = subprocess.run(["sby", "-f", "clear_rule.sby"], cwd=work, capture_output=True, text=True,
                             timeout=arguments.limit)
    except subprocess.TimeoutExpired:
        fail(f"no answer within {arguments.limit} s", 2)
    except FileNotFoundError:
        fail("sby is not installed", 2)
    seconds = time.time() - start
    (work / "sby.log").write_text(run.stdout + run.stderr)

    # Judge the summary line and name the failed assertions
    status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT), rc=(\d+)\)", run.stdout)
    if not status:
        print(run.stdout[-2000:])
        fail(f"sby wrote no result (exit {run.returncode})", 2)
    verdict = status[-1][0]
    failed = sorted(set(re.findall(r"Assert failed in control_registers: (\S+)", run.stdout)))
    if verdict == "PASS" and run.returncode == 0:
        asserts = len(re.findall(r"\bclear_rule_\w+:\s*assert", properties))
        print(f"clear rule: PASS, {asserts} properties of 3 ERROR bits proved in {seconds:.0f} s")
        return
    if verdict == "FAIL":
        for name in failed:
            print(f"clear rule: failed {name}")
        fail(f"a property fails ({seconds:.0f} s), trace in {work}")
    fail(f"sby ended {verdict} (exit {run.returncode}) after {seconds:.0f} s", 2)


if __name__ == "__main__":
    main()
