#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or a DEF, held to the specification's Vt mix."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SHARE_MAX = 0.25
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_([A-Z]+)$")

# physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M | re.S):
        yield match.group(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--max-share", type=float, default=SLVT_SHARE_MAX)
    args = parser.parse_args()

    path = Path(args.design)
    if not path.is_file():
        print(f"FAIL: {path} does not exist")
        return 1
    text = path.read_text()
    is_def = path.suffix.lower() == ".def" or re.search(r"^DESIGN\s+\S+\s*;", text, re.M)
    try:
        masters = list(def_masters(text) if is_def else netlist_masters(text))
    except ValueError as error:
        print(f"FAIL: {path}: {error}")
        return 1

    flavours = Counter()
    other = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
        elif not match:
            other[master] += 1

    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL: {path} holds no standard cell")
        return 1

    share = flavours["SL"] / cells
    print(f"design {path}")
    print(f"{'vt':<6}{'cells':>10}{'share':>9}")
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour:<6}{count:>10}{count / cells:>9.1%}")
    print(f"{'all':<6}{cells:>10}")
    for master, count in sorted(other.items()):
        if master not in ("module", "endmodule", "input", "output", "wire", "assign"):
            print(f"not counted: {count} x {master}")

    verdict = "PASS" if share <= args.max_share else "FAIL"
    print(f"{verdict}: SLVT share {share:.1%} against at most {args.max_share:.0%}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
