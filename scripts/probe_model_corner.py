#!/usr/bin/env python3
"""Compares each probed input's setup and hold margin, as the timer gives it at 0 ps on the input and the clock,
with the first entry of the model's check tables for that input. Exits 1 where they differ by more than the
tolerance, and where a table, a margin or a line of the report is missing or unread."""
import argparse
import re
import sys

TOLERANCE = 5.0


def table_corners(text, port):
    """First entry of the rise and fall constraint tables of the port's setup and hold arcs."""
    start = re.search(r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text)
    if not start:
        return None
    end = text.find("\n    pin(", start.end())
    body = text[start.end():end if end > 0 else len(text)]
    corners = {}
    for arc in re.finditer(r"timing_type\s*:\s*(setup|hold)_rising\s*;(.*?)(?=timing\s*\(\s*\)|\Z)", body, re.S):
        for edge, value in re.findall(r"(rise|fall)_constraint\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-0-9.eE]+)",
                                      arc.group(2)):
            corners[(arc.group(1), edge)] = float(value)
    return corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--margins", required=True)
    args = parser.parse_args()
    faults = []
    text = open(args.lib).read()
    rows = []
    for line in open(args.margins).read().splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "margin":
            rows.append((words[1], words[2], float(words[3]), float(words[4])))
        else:
            faults.append(f"unread line: {line}")
    if not rows:
        faults.append("no margin in the report")
    for port, edge, setup, hold in rows:
        corners = table_corners(text, port)
        if not corners:
            faults.append(f"{port}: no check tables in {args.lib}")
            continue
        for kind, timed in (("setup", setup), ("hold", hold)):
            model = corners.get((kind, edge))
            if model is None:
                faults.append(f"{port} {edge} {kind}: no table")
                continue
            state = "PASS" if abs(model - timed) <= TOLERANCE else "FAIL"
            print(f"{state} {port} {edge} {kind}: model {model:.2f} ps, timer {timed:.2f} ps, "
                  f"difference {model - timed:+.2f} ps")
            if state == "FAIL":
                faults.append(f"{port} {edge} {kind} differs by {model - timed:+.2f} ps")
    for fault in faults:
        print("FAIL " + fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
