#!/usr/bin/env python3
"""Sums a global-route congestion report by distance from the nearest macro pin edge."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", default="fakeram_256x128")
parser.add_argument("report")
args = parser.parse_args()

size = re.search(r"MACRO\s+" + re.escape(args.macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                 open(args.lef).read(), re.S)
if not size:
    sys.exit(f"no SIZE of {args.macro} in {args.lef}")
width = float(size.group(1))

# the macro's pins lie on its west edge, which FN turns to the east
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
edges = []
for x, orient in re.findall(r"\s" + re.escape(args.macro) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+(\S+)",
                            text):
    left = int(x) / units
    edges.append(left + width if orient in ("FN", "S") else left)
if not edges:
    sys.exit(f"no {args.macro} in {args.def_file}")

entries = re.findall(r"violation type: (\S+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), [\d.]+\) - \(([\d.]+),",
                     open(args.report).read(), re.S)
if not entries:
    sys.exit(f"no congestion entries in {args.report}")
bands = {}
total = 0
for direction, overflow, x1, x2 in entries:
    distance = min(abs((float(x1) + float(x2)) / 2 - edge) for edge in edges)
    band = "within 3 um" if distance <= 3 else "further"
    bands[(direction, band)] = bands.get((direction, band), 0) + int(overflow)
    total += int(overflow)
for (direction, band), overflow in sorted(bands.items()):
    print(f"{direction:10s} {band:12s} {overflow:6d}")
near = sum(value for (direction, band), value in bands.items() if band == "within 3 um")
print(f"total {total} tracks, {near} ({100 * near / total:.1f}%) within 3 um of a pin edge of {len(edges)} macros")
