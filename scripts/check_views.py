#!/usr/bin/env python3
import argparse
import re
import sys

TOP_LAYER = 7
SUPPLIES = {"VDD", "VSS"}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cdfa")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--probe", default="byt_tvalid")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        sys.exit(f"{args.netlist}: no ports of {args.top}")
    print(f"{args.netlist}: {len(ports)} ports")

    faults = check_lef(args.lef, ports)
    for path in args.lib:
        faults += check_liberty(path, ports, args.probe)
    for fault in faults:
        print(fault)
    if faults:
        sys.exit(f"{len(faults)} faults in the views")


if __name__ == "__main__":
    main()
