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
    layouts = {name: value for name, value in report["inputs"].items() if name.endswith(".def")}
    if len(layouts) != 1:
        raise RunError(f"{path} names {len(layouts)} DEF inputs, not one")
    (name, checksum), = layouts.items()
    if digest(layout) != checksum:
        raise RunError(f"the sign-off run judged another layout: {name} had sha256 {checksum[:12]}, {layout} differs")
    return report


def figure(report, key):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)):
        raise RunError(f"the sign-off report has no figure {key}")
    return float(value)
