#!/usr/bin/env python3
"""Holds the routed design to zero router violations and non-negative slack, unless signoff/pending lists the miss."""
import argparse
import os
import re
import sys


def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_slacks(path):
    text = open(path).read()
    setup = re.search(r"^wns max (-?[\d.]+)", text, re.M)
    hold = re.search(r"^worst slack min (-?[\d.]+)", text, re.M)
    if not setup or not hold:
        raise ValueError(f"{path}: no 'wns max' or 'worst slack min' line")
    return float(setup.group(1)), float(hold.group(1))


def count_markers(path):
    return sum(1 for line in open(path) if line.lower().startswith("violation type"))


parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="route stage timing report")
parser.add_argument("--drc", required=True, help="router violation report")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

try:
    setup, hold = read_slacks(args.timing)
    markers = count_markers(args.drc)
except (OSError, ValueError) as error:
    print(f"check_route: cannot read the reports: {error}")
    sys.exit(1)

listed = pending_keys(args.pending)
failures = 0
for key, figure, bad, unit in (("route_setup", setup, setup < 0, "ps"),
                               ("route_hold", hold, hold < 0, "ps"),
                               ("route_drc", markers, markers > 0, "markers")):
    if not bad:
        state = "met"
    elif key in listed:
        state = "missed, listed in pending"
    else:
        state = "MISSED, not listed in pending"
        failures += 1
    print(f"{key:12s} {figure:10.1f} {unit:8s} {state}")
sys.exit(1 if failures else 0)
