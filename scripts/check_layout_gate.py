#!/usr/bin/env python3
# Routed layout gate
import os
import sys

DESIGN = "leakage_canceller"


def read_pairs(path):
    if not os.path.exists(path):
        sys.exit(f"layout gate: {path} is missing")
    pairs = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            pairs[words[0]] = words[1:]
    return pairs


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return any(key == f"{DESIGN}:{check}" or key.startswith(f"{DESIGN}:{check}:") for key in keys)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_layout_gate.py BUILD PENDING")
    build, pending = sys.argv[1], sys.argv[2]
    gate = read_pairs(os.path.join(build, "final.gate.rpt"))
    summary = read_pairs(os.path.join(build, "final.summary.rpt"))
    keys = pending_keys(pending)
    failures = 0

    # Count what must be zero, whatever the pending list says
    for name in ("unplaced_instances", "unconnected_supply_pins", "unrouted_nets"):
        if name not in gate:
            sys.exit(f"layout gate: {name} missing from final.gate.rpt")
        value = int(gate[name][0])
        print(f"layout gate: {name} {value}")
        if value != 0:
            failures += 1

    # Global routing overflow, whatever the pending list says
    overflow = read_pairs(os.path.join(build, "grt.overflow.rpt"))
    for name in ("initial_route_edges", "repaired_route_edges"):
        if name not in overflow:
            sys.exit(f"layout gate: {name} missing from grt.overflow.rpt")
        value = int(overflow[name][0])
        print(f"layout gate: global route {name} {value}")
        if value != 0:
            failures += 1

    # Router violations, unless the pending list holds routing
    if "router_violations" not in gate:
        sys.exit("layout gate: router_violations missing from final.gate.rpt")
    markers = int(gate["router_violations"][0])
    print(f"layout gate: router_violations {markers}")
    if markers and not listed(keys, "routing"):
        failures += 1

    # Slack of every scene, unless the pending list holds slack
    scenes = [name for name in summary if name.startswith(("func_", "shift_"))]
    if len(scenes) != 4:
        sys.exit(f"layout gate: expected 4 scenes in final.summary.rpt, found {len(scenes)}")
    for scene in scenes:
        fields = dict(zip(summary[scene][0::2], summary[scene][1::2]))
        for kind in ("setup_wns", "hold_wns"):
            if kind not in fields:
                sys.exit(f"layout gate: {kind} missing for {scene}")
            slack = float(fields[kind])
            print(f"layout gate: {scene} {kind} {slack:+.1f} ps")
            if slack < 0 and not listed(keys, "slack"):
                failures += 1

    print(f"layout gate: {'PASS' if failures == 0 else 'FAIL'} ({failures} failures)")
    return 1 if failures else 0


sys.exit(main())
