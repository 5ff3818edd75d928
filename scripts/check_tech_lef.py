#!/usr/bin/env python3
"""Fail on a technology LEF that still holds a layer above M7 or a via or rule onto one."""

import re
import sys

ALLOWED_ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ALLOWED_CUTS = ["V0", "V1", "V2", "V3", "V4", "V5", "V6"]
FORBIDDEN = {"V7", "M8", "V8", "M9", "V9", "Pad"}

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)\s*(?:\S.*)?$")
LAYER_REFERENCE = re.compile(r"\bLAYER\s+(\S+)\s*;")


def check(text):
    errors = []
    routing = []
    current = None
    kind = None
    for number, line in enumerate(text.splitlines(), 1):
        match = BLOCK_START.match(line)
        if current is None and match and not line.rstrip().endswith(";"):
            kind, current = match.group(1), match.group(2)
            if kind == "LAYER" and current in FORBIDDEN:
                errors.append(f"line {number}: layer {current}")
            continue
        if current is not None and re.match(r"^\s*END\s+" + re.escape(current) + r"\s*$", line):
            current = None
            continue
        if kind == "LAYER" and current is not None and re.match(r"^\s*TYPE\s+ROUTING\s*;", line):
            if current not in routing:
                routing.append(current)
        for name in LAYER_REFERENCE.findall(line):
            if name in FORBIDDEN:
                errors.append(f"line {number}: {kind} {current} refers to {name}")
        for name in FORBIDDEN:
            if re.search(r"[\"\s]" + name + r"[\s;\"]", line) and not LAYER_REFERENCE.search(line) and current not in FORBIDDEN:
                errors.append(f"line {number}: mentions {name}")
    if routing != ALLOWED_ROUTING:
        errors.append(f"routing layers are {' '.join(routing)}, not M1 to M7")
    return errors


def main():
    if len(sys.argv) != 2:
        print("usage: check_tech_lef.py TECH.lef", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        errors = check(handle.read())
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1
    print(f"PASS {sys.argv[1]}: routing layers M1 to M7 only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
