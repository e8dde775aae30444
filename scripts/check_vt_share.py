#!/usr/bin/env python3
"""SLVT share of the placed cells."""

import re
import sys

LIMIT_PERCENT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_vt_share.py LAYOUT.def")
    text = open(sys.argv[1]).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("FAIL: no COMPONENTS section in " + sys.argv[1])
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        if master.startswith("fakeram") or master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            unknown.append(master)
            continue
        counts[match.group(1)] += 1
    if unknown:
        raise SystemExit(f"FAIL: {len(unknown)} cells of no known flavour, such as {unknown[0]}")
    total = sum(counts.values())
    if total == 0:
        raise SystemExit("FAIL: no standard cells found")
    share = 100.0 * counts["SL"] / total
    print(f"vt share: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > LIMIT_PERCENT:
        raise SystemExit(f"FAIL: SLVT share {share:.1f}% is over {LIMIT_PERCENT:.0f}%")
    print("vt share: PASS")


if __name__ == "__main__":
    main()
