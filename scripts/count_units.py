#!/usr/bin/env python3
"""Cells of cdfa by unit in the synthesized and the routed netlist, written as a reStructuredText table."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
DEFAULT_LEFS = [PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef", PLATFORM / "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
                PLATFORM / "lef/fakeram_256x128.lef"]

# planned cells a unit at S = 8; a group's figure covers its parts
SLICES = 8
UNITS = [
    ("Token intake", r"u_token_in\.", 1000),
    ("Context mappers (token and replay)", r"(u_token_map|u_replay_in\.u_replay_map)\.", 1000),
    ("Histogram", r"u_histogram\.", 7000),
    ("Score slices (8)", r"u_cost_engine\.g_set\[\d+\]\.g_slice\[\d+\]\.", 1150 * SLICES),
    ("Cost engine without its slices", r"u_cost_engine\.", 1500),
    ("Lane row caches", r"u_lane[01]\.u_cache\.", None),
    ("Lane range coders", r"u_lane[01]\.u_coder\.", None),
    ("Lane byte packing", r"u_lane[01]\.u_bytes\.", None),
    ("Replay intake", r"u_replay_in\.", 800),
    ("Byte output", r"u_byte_out\.", 800),
    ("Context store control", r"u_context_store\.", 1200),
    ("AXI4 manager", r"u_axi_manager\.", 2500),
    ("Registers and crossings", r"(u_apb_regs|u_apb_reset|u_core_reset)\.", 2000),
    ("Frame control", r"u_frame_ctrl\.", 800),
    ("Histogram stores H0 and H1", r"u_store_h[01]\.", None),
    ("Candidate stores C0 to C3", r"u_store_c[0-3]\.", None),
    ("Lane stores L0 and L1", r"u_store_l[01]\.", None),
]
GROUPS = {"Lane row caches": ("Lanes (2)", 9000 * 2, ["Lane row caches", "Lane range coders", "Lane byte packing"]),
          "Histogram stores H0 and H1": ("Stores (8), without macros", 600 * 8,
                                         ["Histogram stores H0 and H1", "Candidate stores C0 to C3",
                                          "Lane stores L0 and L1"])}
TOP_LEVEL = "Port logic at the top level"
UNATTRIBUTED = "Logic that drives nothing"

# cells that the layout adds, by their name prefixes
LAYOUT_KINDS = [
    ("Repair buffers and remapped gates", r"(rebuffer|remap|load_slew|input|output|split|wire|max_length|max_cap)\d+$"),
    ("Hold buffers", r"hold\d+$"),
    ("Port buffers of the ECO stage", r"port_(in_)?buffer\d+$"),
    ("Clock tree buffers", r"(clkbuf|clk_)\w*$"),
    ("Clock gate copies", r".*\.u_icg_\w+$"),
]
MACROS = "SRAM macros"
TIES = "Tie cells"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*output\s+(\[\d+:\d+\]\s*)?([^;]+);", re.M)


def output_pins(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1]
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and fields[1].startswith("OUTPUT") and macro:
                outputs[macro].add(pin)
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, outputs):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master not in outputs:
            raise SystemExit(f"count_units: no LEF pins for {master} ({plain(name)})")
        name = plain(name)
        cells[name] = master
        for pin, connection in PIN.findall(pins):
            for net in connection.strip("{} ").split(","):
                net = plain(net.strip())
                if not net or "'" in net:
                    continue
                if pin in outputs[master]:
                    drivers.setdefault(net, []).append(name)
                else:
                    loads[net].append(name)
    ports = set()
    for width, names in PORT.findall(text):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, width.strip()[1:-1].split(":"))
                ports.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            elif port:
                ports.add(port)
    return cells, drivers, loads, ports


def unit_of_name(name):
    for unit, pattern, _ in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def classify(cells):
    """Kind of each cell by name and master; None marks logic to be placed by its fan-out."""
    kinds = {}
    for name, master in cells.items():
        if master.startswith("fakeram"):
            kinds[name] = MACROS
            continue
        kind = next((label for label, pattern in LAYOUT_KINDS if re.match(pattern, name)), None)
        if kind is None and master.startswith("TIE"):
            kind = TIES
        if kind is None and "." in name:
            kind = unit_of_name(name)
            if kind is None:
                raise SystemExit(f"count_units: {name} is in no unit")
        if kind is None and not re.match(r"_\d+_$", name):
            raise SystemExit(f"count_units: {name} ({master}) has no known prefix")
        kinds[name] = kind
    return kinds


def attribute(cells, kinds, drivers, loads, ports):
    """Give each unnamed cell the unit that most of its fan-out reaches, through buffers and unnamed logic."""
    named = {unit for unit, _, _ in UNITS}
    fanout = defaultdict(list)
    for net, names in drivers.items():
        for name in names:
            fanout[name].append(net)
    share = {}
    result = {}

    def sinks_of(name):
        votes = Counter()
        for net in fanout[name]:
            if net in ports:
                votes[TOP_LEVEL] += 1
            for load in loads.get(net, []):
                kind = kinds[load]
                if kind in named:
                    votes[kind] += 1
                elif kind == MACROS:
                    votes[unit_of_name(load)] += 1
                elif load in share:
                    votes.update(share[load])
                else:
                    yield load
        yield votes

    for start in [name for name, kind in kinds.items() if kind is None or kind.startswith(("Repair", "Hold"))]:
        if start in share:
            continue
        stack = [(start, sinks_of(start), Counter())]
        active = {start}
        while stack:
            name, pending, total = stack[-1]
            item = next(pending)
            if isinstance(item, Counter):
                total.update(item)
                weight = sum(total.values())
                share[name] = Counter({unit: count / weight for unit, count in total.items()}) if weight else Counter()
                stack.pop()
                active.discard(name)
                if stack:
                    stack[-1][2].update(share[name])
            elif item not in active and item not in share:
                active.add(item)
                stack.append((item, sinks_of(item), Counter()))
            elif item in share:
                total.update(share[item])
    for name, kind in kinds.items():
        if kind is None:
            votes = share.get(name, Counter())
            result[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else UNATTRIBUTED
        else:
            result[name] = kind
    return result


def count(path, outputs):
    cells, drivers, loads, ports = read_netlist(path, outputs)
    kinds = attribute(cells, classify(cells), drivers, loads, ports)
    totals = Counter(kinds.values())
    registers = Counter()
    gates = Counter()
    for name, master in cells.items():
        if re.match(r"(S?DFF|SDFH|DHL|DLL)", master):
            registers[kinds[name]] += 1
        elif master.startswith("ICG") and kinds[name] not in [label for label, _ in LAYOUT_KINDS]:
            gates[kinds[name]] += 1
    return totals, registers, gates, len(cells)


def table(synthesized, routed):
    synth_totals, registers, gates, synth_cells = synthesized
    routed_totals, _, _, routed_cells = routed
    rows = []
    for unit, _, planned in UNITS:
        if unit in GROUPS:
            label, group_planned, parts = GROUPS[unit]
            rows.append((label, f"{group_planned:,}", sum(synth_totals[part] for part in parts),
                         sum(registers[part] for part in parts), sum(gates[part] for part in parts),
                         sum(routed_totals[part] for part in parts)))
        plan_text = f"{planned:,}" if planned else ""
        label = f"of which {unit[0].lower()}{unit[1:]}" if planned is None else unit
        rows.append((label, plan_text, synth_totals[unit], registers[unit], gates[unit], routed_totals[unit]))
    planned_total = sum(planned for _, _, planned in UNITS if planned) + sum(group[1] for group in GROUPS.values())
    for label in (TOP_LEVEL, UNATTRIBUTED, TIES, MACROS):
        if synth_totals[label] or routed_totals[label]:
            rows.append((label, "48" if label == MACROS else "", synth_totals[label], registers[label], gates[label],
                         routed_totals[label]))
    for label, _ in LAYOUT_KINDS:
        rows.append((label, "", synth_totals[label], 0, 0, routed_totals[label]))
    rows.append(("Total", f"{planned_total + 48:,}", synth_cells, sum(registers.values()), sum(gates.values()),
                 routed_cells))
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Cells", "     - Planned", "     - Synthesized", "     - Registers", "     - Clock gates",
             "     - Routed"]
    for label, planned, *numbers in rows:
        lines.append(f"   * - {label}")
        lines.append(f"     - {planned}".rstrip())
        lines.extend(f"     - {number:,}" for number in numbers)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist, without taps and fill")
    parser.add_argument("--lef", action="append", help="cell LEF for pin directions (the kit's by default)")
    parser.add_argument("--out", help="file for the table, else standard output")
    arguments = parser.parse_args()

    for path in [arguments.synth, arguments.routed] + (arguments.lef or DEFAULT_LEFS):
        if not Path(path).is_file():
            print(f"count_units: {path} does not exist", file=sys.stderr)
            return 1
    outputs = output_pins(arguments.lef or DEFAULT_LEFS)
    text = table(count(arguments.synth, outputs), count(arguments.routed, outputs))
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
