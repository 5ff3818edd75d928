#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

STORES = ["h0", "h1", "c0", "c1", "c2", "c3", "l0", "l1"]
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
UTILIZATION = 0.62
PLAN_TOLERANCE = 0.005
PLACED_UTILIZATION_MAX = 0.70
MACRO_ORIENT = {0: "FN", 1: "N"}
SYNCHRONIZER = re.compile(r"(_sync|_reset)[./]stage[12]")
FLOW_FILES = ["flow/floorplan.tcl", "flow/grid.tcl", "flow/place.tcl"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", statement):
            components.append({"name": statement.split()[1], "master": statement.split()[2], "status": "UNPLACED"})

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name:
            pins.append({"name": name.group(1).replace("\\", ""), "layer": layer.group(1) if layer else None,
                         "x": int(place.group(1)) / units if place else None,
                         "y": int(place.group(2)) / units if place else None})

    wires = []
    for section_name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{section_name} \d+ ;(.*?)^END {section_name}", text, re.S | re.M)
        if not section:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?(?:\+ SHAPE \S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)(\S*)",
                                 section.group(1)):
            layer, points, via = match.groups()
            coordinates = []
            last = [0, 0]
            for point in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last[0] if point[0] == "*" else int(point[0])
                y = last[1] if point[1] == "*" else int(point[1])
                last = [x, y]
                coordinates.append((x / units, y / units))
            wires.append({"layer": layer, "points": coordinates, "via": via})
    return {"die": die, "components": components, "pins": pins, "wires": wires, "text": text}


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def edge_of(name):
    base = name.split("[")[0]
    if base.startswith(("tok_", "rpl_")):
        return "west"
    if base.startswith("byt_"):
        return "east"
    if base.startswith("axi_"):
        return "north"
    return "south"


