#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, cut where the routed netlist already
has the same function, written as database edits."""

import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

PATTERN_BITS = 1 << 15
MASK = (1 << PATTERN_BITS) - 1
SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH|ICG|DLL|fakeram)")
PASSIVE = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIES = {"TIEHIx1": MASK, "TIELOx1": 0}
# functional mode: scan and test held off
HELD_PORTS = {"scan_en": 0, "test_mode": 0}


# liberty functions of the combinational cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = direction = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"inputs": [], "outputs": {}}
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cells[cell]["inputs"].append(pin)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"v[{pin!r}]", expression)
    if re.search(r"[A-Za-z_](?![^\[]*\])", re.sub(r"v\['[^']*'\]", "", expression)):
        sys.exit(f"unparsed liberty function: {text}")
    return eval(f"lambda v: ({expression}) & MASK")


# flat structural netlists

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {"input": [], "output": []}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("endmodule") and "(" in statement:
                sys.exit("unparsed netlist statement after endmodule")
            continue
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            kind, high, low, name = match.groups()
            name = clean(name)
            if high is None:
                ports[kind].append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[kind].append(f"{name}[{bit}]")
            continue
        if statement.startswith(("assign", "inout")):
            sys.exit(f"unsupported netlist statement: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"unparsed netlist statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if net.startswith("{"):
                bits = [clean(item) for item in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = {"master": master, "pins": pins}
    return ports, instances


def register_key(name):
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, inst in self.instances.items():
            cell = library.get(inst["master"])
            outputs = self.output_pins(inst["master"])
            for pin, net in inst["pins"].items():
                if pin in outputs:
                    if net in self.driver:
                        sys.exit(f"net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None and not PASSIVE.match(inst["master"]) and not SEQUENTIAL.match(inst["master"]):
                sys.exit(f"no liberty cell for {inst['master']}")
        self.registers = {register_key(name): name for name, inst in self.instances.items()
                          if re.match(r"^(DFFHQN|SDFH)", inst["master"])}

    def output_pins(self, master):
        if SEQUENTIAL.match(master):
            if master.startswith("fakeram"):
                return {"rd_out"} | {f"rd_out[{bit}]" for bit in range(128)}
            return {"QN", "GCLK", "Q"}
        cell = self.library.get(master)
        return set(cell["outputs"]) if cell else set()

    def support(self, net, memo):
        """the cut points in a net's fan-in cone, by name"""
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            driver = self.driver.get(current)
            if driver is None:
                memo[current] = frozenset([f"port {current}"]) if current in self.ports["input"] else frozenset()
                continue
            name, pin = driver
            master = self.instances[name]["master"]
            if SEQUENTIAL.match(master):
                memo[current] = frozenset([self.cut_key(name, pin)])
                continue
            inputs = [n for p, n in self.instances[name]["pins"].items() if p not in self.output_pins(master)]
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in memo)
                continue
            memo[current] = frozenset().union(*(memo.get(n, frozenset()) for n in inputs))
        return memo[net]

    def cut_key(self, name, pin):
        master = self.instances[name]["master"]
        if re.match(r"^(DFFHQN|SDFH)", master):
            return f"register {register_key(name)}"
        return f"output {name}/{pin}"

    def simulate(self, values_of_key):
        value = {}
        for port in self.ports["input"]:
            value[port] = HELD_PORTS[port] if port in HELD_PORTS else values_of_key(f"port {port}")
        value["1'b0"] = 0
        value["1'b1"] = MASK
        pending = {}
        ready = []
        for name, inst in self.instances.items():
            master = inst["master"]
            if SEQUENTIAL.match(master):
                for pin, net in inst["pins"].items():
                    if pin in self.output_pins(master):
                        value[net] = values_of_key(self.cut_key(name, pin))
                continue
            short = re.sub(r"_ASAP7_75t_S?L$", "", master)
            if short in TIES:
                for net in inst["pins"].values():
                    value[net] = TIES[short]
                continue
            if PASSIVE.match(master):
                continue
            inputs = [net for pin, net in inst["pins"].items() if pin in self.library[master]["inputs"]]
            pending[name] = len(inputs)
            if not inputs:
                ready.append(name)
        waiting = {}
        for name, count in pending.items():
            inst = self.instances[name]
            for pin, net in inst["pins"].items():
                if pin in self.library[inst["master"]]["inputs"]:
                    waiting.setdefault(net, []).append(name)
        known = list(value)
        for net in known:
            for name in waiting.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        functions = {}
        while ready:
            name = ready.pop()
            inst = self.instances[name]
            cell = self.library[inst["master"]]
            inputs = {pin: value[inst["pins"][pin]] for pin in cell["inputs"] if pin in inst["pins"]}
            if len(inputs) != len(cell["inputs"]):
                sys.exit(f"{name} has an unconnected input")
            for pin, text in cell["outputs"].items():
                if pin not in inst["pins"]:
                    continue
                key = (inst["master"], pin)
                if key not in functions:
                    functions[key] = compile_function(text, cell["inputs"])
                net = inst["pins"][pin]
                value[net] = functions[key](inputs)
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            sys.exit(f"{len(stuck)} gates not evaluated (a loop or an undriven input), first {stuck[0]}")
        return value


