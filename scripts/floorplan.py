#!/usr/bin/env python3
"""Outline, macro, pin, grid and feed-point plan of cdfa, written as Tcl for the layout stages."""

import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

# kit and macro
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_WIDTH = 16.72
MACRO_HEIGHT = 84.0
MACRO_COUNT = 48
MACRO_AREA = MACRO_COUNT * MACRO_WIDTH * MACRO_HEIGHT

# specification targets
UTILIZATION = 0.62
MAX_ASPECT = 1.25
KEEPOUT_WIDTH_SHARE = 0.18
KEEPOUT_HEIGHT_SHARE = 0.22
TIERS = 3
STORES = ["h0", "h1", "c0", "c1", "c2", "c3", "l0", "l1"]

# plan choices
CORE_MARGIN = 2.16
STORE_GAP = 0.432
TIER_GAP = 0.576
ROW_HALO = 1.08
MACRO_BASE_GAP = 1.08
TOP_MARGIN = 1.08
MIN_CHANNEL = 14.0 + 2 * ROW_HALO

# grid
FOLLOWPIN_WIDTH = 0.018
M5_STRAP = {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 0.3}
M6_STRAP = {"width": 0.288, "spacing": 0.096, "pitch": 5.4, "offset": 2.7}
M7_STRAP = {"width": 0.544, "spacing": 0.192, "pitch": 8.1, "offset": 4.05}
TRACKS = {"M6": {"pitch": 0.064, "wire": 0.032, "wide_spacing": 0.072},
          "M7": {"pitch": 0.064, "wire": 0.032, "wide_spacing": 0.072}}
MAX_TRACK_SHARE = 0.25
FEED_PITCH = 40.0

# pin layers by edge: horizontal wires leave the west and east edges, vertical ones the north and south
EDGE_LAYERS = {"west": ["M4", "M6"], "east": ["M4", "M6"], "north": ["M5", "M7"], "south": ["M5", "M7"]}

LIBERTY_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
                  "SIMPLE_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap(value, step, up=False):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 6)


def cell_areas(lib_dir):
    areas = {}
    for vt in ["LVT", "SLVT", "RVT"]:
        for group in LIBERTY_GROUPS:
            path = Path(lib_dir) / ("asap7sc7p5t_" + group.format(vt=vt))
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                name = None
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        name = match.group(1)
                        continue
                    match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                    if match and name:
                        areas[name] = float(match.group(1))
                        name = None
    return areas


def netlist_cells(netlist):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def standard_cell_area(netlist, lib_dir):
    areas = cell_areas(lib_dir)
    cells = netlist_cells(netlist)
    area = 0.0
    swapped = 0
    count = 0
    slvt = 0
    for name, number in cells.items():
        if name.startswith("fakeram"):
            continue
        if name not in areas:
            raise SystemExit(f"floorplan: no area for cell {name}")
        base, _, flavour = name.rpartition("_ASAP7_75t_")
        if base in SCAN_SWAP:
            name = f"{SCAN_SWAP[base]}_ASAP7_75t_{flavour}"
            swapped += number
        area += areas[name] * number
        count += number
        if flavour == "SL":
            slvt += number
    return area, count, swapped, slvt


def outline(cell_area):
    outside = (cell_area + MACRO_AREA) / UTILIZATION
    core_area = outside / (1 - KEEPOUT_WIDTH_SHARE * KEEPOUT_HEIGHT_SHARE)
    stack = TIERS * MACRO_HEIGHT + (TIERS - 1) * TIER_GAP + MACRO_BASE_GAP + TOP_MARGIN
    least_height = stack / (1 - KEEPOUT_HEIGHT_SHARE)
    height = max(least_height, math.sqrt(core_area / MAX_ASPECT))
    height = snap(height, ROW_HEIGHT * 4, up=True)
    width = snap(core_area / height, SITE_WIDTH * 4, up=True)
    return {"outside_area_um2": round(outside, 1), "core_area_um2": round(width * height, 1),
            "least_height_um": round(least_height, 2), "core_width_um": width, "core_height_um": height,
            "aspect_ratio": round(width / height, 4)}


