#!/usr/bin/env python3
"""Picture of the placed block with its standard cells coloured by unit, or of a window around listed instances."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
DEFAULT_LEFS = ["build/platform/asap7_tech_7m.lef", PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
                PLATFORM / "lef/asap7sc7p5t_28_SL_1x_220121a.lef", PLATFORM / "lef/fakeram_256x128.lef"]

# top-level instances of cdfa in data-flow order; the stores and the resets share an entry each
UNITS = [
    ("u_token_in", r"u_token_in$", 0x1f77b4),
    ("u_token_map", r"u_token_map$", 0x9ecae1),
    ("u_histogram", r"u_histogram$", 0xff7f0e),
    ("u_store_h0, u_store_h1", r"u_store_h\d$", 0xfdd0a2),
    ("u_store_c0 to u_store_c3", r"u_store_c\d$", 0xa1d99b),
    ("u_cost_engine", r"u_cost_engine$", 0x2ca02c),
    ("u_frame_ctrl", r"u_frame_ctrl$", 0xbcbd22),
    ("u_replay_in", r"u_replay_in$", 0x17becf),
    ("u_lane0", r"u_lane0$", 0x6a3d9a),
    ("u_lane1", r"u_lane1$", 0xb69adb),
    ("u_store_l0, u_store_l1", r"u_store_l\d$", 0xf4b6d8),
    ("u_context_store", r"u_context_store$", 0x8c564b),
    ("u_axi_manager", r"u_axi_manager$", 0xc9a18a),
    ("u_byte_out", r"u_byte_out$", 0xe377c2),
    ("u_apb_regs", r"u_apb_regs$", 0xd62728),
    ("u_core_reset, u_apb_reset", r"u_(core|apb)_reset$", 0x393b79),
]

# cells that the layout adds, by master and name
FILL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clk_)\w*$")
BUFFER_NAME = re.compile(r"(rebuffer|hold|load_slew|input|output|port_buffer|split|wire|max_length|max_cap)\d+$")

CLOCK = "clock-tree buffers"
BUFFERS = "repair and port buffers"
UNREACHED = "logic of no unit"
FILL = "fill, decap and tap cells"
PORT = "port"

LEGEND_PIXELS = 440
MACRO_FILL = 0xf3ead2

ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class Stop(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, output pins and pin shapes of every macro in the LEFs, in nanometres."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise Stop(f"{path} does not exist")
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"size": None, "block": False, "outputs": set(), "supplies": set(), "rects": defaultdict(list)}
                macros[fields[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif fields[0] == "CLASS" and not pin:
                macro["block"] = fields[1] == "BLOCK"
            elif fields[0] == "SIZE":
                macro["size"] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
            elif fields[0] == "PIN":
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin and fields[1].startswith("OUTPUT"):
                macro["outputs"].add(pin)
            elif fields[0] == "USE" and pin and fields[1] in ("POWER", "GROUND"):
                macro["supplies"].add(pin)
            elif fields[0] == "RECT" and pin:
                macro["rects"][pin].append([round(float(value) * 1000) for value in fields[1:5]])
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return macros


def pin_edges(macro, least_depth):
    """Strips along the sides of the macro outline that carry signal pins, in the macro's own frame."""
    width, height = macro["size"]
    depth = max(least_depth, round(min(width, height) * 0.08))
    sides = set()
    for pin, rects in macro["rects"].items():
        if pin in macro["supplies"]:
            continue
        for x1, y1, x2, y2 in rects:
            sides.update(side for side, touched in (("W", x1 <= 0), ("E", x2 >= width), ("S", y1 <= 0),
                                                     ("N", y2 >= height)) if touched)
    strips = {"W": db.Box(0, 0, depth, height), "E": db.Box(width - depth, 0, width, height),
              "S": db.Box(0, 0, width, depth), "N": db.Box(0, height - depth, width, height)}
    return [strips[side] for side in sorted(sides)]


