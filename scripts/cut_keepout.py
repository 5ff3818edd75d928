#!/usr/bin/env python3
"""Cuts the monitor's keep-out out of the abstract's obstructions, in place, and fails if any
obstruction or pin shape of the abstract still lies in it."""
import argparse
import json
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("lef")
args = parser.parse_args()

x1, y1, x2, y2 = json.load(open(args.plan))["keepout"]
lines = open(args.lef).read().splitlines()


def inside(box):
    return box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1


# obstructions: each rectangle that reaches into the keep-out is replaced by the parts outside it
out = []
section = None
cut = 0
for line in lines:
    word = line.split()[0] if line.split() else ""
    if word in ("OBS", "PIN"):
        section = word
    elif word == "END" and section == "OBS":
        section = None
    match = RECT.match(line)
    if section == "OBS" and match:
        indent = match.group(1)
        box = [float(value) for value in match.groups()[1:]]
        if inside(box):
            cut += 1
            parts = [(box[0], box[1], min(box[2], x1), box[3]),
                     (max(box[0], x1), max(box[1], y2), box[2], box[3]),
                     (max(box[0], x2), box[1], box[2], box[3]),
                     (max(box[0], x1), box[1], min(box[2], x2), min(box[3], y1))]
            for part in parts:
                if part[2] > part[0] and part[3] > part[1]:
                    out.append(f"{indent}RECT {part[0]:g} {part[1]:g} {part[2]:g} {part[3]:g} ;")
            continue
    out.append(line)

# nothing of the abstract may remain in the keep-out
left = []
section = None
for line in out:
    word = line.split()[0] if line.split() else ""
    if word in ("OBS", "PIN"):
        section = word
    match = RECT.match(line)
    if section and match and inside([float(value) for value in match.groups()[1:]]):
        left.append(line.strip())

if left:
    print(f"FAIL keep-out {x1} {y1} {x2} {y2}: {cut} obstructions cut, {len(left)} shapes left inside, "
          f"for example {left[:3]}")
    sys.exit(1)
open(args.lef, "w").write("\n".join(out) + "\n")
print(f"keep-out {x1} {y1} {x2} {y2} cut from {cut} obstructions")