def plan(cell_area, cell_count, swapped, slvt):
    shape = outline(cell_area)
    width = shape["core_width_um"]
    height = shape["core_height_um"]
    core_x = CORE_MARGIN
    core_y = CORE_MARGIN
    die = [0.0, 0.0, round(width + 2 * CORE_MARGIN, 4), round(height + 2 * CORE_MARGIN, 4)]
    core = [core_x, core_y, round(core_x + width, 4), round(core_y + height, 4)]

    keepout_width = snap(KEEPOUT_WIDTH_SHARE * width, SITE_WIDTH, up=True)
    keepout_height = snap(KEEPOUT_HEIGHT_SHARE * height, ROW_HEIGHT, up=True)
    keepout = [round(core[2] - keepout_width, 4), die[1], die[2], round(core_y + keepout_height, 4)]

    channel = (width - 2 * len(STORES) * MACRO_WIDTH - (len(STORES) - 1) * STORE_GAP) / len(STORES)
    channel = snap(channel, 0.048)
    store_pitch = 2 * MACRO_WIDTH + channel + STORE_GAP
    base_y = snap(keepout[3] + MACRO_BASE_GAP, 0.048, up=True)
    tier_pitch = snap(MACRO_HEIGHT + TIER_GAP, 0.048, up=True)

    macros = []
    for store_index, store in enumerate(STORES):
        west = snap(core_x + store_index * store_pitch, 0.048)
        east = snap(west + MACRO_WIDTH + channel, 0.048)
        for bank in range(TIERS):
            y = round(base_y + bank * tier_pitch, 4)
            macros.append({"store": store, "index": 2 * bank, "x": west, "y": y, "orient": "MY"})
            macros.append({"store": store, "index": 2 * bank + 1, "x": east, "y": y, "orient": "R0"})
    top = max(macro["y"] for macro in macros) + MACRO_HEIGHT
    if top > core[3]:
        raise SystemExit(f"floorplan: macro tiers end at {top:.2f}, above the core top {core[3]:.2f}")
    if macros[-1]["x"] + MACRO_WIDTH > core[2] + 1e-6:
        raise SystemExit("floorplan: macro columns do not fit the width")

    channels = {store: [round(m["x"] + MACRO_WIDTH, 4), round(m["x"] + MACRO_WIDTH + channel, 4)]
                for m in macros if m["index"] == 0 for store in [m["store"]]}

    return {"cells": {"standard_cell_area_um2": round(cell_area, 1), "standard_cells": cell_count,
                      "scan_swapped_flops": swapped, "slvt_cells": slvt,
                      "slvt_share": round(slvt / cell_count, 4) if cell_count else 0.0,
                      "macro_area_um2": round(MACRO_AREA, 2)},
            "outline": shape, "die": die, "core": core, "keepout": keepout,
            "channel_um": channel, "store_gap_um": STORE_GAP, "tier_gap_um": round(tier_pitch - MACRO_HEIGHT, 4),
            "row_halo_um": ROW_HALO, "macros": macros, "channels": channels,
            "utilization_outside_keepout": round((cell_area + MACRO_AREA) /
                                                 (width * height - (keepout[2] - keepout[0] - CORE_MARGIN) *
                                                  (keepout[3] - core_y)), 4)}


def port_list(netlist):
    ports = []
    with open(netlist) as handle:
        text = handle.read()
    for direction, rng, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((f"{name}[{bit}]", direction))
            else:
                ports.append((name, direction))
    return ports


def edge_of(port):
    name = port.split("[")[0]
    if name.startswith(("tok_", "rpl_")):
        return "west"
    if name.startswith("byt_"):
        return "east"
    if name.startswith("axi_"):
        return "north"
    return "south"


def bit_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def spread(names, low, high, step_grid):
    count = len(names)
    pitch = (high - low) / count
    positions = [snap(low + pitch * (index + 0.5), step_grid) for index in range(count)]
    return positions, pitch


def pins(layout, ports):
    die = layout["die"]
    keepout = layout["keepout"]
    core = layout["core"]
    groups = {"west": [], "east": [], "north": [], "south": []}
    for name, _ in ports:
        groups[edge_of(name)].append(name)

    placed = []
    summary = {}

    # west: tokens and replay over the south band and the first tier
    west = sorted(groups["west"], key=lambda p: (not p.startswith("tok_"), bit_key(p)))
    positions, pitch = spread(west, core[1] + 2.0, layout["macros"][2]["y"], 0.192)
    for index, (name, y) in enumerate(zip(west, positions)):
        placed.append((name, EDGE_LAYERS["west"][index % 2], die[0], y))
    summary["west"] = (len(west), pitch)

    # east: bytes above the keep-out
    east = sorted(groups["east"], key=bit_key)
    positions, pitch = spread(east, keepout[3] + 4.0, core[3] - 4.0, 0.192)
    for index, (name, y) in enumerate(zip(east, positions)):
        placed.append((name, EDGE_LAYERS["east"][index % 2], die[2], y))
    summary["east"] = (len(east), pitch)

    # north: the AXI port over the candidate stores, from the C0 channel to the C3 channel
    north = sorted(groups["north"], key=bit_key)
    left = layout["channels"]["c0"][0] - MACRO_WIDTH
    right = layout["channels"]["c3"][1] + MACRO_WIDTH
    positions, pitch = spread(north, left, right, 0.192)
    for index, (name, x) in enumerate(zip(north, positions)):
        placed.append((name, EDGE_LAYERS["north"][index % 2], x, die[3]))
    summary["north"] = (len(north), pitch)

    # south: register port and its clock to the west, the core clock and reset at the middle, scan beside them,
    # all west of the keep-out
    order = {"apb": 0, "presetn": 1, "pclk": 2, "scan": 3, "test": 3}
    clocks = [name for name in ("clk", "rst_n") if name in groups["south"]]
    south = sorted((p for p in groups["south"] if p not in clocks),
                   key=lambda p: (order.get(p.split("_")[0].split("[")[0], 4), bit_key(p)))
    low, high = core[0] + 4.0, keepout[0] - 4.0
    middle = round(len(south) * ((die[0] + die[2]) / 2 - low) / (high - low))
    south[middle:middle] = clocks
    positions, pitch = spread(south, low, high, 0.192)
    for index, (name, x) in enumerate(zip(south, positions)):
        placed.append((name, EDGE_LAYERS["south"][index % 2], x, die[1]))
    summary["south"] = (len(south), pitch)
    return placed, {edge: {"pins": count, "pitch_um": round(pitch, 3)} for edge, (count, pitch) in summary.items()}