def read_def(path):
    """Design name, die, components, pins, placement blockages and net connections of a DEF."""
    if not Path(path).is_file():
        raise Stop(f"{path} does not exist")
    design = scale = die = None
    components = {}
    pins = []
    blockages = []
    nets = []
    section = None
    statement = []
    connections = None
    collecting = False
    placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                fields = stripped.split()
                if fields[:1] == ["DESIGN"]:
                    design = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = db.Box(*numbers[:4])
                elif fields[:1] and fields[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = fields[0]
                continue
            if stripped == f"END {section}":
                if connections is not None:
                    nets.append(connections)
                    connections = None
                section = None
                continue

            # a net keeps only its connections, which come before its first '+' or ';'
            if section == "NETS":
                if stripped.startswith("- "):
                    if connections is not None:
                        nets.append(connections)
                    connections = []
                    collecting = True
                    stripped = stripped[2:].partition(" ")[2]
                if not collecting:
                    continue
                head = re.split(r"[+;]", stripped, maxsplit=1)
                connections.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
                collecting = len(head) == 1
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                place = placement.search(text)
                if place:
                    components[fields[1]] = (fields[2], int(place.group(2)), int(place.group(3)), place.group(4))
            elif section == "PINS":
                place = placement.search(text)
                if place:
                    pins.append((text.split()[1], int(place.group(2)), int(place.group(3))))
            elif section == "BLOCKAGES" and "PLACEMENT" in text:
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                blockages.append(db.Box(*(int(value) for corner in corners[:2] for value in corner)))
    if scale != 1000:
        raise Stop(f"{path}: expected 1000 database units a micron, found {scale}")
    if die is None or not components:
        raise Stop(f"{path}: no DIEAREA or no placed components")
    return design, die, components, pins, blockages, nets


def unit_of(name):
    top = plain(name).split(".", 1)[0]
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, top):
            return index
    raise Stop(f"{plain(name)} is in no unit of the picture")


def classify(components, macros):
    """Class of each component: a unit index, a class that the layout added, or None for unnamed logic."""
    kinds = {}
    for name, (master, *_) in components.items():
        if master not in macros or macros[master]["size"] is None:
            raise Stop(f"no LEF size for {master} ({plain(name)})")
        if FILL_MASTER.match(master):
            kinds[name] = FILL
        elif "." in name:
            kinds[name] = unit_of(name)
        elif CLOCK_NAME.match(name):
            kinds[name] = CLOCK
        elif BUFFER_NAME.match(name):
            kinds[name] = BUFFERS
        else:
            kinds[name] = None
    return kinds


