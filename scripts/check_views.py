#!/usr/bin/env python3
import argparse
import re
import sys

TOP_LAYER = 7
SUPPLIES = {"VDD", "VSS"}
PHYSICAL = ("TAPCELL", "DECAP", "FILLER")
UNTIMED = 1e29

TOLERANCE = 0.5
MODEL_LIMIT = 5.0

# The resets are bounded by set_max_delay -ignore_clock_latency. The model folds the clock latency into its arcs,
# so that bound gains the latency there and is only reported.
LATENCY_FREE = {"rst_n", "presetn"}


def netlist_ports(path, top):
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {top} "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            names = [name.strip() for name in match.group(4).split(",")]
            if match.group(2) is None:
                ports.update(names)
                continue
            high, low = int(match.group(2)), int(match.group(3))
            for name in names:
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
    return ports


def layer_above_top(name):
    # M8, M9 and their vias V7 and V8, and the pad layer
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        level = int(match.group(2))
        return level > TOP_LAYER if match.group(1) == "M" else level >= TOP_LAYER
    return name.lower() == "pad"


def check_lef(path, ports):
    faults = []
    pins = set()
    layers = set()
    obstruction_layers = set()
    in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pins.add(words[1])
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "LAYER":
                layers.add(words[1])
                if in_obstruction:
                    obstruction_layers.add(words[1])
            elif words[0] == "LAYERS":
                layers.update(word for word in words[1:] if word != ";")
    for name in sorted(layers):
        if layer_above_top(name):
            faults.append(f"{path}: layer {name} is above M{TOP_LAYER}")
    metals = {f"M{level}" for level in range(1, TOP_LAYER + 1)}
    for name in sorted(metals - obstruction_layers):
        faults.append(f"{path}: no obstruction on {name}")
    for name in sorted(ports - pins):
        faults.append(f"{path}: port {name} has no pin")
    for name in sorted(pins - ports - SUPPLIES):
        faults.append(f"{path}: pin {name} is no port of the netlist")
    print(f"{path}: {len(pins)} pins, obstructions on {' '.join(sorted(obstruction_layers))}")
    return faults


