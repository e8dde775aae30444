#!/usr/bin/env python3
"""Hand-off constraints replayed against the sign-off figures."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import signoff_run

LIMIT_PS = 2.0
# Setup is judged at the slow corner and hold at the fast one
JUDGED = (("SS", "setup", "max"), ("FF", "hold", "min"))
RESULT = re.compile(r"^sdc replay: worst (setup|hold) (-?[\d.]+|inf|-inf|nan) ps at (\S+)$")


def replay(arguments, mode, corner, label, spef, log):
    """Run one fresh timing session; return its worst slacks, warnings while reading the SDC and faults."""
    environment = dict(os.environ, PLATFORM_DIR=arguments.platform, THREADS=str(arguments.threads),
                       REPLAY_CORNER=corner, REPLAY_NETLIST=arguments.netlist, REPLAY_DESIGN=arguments.top or arguments.design,
                       REPLAY_SPEF=spef, REPLAY_SDC=os.path.join(arguments.views, f"{arguments.design}_{mode}.sdc"))
    command = arguments.sta.split() + ["-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_replay.tcl")]
    faults = []
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return {}, [], [f"{mode} {corner} {label}: timed out after {arguments.timeout} s"]
    except OSError as error:
        return {}, [], [f"{mode} {corner} {label}: the timer cannot run: {error}"]
    if status != 0:
        faults.append(f"{mode} {corner} {label}: the timer exited with {status} (see {log})")

    # Warnings between the two markers belong to the SDC
    worst = {}
    warnings = []
    reading = None
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("sdc replay: reading"):
            reading = True
        elif line == "sdc replay: constraints read":
            reading = False
        elif reading and re.search(r"warning|error", line, re.I):
            warnings.append(line)
        match = RESULT.match(line)
        if match:
            worst[match.group(1)] = (float(match.group(2)), match.group(3))
        elif line.startswith("Error"):
            faults.append(f"{mode} {corner} {label}: {line}")
    if reading is None or reading:
        faults.append(f"{mode} {corner} {label}: the constraints were not read to their end (see {log})")
    for side in ("setup", "hold"):
        if side not in worst:
            faults.append(f"{mode} {corner} {label}: no worst {side} slack in {log}")
    return worst, warnings, faults


def signoff_worst(report, run, mode, corner, side, limit):
    """Sign-off's worst slack in ps, from report.json, checked against the timing facts of that run."""
    value = 1000.0 * signoff_run.figure(report, f"{side}_slack_{mode}_{corner}_ns")
    facts = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(facts):
        raise signoff_run.RunError(f"no timing facts {facts}")
    found = [line.split("\t") for line in open(facts) if line.startswith(f"worst\t{limit}\t")]
    if len(found) != 1:
        raise signoff_run.RunError(f"{facts} has {len(found)} 'worst {limit}' lines")
    if abs(1000.0 * float(found[0][2]) - value) > 0.001:
        raise signoff_run.RunError(f"{facts} gives {found[0][2].strip()} ns where report.json gives {value / 1000} ns")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True, help="name of the views")
    parser.add_argument("--top", help="cell in the views, when it differs from their name")
    parser.add_argument("--signoff", required=True, help="folder of the last sign-off run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=[corner for corner, _, _ in JUDGED])
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    arguments.netlist = os.path.join(arguments.views, f"{arguments.design}.v")
    judged = [entry for entry in JUDGED if entry[0] in arguments.corners]
    if not judged:
        print(f"sdc replay: FAIL, no judged corner among {arguments.corners}")
        sys.exit(1)
    os.makedirs(arguments.work, exist_ok=True)

    # Sign-off's figures, from the run that judged this layout
    print(f"sdc replay: {arguments.views} against the sign-off run in {arguments.signoff}")
    faults = []
    try:
        report = signoff_run.load(arguments.signoff, os.path.join(arguments.views, f"{arguments.design}.def"))
        expected = {(mode, corner): signoff_worst(report, arguments.signoff, mode, corner, side, limit)
                    for mode in arguments.modes for corner, side, limit in judged}
    except (signoff_run.RunError, OSError, ValueError, IndexError) as error:
        print(f"sdc replay: FAIL, {error}")
        sys.exit(1)
    print(f"sdc replay: sign-off verdict {report['verdict']}")

    # Both parasitics of each corner: the views' own and sign-off's
    spefs = {}
    for corner, _, _ in judged:
        spefs[(corner, "view")] = os.path.join(arguments.views, f"{arguments.design}_{corner}.spef")
        spefs[(corner, "sign-off")] = os.path.join(arguments.signoff, "parasitics", f"{corner}.spef")
    for (corner, label), path in spefs.items():
        if not os.path.isfile(path):
            print(f"sdc replay: FAIL, no {label} parasitics {path}")
            sys.exit(1)
    same = {corner: signoff_run.digest(spefs[(corner, "view")]) == signoff_run.digest(spefs[(corner, "sign-off")])
            for corner, _, _ in judged}

    # One fresh session for each mode, corner and parasitics
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode in arguments.modes:
            for corner, _, _ in judged:
                for label in ("view", "sign-off"):
                    log = os.path.join(arguments.work, f"{mode}_{corner}_{label.replace('-', '')}.log")
                    print(f"sdc replay: timing {mode} at {corner} on the {label} parasitics")
                    jobs[(mode, corner, label)] = pool.submit(replay, arguments, mode, corner, label, spefs[(corner, label)], log)
        results = {key: job.result() for key, job in jobs.items()}

    # Compare each figure with sign-off's; the criterion uses sign-off's parasitics unless the views' are the same file
    print(f"sdc replay: {'mode':5s} {'check':5s} {'corner':6s} {'sign-off':>9s} {'view SPEF':>10s} {'sign-off SPEF':>13s} "
          f"{'difference':>10s}  endpoint")
    for mode in arguments.modes:
        for corner, side, _ in judged:
            figures = {}
            for label in ("view", "sign-off"):
                worst, warnings, session_faults = results[(mode, corner, label)]
                faults += session_faults
                faults += [f"{mode} {corner} {label}: reading the SDC gave: {warning}" for warning in warnings]
                if side in worst:
                    figures[label] = worst[side]
            if len(figures) < 2:
                continue
            basis = "view" if same[corner] else "sign-off"
            difference = figures[basis][0] - expected[(mode, corner)]
            print(f"sdc replay: {mode:5s} {side:5s} {corner:6s} {expected[(mode, corner)]:9.2f} {figures['view'][0]:10.2f} "
                  f"{figures['sign-off'][0]:13.2f} {difference:+10.2f}  {figures[basis][1]}")
            if not abs(difference) <= LIMIT_PS:
                faults.append(f"{mode} {side} at {corner}: {figures[basis][0]:.2f} ps on the {basis} parasitics, "
                              f"sign-off {expected[(mode, corner)]:.2f} ps, more than {LIMIT_PS} ps apart")
    for corner, _, _ in judged:
        print(f"sdc replay: {corner} view parasitics {'equal' if same[corner] else 'differ from'} sign-off's; "
              f"the {LIMIT_PS} ps criterion uses {'either' if same[corner] else 'sign-off'}'s")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"sdc replay: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("sdc replay: PASS, the constraints read without warnings")


if __name__ == "__main__":
    main()