def track_share(layer, strap, span):
    tracks = TRACKS[layer]
    reach = strap["width"] / 2 + tracks["wide_spacing"] + tracks["wire"] / 2
    total = int(span / tracks["pitch"])
    blocked = 0
    for index in range(total):
        position = index * tracks["pitch"] + tracks["pitch"] / 2
        for net_offset in (0.0, strap["width"] + strap["spacing"]):
            phase = (position - strap["offset"] - net_offset) % strap["pitch"]
            distance = min(phase, strap["pitch"] - phase)
            if distance < reach:
                blocked += 1
                break
    return round(blocked / total, 4)


def feed_points(layout):
    core = layout["core"]
    keepout = layout["keepout"]
    strap = M7_STRAP
    points = {"VDD": [], "VSS": []}
    for net, shift in (("VDD", 0.0), ("VSS", FEED_PITCH / 2)):
        net_offset = 0.0 if net == "VDD" else strap["width"] + strap["spacing"]
        x = core[0] + FEED_PITCH / 2 + shift / 2
        while x < core[2] - 1.0:
            count = round((x - core[0] - strap["offset"] - net_offset) / strap["pitch"])
            strap_x = round(core[0] + strap["offset"] + net_offset + count * strap["pitch"] + strap["width"] / 2, 3)
            y = core[1] + FEED_PITCH / 2 + shift
            while y < core[3] - 1.0:
                inside = keepout[0] - 1.0 <= strap_x <= keepout[2] and y <= keepout[3] + 1.0
                if core[0] < strap_x < core[2] and not inside:
                    points[net].append(["M7", strap_x, round(y, 3)])
                y += FEED_PITCH
            x += FEED_PITCH
    return points


def write_tcl(layout, placed, path):
    die = layout["die"]
    core = layout["core"]
    keepout = layout["keepout"]
    lines = [f"set die_area {{{' '.join(map(str, die))}}}",
             f"set core_area {{{' '.join(map(str, core))}}}",
             f"set keepout {{{' '.join(map(str, keepout))}}}",
             f"set row_halo {ROW_HALO}",
             "set macro_plan {"]
    for macro in layout["macros"]:
        lines.append(f"    {{{macro['store']} {macro['index']} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines.append("}")
    lines.append("set pin_plan {")
    for name, layer, x, y in placed:
        lines.append(f"    {{{{{name}}} {layer} {x} {y}}}")
    lines.append("}")
    for layer, strap in (("m5", M5_STRAP), ("m6", M6_STRAP), ("m7", M7_STRAP)):
        for key, value in strap.items():
            lines.append(f"set {layer}_{key} {value}")
    lines.append(f"set followpin_width {FOLLOWPIN_WIDTH}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_sources(points, path):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-area", type=float, help="plan for this standard-cell area instead of the netlist's")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    cell_area, cell_count, swapped, slvt = standard_cell_area(arguments.netlist, arguments.lib_dir)
    if arguments.cell_area:
        cell_area = arguments.cell_area
    layout = plan(cell_area, cell_count, swapped, slvt)
    placed, pin_summary = pins(layout, port_list(arguments.netlist))
    layout["pins"] = pin_summary
    core = layout["core"]
    layout["grid"] = {"M6_track_share": track_share("M6", M6_STRAP, core[3] - core[1]),
                      "M7_track_share": track_share("M7", M7_STRAP, core[2] - core[0]),
                      "M5": M5_STRAP, "M6": M6_STRAP, "M7": M7_STRAP}
    points = feed_points(layout)
    layout["feed_points"] = {net: len(entries) for net, entries in points.items()}

    for layer in ("M6", "M7"):
        if layout["grid"][f"{layer}_track_share"] > MAX_TRACK_SHARE:
            raise SystemExit(f"floorplan: straps take {layout['grid'][layer + '_track_share']:.1%} of {layer}")
    if layout["outline"]["aspect_ratio"] > MAX_ASPECT:
        raise SystemExit("floorplan: aspect ratio over the limit")
    if layout["channel_um"] < MIN_CHANNEL:
        raise SystemExit(f"floorplan: channel of {layout['channel_um']} um leaves rows under 14 um")

    write_tcl(layout, placed, out / "plan.tcl")
    write_sources(points, out / "power_sources.toml")
    (out / "plan.json").write_text(json.dumps(layout, indent=1) + "\n")
    print(json.dumps({key: layout[key] for key in ("cells", "outline", "keepout", "channel_um", "pins", "grid",
                                                   "feed_points", "utilization_outside_keepout")}, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