def check(design, plan, sizes, flow_texts, tech_text):
    errors = []
    die = design["die"]
    keepout = plan["keepout"]
    core = plan["core"]

    # utilization outside the keep-out
    planned = plan["utilization_outside_keepout"]
    if abs(planned - UTILIZATION) > PLAN_TOLERANCE:
        errors.append(f"planned utilization {planned:.3f}, not {UTILIZATION}")
    free = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - keepout[0]) * (keepout[3] - core[1])
    area = 0.0
    for component in design["components"]:
        if component["master"] in sizes:
            width, height = sizes[component["master"]]
            area += width * height
        else:
            errors.append(f"no size for {component['master']}")
    placed = area / free
    if placed > PLACED_UTILIZATION_MAX:
        errors.append(f"placed utilization outside the keep-out {placed:.3f} over {PLACED_UTILIZATION_MAX}")

    # every instance placed, none in the keep-out
    for component in design["components"]:
        if component["status"] == "UNPLACED":
            errors.append(f"{component['name']} is not placed")
            continue
        width, height = sizes.get(component["master"], (0, 0))
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if overlaps(box, keepout):
            errors.append(f"{component['name']} lies in the keep-out")

    # no wire, via or pin in the keep-out
    for wire in design["wires"]:
        xs = [point[0] for point in wire["points"]]
        ys = [point[1] for point in wire["points"]]
        box = (min(xs), min(ys), max(xs), max(ys))
        if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
            errors.append(f"{wire['layer']} wire at {box[0]:.2f} {box[1]:.2f} lies in the keep-out")
        if wire["layer"] not in ALLOWED_LAYERS:
            errors.append(f"wire on {wire['layer']}")
    for pin in design["pins"]:
        if pin["x"] is not None and keepout[0] <= pin["x"] <= keepout[2] and keepout[1] <= pin["y"] <= keepout[3]:
            errors.append(f"pin {pin['name']} lies in the keep-out")

    # pin sides by prefix
    tolerance = 0.5
    for pin in design["pins"]:
        if pin["x"] is None:
            errors.append(f"pin {pin['name']} is not placed")
            continue
        edge = edge_of(pin["name"])
        at = {"west": abs(pin["x"] - die[0]) < tolerance, "east": abs(pin["x"] - die[2]) < tolerance,
              "south": abs(pin["y"] - die[1]) < tolerance, "north": abs(pin["y"] - die[3]) < tolerance}
        if not at[edge]:
            errors.append(f"pin {pin['name']} is not on the {edge} edge")
        if edge == "east" and pin["y"] < keepout[3]:
            errors.append(f"pin {pin['name']} is beside the keep-out")
        if pin["layer"] not in ALLOWED_LAYERS:
            errors.append(f"pin {pin['name']} on {pin['layer']}")

    # macros: store columns west to east, bank tiers bottom up, orientation by column
    macros = [c for c in design["components"] if c["master"] == "fakeram_256x128"]
    if len(macros) != 48:
        errors.append(f"{len(macros)} macros, not 48")
    slots = {}
    for macro in macros:
        match = re.search(r"u_store_(h0|h1|c0|c1|c2|c3|l0|l1)[^0-9]*([0-9]+)", macro["name"])
        if not match:
            errors.append(f"macro {macro['name']} belongs to no store")
            continue
        store, index = match.group(1), int(match.group(2))
        slots[(store, index)] = macro
        if macro["orient"] != MACRO_ORIENT[index % 2]:
            errors.append(f"macro {macro['name']} is {macro['orient']}, not {MACRO_ORIENT[index % 2]}")
        if macro["status"] not in ("FIXED", "FIRM"):
            errors.append(f"macro {macro['name']} is {macro['status']}")
        for value in (macro["x"], macro["y"]):
            if abs(value * 1000 - round(value * 1000)) > 1e-6:
                errors.append(f"macro {macro['name']} is off the manufacturing grid")
    for store_index, store in enumerate(STORES):
        for index in range(6):
            if (store, index) not in slots:
                errors.append(f"store {store} has no macro {index}")
                continue
            macro = slots[(store, index)]
            if index % 2 and (store, index - 1) in slots and macro["x"] <= slots[(store, index - 1)]["x"]:
                errors.append(f"macro {macro['name']} is not east of its pair")
            if index >= 2 and (store, index - 2) in slots and macro["y"] <= slots[(store, index - 2)]["y"]:
                errors.append(f"macro {macro['name']} is not above bank {index // 2 - 1}")
            if store_index and (STORES[store_index - 1], index) in slots:
                if macro["x"] <= slots[(STORES[store_index - 1], index)]["x"]:
                    errors.append(f"store {store} is not east of {STORES[store_index - 1]}")

    # scan: every flop but the synchronizers' is a scan flop
    plain = [c["name"] for c in design["components"]
             if re.match(r"DFF", c["master"]) and not SYNCHRONIZER.search(c["name"])]
    if plain:
        errors.append(f"{len(plain)} flops are not scan flops, for example {plain[0]}")

    # routing layers at most M7, in the technology and in the flow's settings
    routing = re.findall(r"LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", tech_text)
    if set(routing) - ALLOWED_LAYERS:
        errors.append(f"technology has routing layers {sorted(set(routing) - ALLOWED_LAYERS)}")
    for name, text in flow_texts.items():
        for layer in re.findall(r"\bM(\d+)\b", text):
            if int(layer) > 7:
                errors.append(f"{name} names M{layer}")
        for upper in re.findall(r"set_routing_layers.*?-signal\s+M\d+-M(\d+)", text):
            if int(upper) > 7:
                errors.append(f"{name} routes signals up to M{upper}")

    return errors, {"placed_utilization_outside_keepout": round(placed, 4), "planned_utilization": planned,
                    "macros": len(macros), "pins": len(design["pins"])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flow", action="append", default=[])
    arguments = parser.parse_args()

    import os
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = arguments.lef or [platform / "asap7sc7p5t_28_L_1x_220121a.lef", platform / "asap7sc7p5t_28_SL_1x_220121a.lef",
                             platform / "fakeram_256x128.lef"]
    flows = arguments.flow or FLOW_FILES
    design = read_def(arguments.def_file)
    plan = json.loads(Path(arguments.plan).read_text())
    errors, figures = check(design, plan, lef_sizes(lefs), {name: Path(name).read_text() for name in flows},
                            Path(arguments.tech_lef).read_text())
    for key, value in figures.items():
        print(f"{key} {value}")
    for error in errors[:50]:
        print(f"FAIL {error}")
    if len(errors) > 50:
        print(f"FAIL and {len(errors) - 50} more")
    print("floorplan check", "FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
