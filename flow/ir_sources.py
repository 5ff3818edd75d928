#!/usr/bin/env python3
"""M7 feed points for VDD and VSS on the grid's own M7 straps, as sign-off power sources."""

import argparse
import re
import sys

PITCH = 40.0


def read_straps(def_path, layer):
    straps = {}
    net = None
    units = 1000.0
    in_special = False
    segment = re.compile(rf"(?:ROUTED|NEW) {layer} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                header = re.match(r"\s*- (\S+)", line)
                if header:
                    net = header.group(1)
                match = segment.search(line)
                if match and net:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 != x2:
                        continue
                    low, high = sorted((int(y1), int(y2)))
                    straps.setdefault(net, []).append((int(x1) / units, low / units, high / units, int(width) / units))
    return straps


def feed_points(straps, x_start, y_start, bounds):
    # one point per pitch in each direction, moved onto the nearest strap that reaches it.
    # Lattice points up to half a pitch outside the grid are pulled onto its edge, so that
    # each net is fed along every edge.
    x_low, y_low, x_high, y_high = bounds
    points = []
    y = y_start
    while y <= y_high + PITCH / 2:
        x = x_start
        y_probe = min(max(y, y_low), y_high)
        while x <= x_high + PITCH / 2:
            x_probe = min(max(x, x_low), x_high)
            reaching = [strap for strap in straps if strap[1] <= y_probe <= strap[2]]
            if reaching:
                nearest = min(reaching, key=lambda strap: abs(strap[0] - x_probe))
                if abs(nearest[0] - x_probe) <= PITCH / 2:
                    points.append((round(nearest[0], 3), round(y_probe, 3)))
            x += PITCH
        y += PITCH
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_file, "M7")
    if "VDD" not in straps or "VSS" not in straps:
        sys.exit("ir_sources: no M7 straps of VDD and VSS")
    x_low = min(strap[0] for strap in straps["VDD"] + straps["VSS"])
    x_high = max(strap[0] for strap in straps["VDD"] + straps["VSS"])
    y_low = min(strap[1] for strap in straps["VDD"] + straps["VSS"])
    y_high = max(strap[2] for strap in straps["VDD"] + straps["VSS"])

    # VSS stands half a pitch off VDD in both directions
    start = (x_low + PITCH / 4, y_low + PITCH / 4)
    def bounds(net):
        return (min(strap[0] for strap in straps[net]), min(strap[1] for strap in straps[net]),
                max(strap[0] for strap in straps[net]), max(strap[2] for strap in straps[net]))

    points = {
        "VDD": feed_points(straps["VDD"], start[0], start[1], bounds("VDD")),
        "VSS": feed_points(straps["VSS"], start[0] - PITCH / 2, start[1] - PITCH / 2, bounds("VSS")),
    }
    with open(args.out, "w") as out:
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["M7", {x}, {y}]' for x, y in points[net])
            out.write(f"sources.{net} = [{entries}]\n")
    print(f"ir_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points on "
          f"{len(straps['VDD'])} and {len(straps['VSS'])} M7 straps")


if __name__ == "__main__":
    main()
