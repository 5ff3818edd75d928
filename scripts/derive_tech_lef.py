#!/usr/bin/env python3
"""Derive the seven-layer ASAP7 technology LEF (M1 to M7) from the kit's nine-layer one."""

import argparse
import re
import sys

# V7 to V9 are the cuts onto M8 and M9, and Pad is reached only through V9 from M9
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)(.*)$")
LAYER_REFERENCE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def split_blocks(lines):
    """Yield (kind, name, lines) for top-level blocks and (None, None, [line]) for the rest."""
    index = 0
    while index < len(lines):
        line = lines[index]
        match = BLOCK_START.match(line)
        if match and not line.rstrip().endswith(";"):
            kind, name = match.group(1), match.group(2)
            end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
            stop = index + 1
            while stop < len(lines) and not end.match(lines[stop]):
                stop += 1
            yield kind, name, lines[index:stop + 1]
            index = stop + 1
        else:
            yield None, None, [line]
            index += 1


def touches_removed(block):
    for line in block[1:]:
        match = LAYER_REFERENCE.match(line)
        if match and match.group(1) in REMOVED_LAYERS:
            return True
    return False


def derive(text):
    kept = []
    removed = []
    for kind, name, block in split_blocks(text.splitlines(keepends=True)):
        if kind == "LAYER" and name in REMOVED_LAYERS:
            removed.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE") and touches_removed(block):
            removed.append(f"{kind} {name}")
            continue
        kept.extend(block)
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text, removed = derive(handle.read())
    with open(arguments.output, "w") as handle:
        handle.write(text)
    for item in removed:
        print(f"removed {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
