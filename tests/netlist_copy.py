#!/usr/bin/env python3
"""Netlist copy for equivalence"""

import argparse
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLERxp5|FILLER|DECAPx\d+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-output", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop-physical", action="store_true", help="drop tap, fill and decap cells")
    arguments = parser.parse_args()

    lines = open(arguments.netlist).read().split("\n")
    dropped = 0
    kept = []
    for line in lines:
        if arguments.drop_physical and PHYSICAL.match(line):
            dropped += 1
            continue
        kept.append(line)
    text = "\n".join(kept)

    # Turn each removed output into a wire that nothing reads
    for port in arguments.remove_output:
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            sys.exit(f"netlist copy: output {port} is declared {count} times")
        header = re.compile(r"^(module\s+\w+\s*\()(.*?)(\)\s*;)", re.S | re.M)
        match = header.search(text)
        ports = [name.strip() for name in match.group(2).split(",")]
        if port not in ports:
            sys.exit(f"netlist copy: {port} is not in the port list")
        ports.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]
        print(f"netlist copy: output {port} is now a wire")

    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    open(arguments.output, "w").write(text)
    print(f"netlist copy: dropped {dropped} physical cells, wrote {arguments.output}")


if __name__ == "__main__":
    main()
