#!/usr/bin/env python3
"""Property proof on a copy of one RTL unit"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

CLOCK = pathlib.Path(__file__).with_name("formal_clock.v")


def fail(name, message, status=1):
    print(f"{name}: FAIL, {message}")
    sys.exit(status)


def run_sby(name, work, task, limit):
    """Run one SBY task and return its verdict, its output and the seconds it took."""
    start = time.time()
    try:
        run = subprocess.run(["sby", "-f", f"{task}.sby"], cwd=work, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        fail(name, f"no answer from the {task} run within {limit} s", 2)
    except FileNotFoundError:
        fail(name, "sby is not installed", 2)
    seconds = time.time() - start
    (work / f"{task}.log").write_text(run.stdout + run.stderr)
    status = re.findall(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT), rc=(\d+)\)", run.stdout)
    if not status:
        print(run.stdout[-2000:])
        fail(name, f"the {task} run wrote no result (exit {run.returncode})", 2)
    return status[-1][0], run, seconds


def elaboration_errors(folder):
    """First errors of the model build of a run, such as a gate or register that the unit no longer has."""
    log = folder / "model" / "design.log"
    if not log.is_file():
        return []
    return [line.strip() for line in log.read_text().splitlines() if re.search(r"\berror\b", line, re.I)][:3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="check name that starts every line")
    parser.add_argument("--unit", required=True, help="RTL file of the unit")
    parser.add_argument("--module", required=True)
    parser.add_argument("--properties", required=True, help="properties put into the copy before its endmodule")
    parser.add_argument("--models", nargs="+", action="extend", default=[],
                        help="other modules that the unit instantiates, from every --models option")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE for the unit")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE macro for the properties")
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--cycles", type=int, default=2, help="clock cycles of the induction")
    parser.add_argument("--cover-cycles", type=int, default=0, help="clock cycles of the cover run, 0 for none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=300, help="seconds for each run")
    arguments = parser.parse_args()
    name = arguments.name
    for path in [arguments.unit, arguments.properties, CLOCK] + arguments.models:
        if not pathlib.Path(path).is_file():
            fail(name, f"missing input {path}", 2)
    work = pathlib.Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Put the properties into a copy of the unit, before the endmodule of its module
    text = pathlib.Path(arguments.unit).read_text()
    begin = [match.start() for match in re.finditer(r"^\s*module\s+" + re.escape(arguments.module) + r"\b", text, re.M)]
    if len(begin) != 1:
        fail(name, f"{arguments.unit} holds {len(begin)} modules {arguments.module}", 2)
    end = text.find("endmodule", begin[0])
    if end < 0:
        fail(name, f"{arguments.unit} has no endmodule after module {arguments.module}", 2)
    properties = pathlib.Path(arguments.properties).read_text()
    copy = work / pathlib.Path(arguments.unit).name
    copy.write_text(text[:end] + properties + "\n" + text[end:])
    models = []
    for path in arguments.models:
        shutil.copy(path, work)
        models.append(pathlib.Path(path).name)
    shutil.copy(CLOCK, work)

    # Read the clock model on its own, since it needs the global clock
    # Map memories to registers and drop the outputs, so that the solver sees only the logic that the properties read.
    options = "".join(f" -G {parameter}" for parameter in arguments.parameter)
    options += "".join(f" -D {define}" for define in arguments.define)
    sources = " ".join(models + [copy.name])
    script = (f"read_verilog -formal {CLOCK.name}\n"
              f"read_slang {sources} --top {arguments.module}{options}\n"
              f"prep -flatten -top {arguments.module}\n"
              "memory_map\n"
              "delete -output o:*\n"
              "opt_clean\n")
    files = "\n".join([CLOCK.name] + models + [copy.name])

    # Write the proof and the cover run, with two solver steps a clock cycle
    tasks = [("prove", "prove", 2 * arguments.cycles)]
    if arguments.cover_cycles:
        tasks.append(("cover", "cover", 2 * arguments.cover_cycles))
    for task, mode, depth in tasks:
        engine = arguments.engine if mode == "prove" else "smtbmc yices"
        (work / f"{task}.sby").write_text(
            f"[options]\nmode {mode}\ndepth {depth}\nmulticlock on\n\n[engines]\n{engine}\n\n"
            f"[script]\n{script}\n[files]\n{files}\n")

    asserts = re.findall(r"\b(\w+):\s*assert\b", properties)
    covers = re.findall(r"\b(\w+):\s*cover\b", properties)
    settings = ", ".join(arguments.parameter + arguments.define) or "default parameters"
    count = f"{len(asserts)} propert{'y' if len(asserts) == 1 else 'ies'}"
    print(f"{name}: proving {count} of {arguments.module} ({settings}) from {arguments.unit} "
          f"over {arguments.cycles} cycles with {arguments.engine}")

    # Prove the assertions and name the failed ones
    verdict, run, seconds = run_sby(name, work, "prove", arguments.limit)
    failed = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at", run.stdout)
                        + re.findall(r"Assert failed in \S+: (\w+)", run.stdout)))
    if verdict == "FAIL":
        for property_name in failed:
            print(f"{name}: failed {property_name}")
        fail(name, f"a property fails ({seconds:.0f} s), trace in {work}/prove")
    if verdict != "PASS" or run.returncode != 0:
        for line in elaboration_errors(work / "prove"):
            print(f"{name}: {line}")
        fail(name, f"the proof ended {verdict} (exit {run.returncode}) after {seconds:.0f} s", 2)
    print(f"{name}: {count} proved in {seconds:.0f} s")

    # Reach every cover, and give the cycle at which each is first reached
    if arguments.cover_cycles:
        verdict, run, cover_seconds = run_sby(name, work, "cover", arguments.limit)
        reached = dict(re.findall(r"reached cover statement \S+?\.(\w+) at \S+ step (\d+)", run.stdout))
        for cover in covers:
            if cover in reached:
                print(f"{name}: reached {cover} in clock cycle {int(reached[cover]) // 2}")
            else:
                print(f"{name}: not reached {cover}")
        if verdict != "PASS" or run.returncode != 0 or set(covers) - set(reached):
            fail(name, f"the cover run ended {verdict} (exit {run.returncode}) after {cover_seconds:.0f} s, "
                       f"output in {work}/cover")
        seconds += cover_seconds
        print(f"{name}: {len(covers)} cover{'' if len(covers) == 1 else 's'} reached in {cover_seconds:.0f} s")
    print(f"{name}: PASS, {count} of {arguments.module} ({settings}) in {seconds:.0f} s")


if __name__ == "__main__":
    main()
