#!/usr/bin/env python3
"""Figures of the last sign-off run, for the hand-off checks."""

import hashlib
import json
import os


class RunError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def load(run, layout):
    """Read report.json of a sign-off run and make sure that it judged this layout."""
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise RunError(f"no sign-off report {path}")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise RunError(f"{path} cannot be read: {error}")
    for key in ("verdict", "figures", "inputs"):
        if key not in report:
            raise RunError(f"{path} has no '{key}'")
    # A run with a frozen table also names the start layout, so look for this one among the DEF inputs
    layouts = {name: value for name, value in report["inputs"].items() if name.endswith(".def")}
    if not layouts:
        raise RunError(f"{path} names no DEF input")
    checksum = digest(layout)
    if checksum not in layouts.values():
        names = ", ".join(f"{name} ({value[:12]})" for name, value in sorted(layouts.items()))
        raise RunError(f"the sign-off run judged another layout: {names}, and {layout} has {checksum[:12]}")
    return report


def figure(report, key):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise RunError(f"the sign-off report has no figure {key}")
    return float(value)