def endpoints(netlist):
    points = {}
    for name, inst in netlist.instances.items():
        master = inst["master"]
        if re.match(r"^(DFFHQN|SDFH)", master):
            points[f"register {register_key(name)}"] = (name, "D")
        elif master.startswith("ICG"):
            points[f"gate {name}"] = (name, "ENA")
        elif master.startswith("fakeram"):
            for pin in inst["pins"]:
                if pin not in netlist.output_pins(master) and pin != "clk":
                    points[f"macro {name}/{pin}"] = (name, pin)
    for port in netlist.ports["output"]:
        points[f"port {port}"] = (None, port)
    return points


def endpoint_net(netlist, point):
    name, pin = point
    if name is None:
        return pin
    return netlist.instances[name]["pins"].get(pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True, help="scan chain list of the routed database")
    parser.add_argument("--out", required=True, help="folder for the edit script, lists and chain list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that layout adds or rewires, such as the scan chain ends")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    # shared random values for every cut point, by name
    cache = {}

    def values_of_key(key):
        if key not in cache:
            cache[key] = random.Random(f"{args.seed}:{key}").getrandbits(PATTERN_BITS)
        return cache[key]

    old_value = old.simulate(values_of_key)
    new_value = new.simulate(values_of_key)

    # changed endpoints
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    for key, point in sorted(new_points.items()):
        new_net = endpoint_net(new, point)
        if key not in old_points:
            changed.append(key)
            continue
        old_net = endpoint_net(old, old_points[key])
        if new_value.get(new_net) != old_value.get(old_net):
            changed.append(key)
    # Random values seldom reach a rare condition, such as a full address decode, so every endpoint that a new
    # register reaches through logic counts as changed too. The equivalence check of the result decides the rest.
    reach = []
    for name, inst in new.instances.items():
        if re.match(r"^(DFFHQN|SDFH)", inst["master"]) and register_key(name) not in old.registers:
            reach.append(inst["pins"]["QN"])
    seen = set(reach)
    while reach:
        net = reach.pop()
        for name, pin in new.loads.get(net, []):
            inst = new.instances[name]
            if SEQUENTIAL.match(inst["master"]):
                continue
            for output_pin in new.output_pins(inst["master"]):
                output = inst["pins"].get(output_pin)
                if output and output not in seen:
                    seen.add(output)
                    reach.append(output)
    for key, point in sorted(new_points.items()):
        if key not in changed and endpoint_net(new, point) in seen:
            changed.append(key)
    changed = [key for key in changed if not any(key.startswith(f"port {port}") for port in args.inserted)]
    dropped = sorted(set(old_points) - set(new_points))
    dropped = [key for key in dropped if key.startswith("register ")]
    print(f"endpoints: {len(new_points)} new, {len(old_points)} old, {len(changed)} changed, "
          f"{len(dropped)} registers dropped")
    for key in changed:
        print(f"  changed {key}")
    for key in dropped:
        print(f"  dropped {key}")

    # Old nets by function. A constant is never taken, since random values cannot tell rare functions from it.
    # For the same reason a net that is near constant inside its cone can look equal to a simpler function, so a
    # net is only taken where its cone also reads exactly the same registers and ports.
    by_value = {}
    buffer_like = re.compile(r"^(BUF|HB)")
    for net, value in old_value.items():
        if value in (0, MASK) or net.startswith("1'b"):
            continue
        driver = old.driver.get(net)
        rank = 1 if driver and buffer_like.match(old.instances[driver[0]]["master"]) else 0
        by_value.setdefault(value, []).append((rank, net))
    old_support = {}
    new_support = {}
    refused = []

    def match(net):
        support = new.support(net, new_support)
        for _, candidate in sorted(by_value.get(new_value[net], [])):
            if old.support(candidate, old_support) == support:
                return candidate
            refused.append((net, candidate))
        return None

    # new registers: scan flops, clocked and enabled like the old register of the same unit that shares their clock
    new_registers = [key for key in changed if key.startswith("register ") and key not in old_points]
    added = {}
    edits = {"nets": [], "insts": [], "connect": [], "remove": [], "chain": []}
    counter = {"inst": 0, "net": 0}
    memo = {}

    def new_net_name():
        counter["net"] += 1
        return f"eco_net_{counter['net']}"

    for key in new_registers:
        name = new.registers[register_key(key.split(" ", 1)[1])]
        inst = new.instances[name]
        clock = inst["pins"]["CLK"]
        unit = name.split(".", 1)[0]
        # the partner is a register of the same unit and clock, first one that feeds the new register's logic
        support = []
        stack = [inst["pins"]["D"]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net not in new.driver:
                continue
            visited.add(net)
            driver, _ = new.driver[net]
            driver_inst = new.instances[driver]
            if re.match(r"^(DFFHQN|SDFH)", driver_inst["master"]):
                support.append(driver)
            elif not SEQUENTIAL.match(driver_inst["master"]):
                stack.extend(n for pin, n in driver_inst["pins"].items()
                             if pin not in new.output_pins(driver_inst["master"]))
        candidates = sorted(support) + sorted(new.instances)
        partner = None
        for other in candidates:
            other_inst = new.instances[other]
            if other != name and other_inst["pins"].get("CLK") == clock and other.startswith(unit + ".") \
                    and register_key(other) in old.registers:
                partner = old.registers[register_key(other)]
                break
        if partner is None:
            sys.exit(f"no register of {unit} shares the clock of {name}")
        master = re.sub(r"^DFFHQN", "SDFH", inst["master"])
        qn_net = new_net_name()
        edits["nets"].append(qn_net)
        memo[inst["pins"]["QN"]] = qn_net
        added[name] = {"master": master, "partner": partner, "qn": qn_net}

    def build(net):
        if net in memo:
            return memo[net]
        driver = new.driver.get(net)
        if net in new.ports["input"]:
            memo[net] = net
            return net
        if driver:
            name, pin = driver
            master = new.instances[name]["master"]
            if SEQUENTIAL.match(master):
                key = new.cut_key(name, pin)
                if key.startswith("register "):
                    old_name = old.registers[key.split(" ", 1)[1]]
                    memo[net] = old.instances[old_name]["pins"]["QN"]
                    return memo[net]
                if name in old.instances:
                    memo[net] = old.instances[name]["pins"][pin]
                    return memo[net]
                sys.exit(f"cut point {name}/{pin} is not in the routed netlist")
        found = match(net)
        if found is not None:
            memo[net] = found
            return found
        if driver is None:
            sys.exit(f"net {net} of the new netlist has no driver")
        name, pin = driver
        inst = new.instances[name]
        counter["inst"] += 1
        copy = f"eco_cell_{counter['inst']}"
        outputs = new.output_pins(inst["master"])
        connections = {}
        for output_pin in outputs:
            if output_pin in inst["pins"]:
                target = new_net_name()
                edits["nets"].append(target)
                memo[inst["pins"][output_pin]] = target
                connections[output_pin] = target
        for input_pin, input_net in inst["pins"].items():
            if input_pin not in outputs:
                connections[input_pin] = build(input_net)
        edits["insts"].append({"name": copy, "master": inst["master"], "pins": connections, "from": name})
        return memo[net]

    for key in changed:
        point = new_points[key]
        net = endpoint_net(new, point)
        source = build(net)
        if key in old_points:
            name, pin = old_points[key]
            if name is None:
                sys.exit(f"an output port changed function: {key}")
            edits["connect"].append({"inst": name, "pin": pin, "net": source})

    # the new registers, with their clock, scan enable and place in the chain of their partner
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            chains.append({"header": fields, "flops": []})
        elif fields:
            chains[-1]["flops"].append(fields[0])
    for name, info in added.items():
        inst = new.instances[name]
        partner = old.instances[info["partner"]]
        escaped = re.sub(r"([\[\]])", r"\\\1", info["partner"])
        chain = next((c for c in chains if escaped in c["flops"]), None)
        if chain is None:
            sys.exit(f"{info['partner']} is on no scan chain")
        index = chain["flops"].index(escaped)
        if index + 1 >= len(chain["flops"]):
            sys.exit(f"{info['partner']} ends its chain")
        following = re.sub(r"\\([\[\]])", r"\1", chain["flops"][index + 1])
        pins = {"CLK": partner["pins"]["CLK"], "SE": partner["pins"]["SE"], "SI": partner["pins"]["QN"],
                "D": build(inst["pins"]["D"]), "QN": info["qn"]}
        edits["insts"].append({"name": name, "master": info["master"], "pins": pins, "from": name})
        edits["connect"].append({"inst": following, "pin": "SI", "net": info["qn"]})
        chain["flops"].insert(index + 1, re.sub(r"([\[\]])", r"\\\1", name))
        chain["header"][3] = str(len(chain["flops"]))
        edits["chain"].append({"register": name, "after": info["partner"], "before": following,
                               "chain": int(chain["header"][1])})

    # old gates left without loads, and registers that the new netlist drops
    loads = {net: list(items) for net, items in old.loads.items()}
    for edit in edits["connect"]:
        old_net = old.instances[edit["inst"]]["pins"].get(edit["pin"])
        if old_net is not None:
            loads[old_net] = [item for item in loads.get(old_net, []) if item != (edit["inst"], edit["pin"])]
    for inst in edits["insts"]:
        for pin, net in inst["pins"].items():
            if pin not in old.output_pins(inst["master"]) and net in old.driver:
                loads.setdefault(net, []).append((inst["name"], pin))
    removed = set()
    queue = [old.registers[key.split(" ", 1)[1]] for key in dropped]
    for edit in edits["connect"]:
        old_net = old.instances[edit["inst"]]["pins"].get(edit["pin"])
        if old_net in old.driver:
            queue.append(old.driver[old_net][0])
    output_ports = set(old.ports["output"])
    while queue:
        name = queue.pop()
        if name in removed:
            continue
        inst = old.instances[name]
        outputs = [net for pin, net in inst["pins"].items() if pin in old.output_pins(inst["master"])]
        is_dropped = re.match(r"^(DFFHQN|SDFH)", inst["master"]) and \
            f"register {register_key(name)}" in dropped
        if not is_dropped and any(loads.get(net) or net in output_ports for net in outputs):
            continue
        if not is_dropped and SEQUENTIAL.match(inst["master"]):
            continue
        removed.add(name)
        for pin, net in inst["pins"].items():
            if pin in old.output_pins(inst["master"]):
                continue
            loads[net] = [item for item in loads.get(net, []) if item[0] != name]
            source = old.driver.get(net)
            if source and not loads[net] and net not in output_ports:
                queue.append(source[0])
    edits["remove"] = sorted(removed)

    # write the edits, the lists and the new chain list
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "patch.json").write_text(json.dumps({"changed": changed, "dropped": dropped, **edits}, indent=1) + "\n")
    with open(out / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(" ".join(chain["header"]) + "\n")
            for flop in chain["flops"]:
                handle.write(flop + "\n")
    (out / "added.txt").write_text("".join(inst["name"] + "\n" for inst in edits["insts"]))
    (out / "removed.txt").write_text("".join(name + "\n" for name in edits["remove"]))
    with open(out / "edits.tcl", "w") as handle:
        handle.write(f"# generated by scripts/eco_cones.py from {args.new} and {args.old}\n")
        for net in edits["nets"]:
            handle.write(f"eco_net {net}\n")
        for inst in edits["insts"]:
            pins = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(inst["pins"].items()))
            handle.write(f"eco_cell {{{inst['name']}}} {inst['master']} {{{pins}}}\n")
        for edit in edits["connect"]:
            handle.write(f"eco_connect {{{edit['inst']}}} {edit['pin']} {{{edit['net']}}}\n")
        for name in edits["remove"]:
            handle.write(f"eco_remove {{{name}}}\n")
    print(f"patch: {len(edits['insts'])} cells added ({len(added)} registers), {len(edits['remove'])} removed, "
          f"{len(edits['connect'])} pins reconnected, {len(edits['nets'])} nets")
    for inst in edits["insts"]:
        print(f"  add {inst['name']} {inst['master']} (from {inst['from']})")
    for name in edits["remove"]:
        print(f"  remove {name} {old.instances[name]['master']}")
    for net, candidate in refused:
        print(f"  refused {candidate} for {net}: same values, other registers or ports in its cone")


if __name__ == "__main__":
    main()