def attribute(components, kinds, macros, nets):
    """Unit of each unnamed cell: the one that most of its fan-out reaches through buffers and unnamed logic,
    or else the unit of its drivers."""
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for connections in nets:
        drivers = []
        sinks = []
        for instance, pin in connections:
            if instance == "PIN":
                sinks.append(PORT)
            elif pin in macros[components[instance][0]]["outputs"]:
                drivers.append(instance)
            else:
                sinks.append(instance)
        for driver in drivers:
            fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(drivers)

    # depth-first through the fan-out, each cell's share of units kept once found
    share = {}
    for start in [name for name, kind in kinds.items() if kind is None or kind == BUFFERS]:
        if start in share:
            continue
        stack = [(start, iter(fanout[start]), Counter())]
        active = {start}
        while stack:
            name, sinks, votes = stack[-1]
            sink = next(sinks, None)
            if sink is None:
                weight = sum(votes.values())
                share[name] = Counter({unit: count / weight for unit, count in votes.items()}) if weight else Counter()
                stack.pop()
                active.discard(name)
                if stack:
                    stack[-1][2].update(share[name])
                continue
            if sink == PORT:
                continue
            kind = kinds[sink]
            if isinstance(kind, int):
                votes[kind] += 1
            elif sink in share:
                votes.update(share[sink])
            elif (kind is None or kind == BUFFERS) and sink not in active:
                active.add(sink)
                stack.append((sink, iter(fanout[sink]), Counter()))

    reach = {name: min(votes, key=lambda unit: (-votes[unit], unit)) for name, votes in share.items() if votes}
    reach.update((name, kind) for name, kind in kinds.items() if isinstance(kind, int))

    # logic that drives only ports, such as output inverters, joins the unit of its drivers
    unreached = [name for name, kind in kinds.items() if kind is None and name not in reach]
    while unreached:
        left = []
        for name in unreached:
            votes = Counter(reach[driver] for driver in fanin[name] if driver in reach)
            if votes:
                reach[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            else:
                left.append(name)
        if len(left) == len(unreached):
            break
        unreached = left
    return {name: reach.get(name, UNREACHED) if kind is None else kind for name, kind in kinds.items()}


def cell_box(components, macros, name):
    master, x, y, orientation = components[name]
    width, height = macros[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def read_names(path, components):
    if not Path(path).is_file():
        raise Stop(f"{path} does not exist")
    by_plain = {plain(name): name for name in components}
    names = []
    missing = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if plain(line) in by_plain:
            names.append(by_plain[plain(line)])
        else:
            missing.append(line)
    if missing:
        raise Stop(f"not in the DEF ({len(missing)} of the listed instances): {', '.join(missing[:10])}")
    if not names:
        raise Stop(f"{path} lists no instance")
    return names


def window_of(arguments, die, components, macros, marked):
    if arguments.window:
        area = db.Box(*(round(value * 1000) for value in arguments.window))
    else:
        area = db.Box()
        for name in marked:
            area += cell_box(components, macros, name)
        area = area.enlarged(round(arguments.margin * 1000), round(arguments.margin * 1000))
    area &= die
    if area.empty():
        raise Stop("the window lies outside the die")

    # widen or heighten to an aspect ratio between 1.2 and 1.6, inside the die where it fits
    width = max(area.width(), round(area.height() * 1.2))
    height = max(area.height(), round(width / 1.6))
    center = area.center()
    left = max(min(center.x - width // 2, die.right - width), die.left)
    bottom = max(min(center.y - height // 2, die.top - height), die.bottom)
    return db.Box(left, bottom, min(left + width, die.right), min(bottom + height, die.top))


def round_length(length):
    """Largest 1, 2 or 5 times a power of ten that is at most the length."""
    power = 10 ** math.floor(math.log10(length))
    return max(step * power for step in (1, 2, 5) if step * power <= length)


def text_at(string, x, y, align):
    text = db.Text(string, db.Trans(x, y))
    text.halign = align
    text.valign = db.VAlign.VAlignCenter
    return text


def darker(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.6) << shift for shift in (0, 8, 16))


def draw(arguments, design, die, components, pins, blockages, kinds, macros, marked):
    window_mode = bool(arguments.instances or arguments.window)
    area = window_of(arguments, die, components, macros, marked) if window_mode else die
    pitch = area.width() / (arguments.width - LEGEND_PIXELS)

    def pixels(count):
        return round(count * pitch)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    # later layers are drawn over earlier ones
    def layer(label, fill, frame=None, dither=0, width=1):
        index = layout.layer(len(layers) + 1, 0)
        layers[label] = (index, fill, fill if frame is None else frame, dither, width)
        return top.shapes(index)

    # standard cells by class
    present = Counter()
    shapes = {FILL: layer(FILL, 0xffffff, 0xd8d8d8) if window_mode else None}
    for index, (label, _, colour) in enumerate(UNITS):
        shapes[index] = layer(label, colour, darker(colour) if window_mode else colour)
    shapes[BUFFERS] = layer(BUFFERS, 0x9a9a9a, 0x6a6a6a if window_mode else 0x9a9a9a)
    shapes[CLOCK] = layer(CLOCK, 0x262626)
    shapes[UNREACHED] = layer(UNREACHED, 0xffe119, 0x9a8500 if window_mode else 0xffe119)
    macro_names = []
    for name, kind in kinds.items():
        if macros[components[name][0]]["block"]:
            macro_names.append(name)
            continue
        box = cell_box(components, macros, name)
        if not box.overlaps(area):
            continue
        present[kind] += 1
        if shapes[kind] is not None:
            shapes[kind].insert(box & area)

    # macros, their signal pin edges and their stores
    macro_shapes = layer("SRAM macro", MACRO_FILL, 0x5a5a5a)
    edge_shapes = layer("macro pin edge", 0x303030)
    label_shapes = layer("macro label", 0x000000, MACRO_FILL)
    placements = {}
    for name in macro_names:
        master, x, y, orientation = components[name]
        outline = db.Box(0, 0, *macros[master]["size"])
        turn = db.Trans(ORIENTATIONS[orientation], 0, 0)
        corner = turn * outline
        transform = db.Trans(x - corner.left, y - corner.bottom) * turn
        placements[name] = (transform, transform * outline)
    top_tier = max((box.top for _, box in placements.values()), default=0)
    for name, (transform, box) in placements.items():
        if not box.overlaps(area):
            continue
        present["macro"] += 1
        macro_shapes.insert(box & area)
        for strip in pin_edges(macros[components[name][0]], pixels(4)):
            edge_shapes.insert((transform * strip) & area)

        # store names on every macro of a window, on the top tier of the die
        store = re.match(r"u_store_(\w\d)\.", plain(name))
        center = (box & area).center()
        if store and (window_mode or box.top == top_tier):
            label_shapes.insert(text_at(store.group(1).upper(), center.x, center.y, db.HAlign.HAlignCenter))

    # keep-out, pins and outline
    keepout_shapes = layer("keep-out", 0xb00000, 0xb00000, 9, 2)
    for box in blockages:
        if box.overlaps(area):
            present["keep-out"] += 1
            keepout_shapes.insert(box & area)
    pin_shapes = layer("pin on the die edge", 0x000000)
    tick = pixels(7)
    half = max(pixels(0.6), 12)
    for _, x, y in pins:
        if not area.contains(db.Point(x, y)):
            continue
        present["pin"] += 1
        side = min((x - die.left, "W"), (die.right - x, "E"), (y - die.bottom, "S"), (die.top - y, "N"))[1]
        if side == "W":
            pin_shapes.insert(db.Box(die.left - tick, y - half, die.left, y + half))
        elif side == "E":
            pin_shapes.insert(db.Box(die.right, y - half, die.right + tick, y + half))
        elif side == "S":
            pin_shapes.insert(db.Box(x - half, die.bottom - tick, x + half, die.bottom))
        else:
            pin_shapes.insert(db.Box(x - half, die.top, x + half, die.top + tick))
    layer("outline", 0xffffff, 0x000000, 1).insert(area)

    # listed instances, each with a ring large enough to find at any zoom
    marked_shapes = layer("listed instance", 0xffff00, 0x000000, 0, 1)
    ring_shapes = layer("ring", 0x000000, 0x000000, 1, 2)
    for name in marked:
        box = cell_box(components, macros, name)
        if not box.overlaps(area):
            continue
        present["listed"] += 1
        core = box.enlarged(max(0, (pixels(8) - box.width()) // 2), max(0, (pixels(8) - box.height()) // 2))
        marked_shapes.insert(core)
        ring_shapes.insert(core.enlarged(pixels(5), pixels(5)))

    # legend beside the layout
    text_shapes = layer("text", 0x000000, 0xffffff)
    left = area.right + pixels(40)
    row = area.top - pixels(8)
    line = pixels(24)

    def write(text, x=left):
        text_shapes.insert(text_at(text, x, row, db.HAlign.HAlignLeft))

    def entry(label, text=None):
        nonlocal row
        top.shapes(layers[label][0]).insert(db.Box(left, row - pixels(8), left + pixels(26), row + pixels(8)))
        write(text or label, left + pixels(36))
        row -= line

    def heading(text):
        nonlocal row
        row -= pixels(6)
        write(text)
        row -= line

    write(f"{design}, window" if window_mode else design)
    row -= line
    write(f"die {die.width() / 1000:.3f} x {die.height() / 1000:.3f} um")
    row -= line
    if window_mode:
        write(f"x {area.left / 1000:.1f} to {area.right / 1000:.1f} um")
        row -= line
        write(f"y {area.bottom / 1000:.1f} to {area.top / 1000:.1f} um")
        row -= line
    heading("Cells by name or fan-out")
    for index, (label, _, _) in enumerate(UNITS):
        if present[index] or not window_mode:
            entry(label)
    heading("Added by the layout")
    for label in (CLOCK, BUFFERS, UNREACHED, FILL):
        if present[label] and shapes[label] is not None:
            entry(label)
    heading("Floorplan")
    if present["macro"]:
        entry("SRAM macro")
        entry("macro pin edge")
    for label, key in (("keep-out", "keep-out"), ("pin on the die edge", "pin")):
        if present[key]:
            entry(label)
    if marked:
        heading("Listed")
        entry("listed instance", f"listed instances, {present['listed']} of {len(marked)}")

    # scale bar under the layout
    bar = round_length(area.width() / 4000) * 1000
    bar_top = area.bottom - pixels(22)
    text_shapes.insert(db.Box(area.left, bar_top - pixels(5), area.left + bar, bar_top))
    text_shapes.insert(text_at(f"{bar // 1000} um", area.left + bar + pixels(10), bar_top - pixels(3),
                               db.HAlign.HAlignLeft))

    frame = db.Box(area.left - pixels(20), min(row, bar_top - pixels(20)),
                   area.left - pixels(20) + pixels(arguments.width), area.top + pixels(20))
    render(layout, layers, frame, arguments)
    return present


def render(layout, layers, frame, arguments):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "3")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    # the frame colour also marks a text's origin, so text layers take the colour beneath them
    for label, (index, fill, frame_colour, dither, width) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0"
        properties.name = label
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.unlink(missing_ok=True)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(str(output), arguments.width, height, 0, 1, 0, frame.to_dtype(0.001), False)
    if not output.is_file() or output.stat().st_size == 0:
        raise Stop(f"no image written to {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", help="technology and cell LEFs, by default the derived "
                        "seven-layer technology and the kit's cells and macro")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--instances", help="file of instance names, one a line, marked in a window around them")
    parser.add_argument("--margin", type=float, default=10.0, help="window margin around the instances in um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window corners in um, instead of the instances' extent and margin")
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    arguments = parser.parse_args()
    if arguments.width < LEGEND_PIXELS + 200:
        parser.error(f"--width must be at least {LEGEND_PIXELS + 200}")

    try:
        macros = read_lefs(arguments.lef or DEFAULT_LEFS)
        design, die, components, pins, blockages, nets = read_def(arguments.def_file)
        marked = read_names(arguments.instances, components) if arguments.instances else []
        kinds = attribute(components, classify(components, macros), macros, nets)
        present = draw(arguments, design, die, components, pins, blockages, kinds, macros, marked)
    except Stop as error:
        print(f"unit_picture: {error}", file=sys.stderr)
        return 1

    counts = Counter(kind for name, kind in kinds.items() if not macros[components[name][0]]["block"])
    print(f"{'cells':28s} {'placed':>8s} {'in view':>8s}")
    for key, label in [(index, unit[0]) for index, unit in enumerate(UNITS)] + [(label, label) for label in
                                                                              (CLOCK, BUFFERS, UNREACHED, FILL)]:
        print(f"{label:28s} {counts[key]:8d} {present[key]:8d}")
    if marked:
        print(f"listed instances in the window: {present['listed']} of {len(marked)}")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
