#!/usr/bin/env python3
"""Self-test of the timing model check on spoiled models."""

import argparse
import os
import re
import subprocess
import sys

import check_models

SCALE = 1.2


def run_check(model, flat):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_models.py"),
                             "--corner", "spoiled", "--model", model, "--flat", flat],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def scale_arc(text, pin, timing_type, table):
    """Scale the values of one table of one pin's timing group."""
    start = text.index(f'pin("{pin}")')
    group = text.index(f"timing_type : {timing_type};", start)
    values_start = text.index("values(", text.index(f"{table}(", group))
    values_end = text.index(");", values_start)
    values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) * SCALE:.4f}",
                    text[values_start + len("values("):values_end])
    return text[:values_start] + "values(" + values + text[values_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    text = open(options.model).read()
    flat, _, _ = check_models.flat_arcs(options.flat)

    # Take the setup arc with the largest flat value, so that the scaled value lies far over the limit
    setups = [(abs(value), key) for key, (value, _) in flat.items()
              if key[0] == "setup" and key[3] == "rise" and ("hold",) + key[1:] in flat]
    if not setups:
        raise SystemExit("test-models: FAIL, no setup arc in the flat run")
    _, (_, pin, clock, _) = max(setups)
    print(f"test-models: checking the unspoiled model {options.model}")
    _, clean_output = run_check(options.model, options.flat)
    failing_before = {line for line in clean_output.splitlines() if line.startswith("FAIL:")}

    cases = []

    # Scale one setup arc
    spoiled = os.path.join(options.work, "scaled.lib")
    open(spoiled, "w").write(scale_arc(text, pin, "setup_rising", "rise_constraint"))
    cases.append((f"setup of {pin} scaled by {SCALE}", spoiled, f"FAIL: arc setup {pin} {clock} rise model"))

    # Scale one clock-to-output arc
    outputs = sorted(key for key in flat if key[0] == "output_max" and key[3] == "fall")
    output_pin, output_clock = outputs[0][1], outputs[0][2]
    spoiled = os.path.join(options.work, "output.lib")
    open(spoiled, "w").write(scale_arc(text, output_pin, "rising_edge", "cell_fall"))
    cases.append((f"clock to {output_pin} scaled by {SCALE}", spoiled, f"FAIL: arc output_min {output_pin} {output_clock} fall model"))

    # Drop one timing group
    start = text.index(f'pin("{pin}")')
    group = text.rindex("timing()", 0, text.index("timing_type : hold_rising;", start))
    end = text.index("\n      }\n", text.index("fall_constraint", group)) + len("\n      }\n")
    spoiled = os.path.join(options.work, "dropped.lib")
    open(spoiled, "w").write(text[:group] + text[end:])
    cases.append((f"hold of {pin} removed", spoiled, f"FAIL: flat arc hold {pin} {clock} rise has no model arc"))

    # Cut the file short
    spoiled = os.path.join(options.work, "truncated.lib")
    open(spoiled, "w").write(text[:len(text) // 2])
    cases.append(("model cut in half", spoiled, "cannot be read"))

    misses = 0
    for name, path, expected in cases:
        status, output = run_check(path, options.flat)
        lines = output.splitlines()
        new_faults = [line for line in lines if line.startswith("FAIL:") and line not in failing_before]
        found = any(expected in line for line in lines)
        if status == 1 and found and new_faults:
            print(f"test-models: {name}: failed as it must")
        else:
            print(f"test-models: MISS, {name}: exit {status}, expected a line with '{expected}'")
            misses += 1
    if misses:
        print(f"test-models: FAIL, {misses} of {len(cases)} spoiled models passed")
        sys.exit(1)
    print(f"test-models: PASS, {len(cases)} spoiled models failed")


if __name__ == "__main__":
    main()
