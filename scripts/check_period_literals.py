#!/usr/bin/env python3
"""Mode constraints that follow the period: no level's period may stand in them as a number."""

import argparse
import glob
import os
import re
import sys

PERIOD = re.compile(r"^set ::clk_period (\d+(?:\.\d+)?)\s*$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", required=True, help="folder of the levels' period files")
    parser.add_argument("constraints", nargs="+", help="mode constraint files")
    arguments = parser.parse_args()

    # Read each level's period
    periods = {}
    for path in sorted(glob.glob(os.path.join(arguments.levels, "*.sdc"))):
        found = PERIOD.findall(open(path).read())
        if len(found) != 1:
            print(f"period literals: FAIL, {path} sets the core period {len(found)} times")
            sys.exit(1)
        periods[path] = found[0]
    if not periods:
        print(f"period literals: FAIL, no level file in {arguments.levels}")
        sys.exit(1)
    for path, period in periods.items():
        print(f"period literals: {path} sets {period} ps")

    # Search every mode file for each period as a number
    faults = 0
    for path in arguments.constraints:
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            for period in set(periods.values()):
                value = period.split(".")[0]
                if re.search(rf"(?<![\w.]){value}(\.0*)?(?![\w.])", code):
                    print(f"period literals: FAIL, {path}:{number} holds the period {value}: {line.strip()}")
                    faults += 1
    if faults:
        print(f"period literals: FAIL, {faults} lines")
        sys.exit(1)
    print(f"period literals: PASS, {len(arguments.constraints)} files hold no level's period")


if __name__ == "__main__":
    main()
