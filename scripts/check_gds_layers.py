#!/usr/bin/env python3
"""Fail when a GDS holds a shape on any layer of the stack above M7."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

TOP_METAL = "M7"


def read_stack(technology):
    text = Path(technology).read_text()

    # name to layer and datatype, from the stream layer map and the connectivity symbols
    numbers = {}
    for entry in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        numbers.setdefault(entry[0], set()).add((int(entry[1]), int(entry[2])))
    for name, layer, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)'</symbols>", text):
        numbers.setdefault(name, set()).add((int(layer), int(datatype)))

    # the layers above the top metal follow it in the chain of connections
    above = {}
    chain = [connection.split(",") for connection in re.findall(r"<connection>([^<]+)</connection>", text)]
    current = TOP_METAL
    while True:
        step = next((item for item in chain if len(item) == 3 and item[0].strip() == current), None)
        if not step:
            break
        via, upper = step[1].strip(), step[2].strip()
        for name in (via, upper):
            above[name] = {layer for key, pairs in numbers.items()
                           if key.split(".")[0] == name for layer, _ in pairs}
        current = upper
    return numbers, above


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/KLayout/asap7.lyt"),
                        help="the platform's KLayout technology, which holds the layer map")
    args = parser.parse_args()

    for path in (args.gds, args.technology):
        if not Path(path).is_file():
            print(f"FAIL: {path} does not exist")
            return 1
    numbers, above = read_stack(args.technology)
    if not above or not any(above.values()):
        print(f"FAIL: {args.technology} names no layer above {TOP_METAL}")
        return 1
    forbidden = {layer: name for name, layers in above.items() for layer in layers}
    names = {}
    for name, pairs in numbers.items():
        for pair in pairs:
            names.setdefault(pair, name)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: {args.gds} cannot be read: {error}")
        return 1

    print(f"gds {args.gds}, top cells {', '.join(cell.name for cell in layout.top_cells())}")
    print(f"layers above {TOP_METAL}: " + ", ".join(
        f"{name} ({'/'.join(str(layer) for layer in sorted(layers)) or 'no number'})" for name, layers in above.items()))
    print(f"{'layer':<10}{'name':<12}{'shapes':>10}{'cells':>8}")
    misses = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        holders = []
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                shapes += count
                holders.append(cell.name)
        if not shapes:
            continue
        name = names.get((info.layer, info.datatype), "")
        print(f"{info.layer}/{info.datatype:<7}{name:<12}{shapes:>10}{len(holders):>8}")
        if info.layer in forbidden:
            misses.append(f"{info.layer}/{info.datatype} ({forbidden[info.layer]}): {shapes} shapes in "
                          + ", ".join(holders[:5]) + (" and more" if len(holders) > 5 else ""))

    for miss in misses:
        print(f"above {TOP_METAL}: {miss}")
    if misses:
        print(f"FAIL: the GDS holds shapes on {len(misses)} layers above {TOP_METAL}")
        return 1
    print(f"PASS: no shape above {TOP_METAL}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
