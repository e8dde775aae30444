#!/usr/bin/env python3
"""Dates out of the hand-off views."""

import re
import struct
import sys

# Date fields of the text formats: SPEF header, Liberty attribute, writers' "Created ... on DATE" comments
TEXT_DATES = [
    (re.compile(rb'^\*DATE ".*"$', re.M), b'*DATE ""'),
    (re.compile(rb'^(\s*date\s*:\s*)"[^"]*"', re.M), rb'\1""'),
    (re.compile(rb"^([#/*].*?Created by \S+) on [A-Z][a-z]{2} [A-Z][a-z]{2} +\d+ [\d:]+( \S+)? \d{4}", re.M), rb"\1"),
]

# GDS records that carry the modification and access times
GDS_STAMPED = (0x0102, 0x0502)


def strip_gds(data):
    """Zero the times of the library and of every structure."""
    output = bytearray(data)
    position = 0
    while position + 4 <= len(output):
        length, record = struct.unpack(">HH", output[position:position + 4])
        if length < 4:
            raise SystemExit(f"strip dates: FAIL, GDS record of length {length} at byte {position}")
        if record in GDS_STAMPED:
            output[position + 4:position + length] = bytes(length - 4)
        if record == 0x0400:
            return bytes(output)
        position += length
    raise SystemExit("strip dates: FAIL, GDS has no ENDLIB record")


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: strip_view_dates.py VIEW...")
    for path in sys.argv[1:]:
        data = open(path, "rb").read()
        if path.endswith(".gds"):
            cleaned = strip_gds(data)
        else:
            cleaned = data
            for pattern, replacement in TEXT_DATES:
                cleaned = pattern.sub(replacement, cleaned)
        if cleaned != data:
            open(path, "wb").write(cleaned)
        print(f"strip dates: {path}, {'dates cleared' if cleaned != data else 'no date found'}")


if __name__ == "__main__":
    main()
