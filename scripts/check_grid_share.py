#!/usr/bin/env python3
"""Share of the M6 and M7 tracks that the supply straps of a DEF occupy."""

import argparse
import re
import sys
from pathlib import Path

LAYERS = ["M6", "M7"]
TRACK_SHARE_MAX = 0.25


def read_lef_layers(path):
    layers = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        layer = {"direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
                 "pitch": float(re.search(r"\bPITCH\s+([\d.]+)", body).group(1)),
                 "width": float(re.search(r"\bWIDTH\s+([\d.]+)\s*;", body).group(1)),
                 "spacing": float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1)),
                 "table": []}

        # width-dependent spacing, taking the longest parallel run of each row
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?((?:\s*WIDTH\s+[\d.\s]+)+);", body)
        if table:
            for row in re.findall(r"WIDTH\s+([\d.\s]+?)(?=WIDTH|$)", table.group(1)):
                values = [float(value) for value in row.split()]
                layer["table"].append((values[0], max(values[1:])))
        layers[name] = layer
    return layers


def spacing_at(layer, width):
    spacing = layer["spacing"]
    for row_width, row_spacing in layer["table"]:
        if width >= row_width:
            spacing = max(spacing, row_spacing)
    return spacing


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + count_y * step_y) / units))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS section")
    wires = []
    for net in section.group(1).split(";"):
        if not re.search(r"\+\s+USE\s+(POWER|GROUND)", net):
            continue
        for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                 net):
            layer, width, _, points = match.groups()
            coordinates = []
            last = [0, 0]
            for point in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                last = [x, y]
                coordinates.append((x / units, y / units))
            for start, end in zip(coordinates, coordinates[1:]):
                wires.append({"layer": layer, "width": int(width) / units, "start": start, "end": end})
        for match in re.finditer(r"\+\s+RECT\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", net):
            layer = match.group(1)
            x1, y1, x2, y2 = (int(value) / units for value in match.groups()[1:])
            if abs(x2 - x1) >= abs(y2 - y1):
                wires.append({"layer": layer, "width": abs(y2 - y1),
                              "start": (min(x1, x2), (y1 + y2) / 2), "end": (max(x1, x2), (y1 + y2) / 2)})
            else:
                wires.append({"layer": layer, "width": abs(x2 - x1),
                              "start": ((x1 + x2) / 2, min(y1, y2)), "end": ((x1 + x2) / 2, max(y1, y2))})
    return die, rows, wires


def union_length(intervals, low, high):
    total = 0.0
    reach = low
    for start, end in sorted(intervals):
        start, end = max(start, reach, low), min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--span", choices=["core", "die"], default="core",
                        help="extent across the tracks that the share is taken over")
    parser.add_argument("--max-share", type=float, default=TRACK_SHARE_MAX)
    args = parser.parse_args()

    for path in (args.def_file, args.tech_lef):
        if not Path(path).is_file():
            print(f"FAIL: {path} does not exist")
            return 1
    layers = read_lef_layers(args.tech_lef)
    try:
        die, rows, wires = read_def(args.def_file)
    except (ValueError, AttributeError) as error:
        print(f"FAIL: {args.def_file}: {error}")
        return 1

    if args.span == "core" and rows:
        box = [min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[2] for row in rows), max(row[3] for row in rows)]
        heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                                    sorted(rows, key=lambda r: r[1])[1:])} - {0.0})
        if heights:
            box[3] += heights[0]
    else:
        box = die

    failed = []
    print(f"design {args.def_file}, share over the {args.span} "
          f"({box[2] - box[0]:.2f} um x {box[3] - box[1]:.2f} um)")
    print(f"{'layer':<6}{'dir':>5}{'pitch':>8}{'straps':>8}{'width':>8}{'spacing':>9}"
          f"{'tracks':>8}{'taken':>8}{'share':>8}")
    for name in LAYERS:
        if name not in layers:
            print(f"FAIL: {name} is not a routing layer of {args.tech_lef}")
            return 1
        layer = layers[name]
        horizontal = layer["direction"] == "HORIZONTAL"
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])

        # one band per strap centre line: the strap and its spacing to the next track
        bands = {}
        wrong_way = 0
        for wire in wires:
            if wire["layer"] != name or wire["width"] == 0:
                continue
            (x1, y1), (x2, y2) = wire["start"], wire["end"]
            if (y1 == y2) != horizontal or (x1 == x2 and y1 == y2):
                wrong_way += 1
                continue
            centre = y1 if horizontal else x1
            bands[centre] = max(bands.get(centre, 0.0), wire["width"])

        intervals = []
        for centre, width in bands.items():
            spacing = spacing_at(layer, width)
            intervals.append((centre - width / 2, centre + width / 2 + spacing))
        taken = union_length(intervals, low, high)
        span = high - low
        share = taken / span if span > 0 else 1.0
        widths = sorted(set(bands.values()))
        width_text = "/".join(f"{width:.3f}" for width in widths) or "-"
        spacing_text = "/".join(f"{spacing_at(layer, width):.3f}" for width in widths) or "-"
        print(f"{name:<6}{layer['direction'][0]:>5}{layer['pitch']:>8.3f}{len(bands):>8}{width_text:>8}"
              f"{spacing_text:>9}{span / layer['pitch']:>8.0f}{taken / layer['pitch']:>8.1f}{share:>8.1%}")
        if wrong_way:
            print(f"note: {wrong_way} {name} supply wires across the preferred direction are not counted")
        if share > args.max_share:
            failed.append(f"{name} {share:.1%}")

    if failed:
        print(f"FAIL: supply straps take over {args.max_share:.0%} of the tracks on {', '.join(failed)}")
        return 1
    print(f"PASS: supply straps take at most {args.max_share:.0%} of the M6 and M7 tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