def check_liberty(path, ports, probe):
    with open(path) as liberty:
        text = liberty.read()
    faults = []
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text))
    arcs = len(re.findall(r"\btiming\s*\(\s*\)", text))
    for name in sorted(ports - pins):
        faults.append(f"{path}: port {name} has no pin")
    for name in sorted(pins - ports):
        faults.append(f"{path}: pin {name} is no port of the netlist")
    summary = f"{path}: {len(pins)} pins, {arcs} timing groups"
    group = re.search(r'\bpin\s*\(\s*"?' + re.escape(probe) + r'"?\s*\)\s*\{', text)
    if group:
        # groups with an sdf_cond hold the early times, the others the late ones
        end = text.find("\n    pin(", group.end())
        times = {}
        for arc in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)cell_rise[^{]*\{\s*values\s*\(\s*\"([-0-9.eE]+)",
                               text[group.end():end], re.S):
            if "rising_edge" in arc.group(1):
                times.setdefault("early" if "sdf_cond" in arc.group(1) else "late", float(arc.group(2)))
        summary += ", " + probe + " clock-to-output " + \
            " ".join(f"{side} {times[side]:.1f}" for side in ("late", "early") if side in times) + " ps"
    print(summary)
    return faults


def check_physical(path, logical, ports, top):
    faults = []
    physical_ports = netlist_ports(path, top)
    for name in sorted(ports - physical_ports):
        faults.append(f"{path}: port {name} is missing")
    for name in sorted(physical_ports - ports - SUPPLIES):
        faults.append(f"{path}: port {name} is no port of {logical}")
    for name in sorted(SUPPLIES - physical_ports):
        faults.append(f"{path}: supply {name} has no port")
    counts = {}
    for netlist in (logical, path):
        with open(netlist) as text:
            counts[netlist] = {kind: 0 for kind in PHYSICAL}
            for line in text:
                match = re.match(r"\s*(TAPCELL|DECAP|FILLER)\w*\s", line)
                if match:
                    counts[netlist][match.group(1)] += 1
    for kind in PHYSICAL:
        if counts[logical][kind]:
            faults.append(f"{logical}: {counts[logical][kind]} {kind} instances in the netlist without physical cells")
        if not counts[path][kind]:
            faults.append(f"{path}: no {kind} instance")
    print(f"{path}: " + ", ".join(f"{counts[path][kind]} {kind}" for kind in PHYSICAL))
    return faults


def read_table(path):
    """Worst setup and hold, each port's direction, setup and hold slack (None where untimed), and the
    early and late clock arrival of each reference register."""
    table = {"worst": None, "ports": {}, "references": {}, "misses": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        table["misses"].append(str(error))
        return table
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "worst" and len(words) == 3:
            table["worst"] = (float(words[1]), float(words[2]))
        elif words[0] == "port" and len(words) == 5:
            slack = tuple(None if abs(float(word)) >= UNTIMED else float(word) for word in words[3:5])
            table["ports"][words[1]] = (words[2],) + slack
        elif words[0] == "reference" and len(words) == 4:
            table["references"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "miss":
            table["misses"].append(line.strip())
        else:
            table["misses"].append(f"unparsed line: {line.strip()}")
    if table["worst"] is None or not table["ports"]:
        table["misses"].append("no slack in the table")
    return table


def compare(reference, other, label, skip=()):
    """Each port's setup and hold slack on the other side minus the reference side, clocks aside."""
    faults = []
    differences = []
    for name in sorted(reference["ports"].keys() | other["ports"].keys()):
        if name in skip:
            continue
        first = reference["ports"].get(name)
        second = other["ports"].get(name)
        if not first or not second:
            faults.append(f"{label}: port {name} is on one side only")
            continue
        if "clock" in (first[0], second[0]):
            continue
        for side, kind in ((1, "setup"), (2, "hold")):
            if (first[side] is None) != (second[side] is None):
                faults.append(f"{label}: {kind} of port {name} is timed on one side only ({first[side]}, {second[side]})")
            elif first[side] is not None:
                differences.append((second[side] - first[side], kind, name))
    return differences, faults


def worst_port(table, side, skip=()):
    return min(value[side] for name, value in table["ports"].items()
               if value[0] != "clock" and value[side] is not None and name not in skip)


def largest(differences, kind):
    found = [item for item in differences if item[1] == kind]
    return min(found, key=lambda item: (-abs(item[0]), item[2])) if found else (0.0, kind, "-")


def check_tables(folder, cases):
    faults = []

    # hand-off SDC on the views against the mode's SDC on the block, corner by corner
    print("\nWorst slack (ps) of the block under the mode's SDC, then of the views under the hand-off SDC,"
          " and the largest port difference (hand-off minus own)")
    print(f"{'case':<15}{'setup':>20}{'hold':>20}   {'setup difference':<36}{'hold difference':<36}{'bound':>6}")
    for case in cases:
        own = read_table(f"{folder}/own_{case}.ports")
        handoff = read_table(f"{folder}/handoff_{case}.ports")
        misses = [f"{folder}/own_{case}.ports: {miss}" for miss in own["misses"]] + \
                 [f"{folder}/handoff_{case}.ports: {miss}" for miss in handoff["misses"]]
        if not own["references"]:
            misses.append(f"{folder}/own_{case}.ports: no reference register")
        if misses:
            faults += misses
            continue
        differences, found = compare(own, handoff, case)
        faults += found

        # A resolved delay loses the reconvergence credit that the reference register shares with the launching
        # one, so the hand-off side may be tighter by up to that register's early to late spread, never looser.
        bound = max(late - early for early, late in own["references"].values())
        for delta, kind, name in differences:
            if delta > TOLERANCE or delta < -bound - TOLERANCE:
                faults.append(f"{case}: {kind} slack of port {name} differs by {delta:+.1f} ps, outside "
                              f"-{bound:.1f} to +{TOLERANCE} ps")
        for side, kind in enumerate(("setup", "hold")):
            if abs(handoff["worst"][side] - own["worst"][side]) > bound + TOLERANCE:
                faults.append(f"{case}: worst {kind} {handoff['worst'][side]:.1f} ps against {own['worst'][side]:.1f} ps")
        cells = [f"{own['worst'][side]:9.1f}{handoff['worst'][side]:9.1f}" for side in (0, 1)]
        cells += [f"{delta:+7.1f} {name}" for delta, _, name in (largest(differences, kind) for kind in ("setup", "hold"))]
        print(f"{case:<15}{cells[0]:>20}{cells[1]:>20}   {cells[2]:<36}{cells[3]:<36}{-bound:6.1f}")

    # the Liberty model against the netlist, in mode func with the scan ports free
    print("\nWorst port slack (ps) of the netlist, then of the Liberty model, and the largest port difference"
          " (model minus netlist)")
    print(f"{'corner':<15}{'setup':>20}{'hold':>20}   {'setup difference':<36}{'hold difference':<36}")
    corners = [corner for corner in ("slow", "typical", "fast") if any(case.endswith(corner) for case in cases)]
    for corner in corners:
        flat = read_table(f"{folder}/flat_{corner}.ports")
        model = read_table(f"{folder}/model_{corner}.ports")
        misses = [f"{folder}/flat_{corner}.ports: {miss}" for miss in flat["misses"]] + \
                 [f"{folder}/model_{corner}.ports: {miss}" for miss in model["misses"]]
        if misses:
            faults += misses
            continue
        differences, found = compare(flat, model, corner, skip=LATENCY_FREE)
        faults += found
        for delta, kind, name in differences:
            if abs(delta) > MODEL_LIMIT:
                faults.append(f"{corner}: model {kind} slack of port {name} differs by {delta:+.1f} ps, over {MODEL_LIMIT} ps")
        cells = [f"{worst_port(flat, side, LATENCY_FREE):9.1f}{worst_port(model, side, LATENCY_FREE):9.1f}" for side in (1, 2)]
        cells += [f"{delta:+7.1f} {name}" for delta, _, name in (largest(differences, kind) for kind in ("setup", "hold"))]
        print(f"{corner:<15}{cells[0]:>20}{cells[1]:>20}   {cells[2]:<36}{cells[3]:<36}")
        for name in sorted(LATENCY_FREE):
            values = [table["ports"].get(name, ("", None, None))[1] for table in (flat, model)]
            if None in values:
                faults.append(f"{corner}: no setup slack of {name}")
            else:
                print(f"{'':<15}{name}: setup {values[0]:.1f} ps on the netlist, {values[1]:.1f} ps on the model")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cdfa")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--probe", default="byt_tvalid")
    parser.add_argument("--physical", help="the netlist with taps, fill and decaps")
    parser.add_argument("--tables", help="folder of the port slack tables")
    parser.add_argument("--case", action="append", default=[], help="MODE_CORNER of a hand-off SDC")
    args = parser.parse_args()
    if args.tables and not args.case:
        parser.error("--tables needs at least one --case")

    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        sys.exit(f"{args.netlist}: no ports of {args.top}")
    print(f"{args.netlist}: {len(ports)} ports")

    faults = check_lef(args.lef, ports)
    for path in args.lib:
        faults += check_liberty(path, ports, args.probe)
    if args.physical:
        faults += check_physical(args.physical, args.netlist, ports, args.top)
    if args.tables:
        faults += check_tables(args.tables, args.case)
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"{len(faults)} faults in the views")


if __name__ == "__main__":
    main()
