#!/usr/bin/env python3
"""Trace the scan chains of a layout netlist from scan_in to scan_out and hold them to the plan."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SHARE_MARGIN = 0.10
SYNCHRONIZER = re.compile(r"(_sync|_reset)[./]stage[12]")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    masters, drivers, loads, pins_of = {}, {}, defaultdict(list), {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if master in {"module", "input", "output", "wire"}:
            continue
        name = plain(name)
        masters[name] = master
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        pins_of[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return masters, drivers, loads, pins_of


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
        elif fields and current is not None:
            chains[current]["flops"].append(fields[0].replace("\\", ""))
    return chains


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master) is not None


def trace(index, masters, loads, pins_of):
    """The flops from scan_in[index] to scan_out[index], through buffers and inverters only."""
    net, flops, seen = f"scan_in[{index}]", [], set()
    end = f"scan_out[{index}]"
    while True:
        reached, waiting = [], [net]
        while waiting:
            current = waiting.pop()
            if current == end:
                reached.append(None)
                continue
            for inst, pin in loads.get(current, []):
                master = masters[inst]
                if master.startswith("SDFH") and pin == "SI":
                    reached.append(inst)
                elif is_buffer(master) and pin == "A":
                    waiting.append(pins_of[inst]["Y"])
        if len(reached) != 1:
            return flops, f"chain {index} branches or stops after {len(flops)} flops ({len(reached)} next stages)"
        if reached[0] is None:
            return flops, None
        inst = reached[0]
        if inst in seen:
            return flops, f"chain {index} loops at {inst}"
        seen.add(inst)
        flops.append(inst)
        net = pins_of[inst]["QN"]


def clock_root(inst, masters, drivers, pins_of, memo):
    """The clock port behind a register's clock pin, through buffers, inverters and clock gates."""
    net, path = pins_of[inst].get("CLK"), []
    while net is not None and net not in memo:
        path.append(net)
        if net in {"clk", "pclk"}:
            memo[net] = net
            break
        driver = drivers.get(net)
        if driver is None or len(path) > 64:
            memo[net] = None
            break
        cell = driver[0]
        master = masters[cell]
        net = pins_of[cell].get("CLK") if master.startswith("ICG") else pins_of[cell].get("A") if is_buffer(master) else None
        if net is None:
            memo[path[-1]] = None
    root = memo.get(net) if net is not None else None
    for each in path:
        memo.setdefault(each, root)
    return root


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            print(f"FAIL: {path} does not exist")
            return 1
    masters, drivers, loads, pins_of = read_netlist(args.netlist)
    listed = read_chains(args.chains)
    errors = []

    # count, and each chain as stitched against its list
    if sorted(listed) != list(range(CHAINS)):
        errors.append(f"{len(listed)} chains listed, not {CHAINS} numbered 0 to {CHAINS - 1}")
    traced, memo = {}, {}
    for index in range(CHAINS):
        flops, problem = trace(index, masters, loads, pins_of)
        traced[index] = flops
        if problem:
            errors.append(problem)
        if index in listed and flops != listed[index]["flops"]:
            at = next((place for place, pair in enumerate(zip(flops, listed[index]["flops"])) if pair[0] != pair[1]), min(len(flops), len(listed[index]["flops"])))
            errors.append(f"chain {index} has {len(flops)} flops in the netlist against {len(listed[index]['flops'])} listed, first apart at position {at}")
        roots = {clock_root(flop, masters, drivers, pins_of, memo) for flop in flops}
        if len(roots) > 1 or None in roots:
            errors.append(f"chain {index} mixes clocks {sorted(str(root) for root in roots)}")
        for flop in flops:
            if SYNCHRONIZER.search(flop):
                errors.append(f"chain {index} holds synchronizer flop {flop}")

    # every scan flop once
    scan_flops = [name for name, master in masters.items() if master.startswith("SDFH")]
    on_chains = [flop for flops in traced.values() for flop in flops]
    missing = set(scan_flops) - set(on_chains)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
    if len(on_chains) != len(set(on_chains)):
        errors.append("a flop stands on two chains")

    # length against the even share, and balance within a clock
    share = len(scan_flops) / CHAINS
    longest = max((len(flops) for flops in traced.values()), default=0)
    if longest > share * (1 + SHARE_MARGIN):
        errors.append(f"longest chain {longest} flops, over {share * (1 + SHARE_MARGIN):.0f} (even share {share:.0f} plus 10%)")
    by_clock = defaultdict(list)
    for index, flops in traced.items():
        if flops:
            by_clock[clock_root(flops[0], masters, drivers, pins_of, memo)].append(len(flops))
    for clock, lengths in by_clock.items():
        if max(lengths) - min(lengths) > 1:
            errors.append(f"chains on {clock} run from {min(lengths)} to {max(lengths)} flops")

    for index in range(CHAINS):
        flops = traced[index]
        clock = clock_root(flops[0], masters, drivers, pins_of, memo) if flops else "-"
        print(f"chain {index:2d} {clock:4s} {len(flops):5d} flops")
    for error in errors[:50]:
        print(f"FAIL {error}")
    print(f"{len(on_chains)} of {len(scan_flops)} scan flops on {CHAINS} chains, longest {longest}, even share {share:.0f}")
    print("chain check", "FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
