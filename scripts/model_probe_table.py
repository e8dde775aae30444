#!/usr/bin/env python3
"""Model table values beside flat timing at the same index points."""

import argparse
import re
import sys

import check_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--probe", required=True, help="log of scripts/model_arc_probe.tcl")
    options = parser.parse_args()

    try:
        arcs, _ = check_models.model_arcs(options.model)
    except (check_models.LibertyError, OSError) as error:
        raise SystemExit(f"model probe: FAIL, {options.model} cannot be read: {error}")

    # Pair every probed point with the model's value at the same slews
    pattern = re.compile(r"^probe: point (\w+) (\S+) (rise|fall) clock (\S+) data (\S+) value (\S+) (\S+)$")
    rows = 0
    worst = 0.0
    print(f"{'arc':36s} {'clock':>6s} {'data':>6s} {'model':>9s} {'flat':>9s} {'model-flat':>10s}")
    for line in open(options.probe):
        if not line.startswith("probe: point"):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise SystemExit(f"model probe: FAIL, line not understood: {line.strip()}")
        kind, port, edge, clock_slew, data_slew, value, _ = match.groups()
        key = (kind, port, "clk", edge)
        if key not in arcs or value == "none":
            raise SystemExit(f"model probe: FAIL, no model arc or no flat path for {' '.join(key)}")
        table, _ = arcs[key]
        model = table.lookup({"related_pin_transition": float(clock_slew),
                              "constrained_pin_transition": float(data_slew)})
        difference = model - float(value)
        worst = max(worst, abs(difference))
        rows += 1
        print(f"{kind + ' ' + port + ' ' + edge:36s} {clock_slew:>6s} {data_slew:>6s} {model:9.2f} {float(value):9.2f} {difference:+10.2f}")
    if not rows:
        raise SystemExit("model probe: FAIL, no probed point in the log")
    print(f"model probe: {rows} points, largest difference {worst:.2f} ps")


if __name__ == "__main__":
    main()
