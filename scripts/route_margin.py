# ----------------------------------------------------------------------
# route_margin.py    Free routing tracks at the hottest gcell edges
# ----------------------------------------------------------------------

# Usage: route_margin.py DEF REPORT COUNT LEF...
# For the COUNT edges of the congestion REPORT with the largest overflow,
# counts the tracks of the preferred-direction layers that cross the
# edge's gcell in the routed DEF: all tracks, those under supply shapes
# or macros, those that the detailed route uses, and those left free.
# Exits 1 on anything it cannot read.

import re
import sys

from congestion_report import read_report, read_sizes

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL   = ("Metal2", "Metal4")
# Metal1 to Metal4 are blocked over the macros, Metal5 is not
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")


def fail(message):
    print(f"route_margin: FAIL {message}")
    sys.exit(1)


def read_def(path, sizes):
    units = None
    tracks = {}
    macros = []
    signal = {layer: [] for layer in HORIZONTAL + VERTICAL}
    supply = {layer: [] for layer in HORIZONTAL + VERTICAL}
    section = None
    layer = None
    width = 0
    point = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
    component = re.compile(r"^\s*- \S+ (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "TRACKS":
                axis, start, count, step, name = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks[(name, axis)] = (start, count, step)
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    master, x, y, orientation = match.groups()
                    if master not in sizes:
                        fail(f"no size for {master}")
                    size_x, size_y = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        size_x, size_y = size_y, size_x
                    macros.append((int(x), int(y), int(x) + size_x * units, int(y) + size_y * units))
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] in ("+", "NEW") and len(words) > 2 and words[1] in ("ROUTED", "FIXED", "COVER"):
                    words = words[1:]
                if words[0] not in ("ROUTED", "FIXED", "COVER", "NEW"):
                    continue
                layer = words[1]
                width = int(words[2]) if section == "SPECIALNETS" and words[2].isdigit() else 0
                if layer not in signal or "RECT" in line:
                    continue
                coordinates = point.findall(line)
                target = supply if section == "SPECIALNETS" else signal
                previous = None
                for x_text, y_text in coordinates:
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    if previous is not None:
                        if layer in HORIZONTAL and y == previous[1] and x != previous[0]:
                            target[layer].append((y, min(x, previous[0]), max(x, previous[0]), width // 2))
                        elif layer in VERTICAL and x == previous[0] and y != previous[1]:
                            target[layer].append((x, min(y, previous[1]), max(y, previous[1]), width // 2))
                    previous = (x, y)
    if units is None:
        fail(f"no UNITS in {path}")
    if len(macros) != 22:
        fail(f"{len(macros)} macros in {path}, expected 22")
    for name in HORIZONTAL + VERTICAL:
        if not signal[name]:
            fail(f"no routed {name} wires in {path}")
    return units, tracks, macros, signal, supply


def margin(edge, units, tracks, macros, signal, supply):
    x0, y0, x1, y1 = (round(value * units) for value in edge["box"])
    horizontal = edge["kind"] == "horizontal"
    layers = HORIZONTAL if horizontal else VERTICAL
    # The cut line runs across the wires, through the gcell's centre
    cut = (x0 + x1) // 2 if horizontal else (y0 + y1) // 2
    low, high = (y0, y1) if horizontal else (x0, x1)
    counts = []
    for layer in layers:
        key = (layer, "Y" if horizontal else "X")
        if key not in tracks:
            fail(f"no {key[1]} tracks on {layer}")
        start, count, step = tracks[key]
        positions = {start + step * index for index in range(count) if low <= start + step * index < high}
        blocked = set()
        for position in positions:
            for fixed, first, last, half in supply[layer]:
                if first <= cut <= last and abs(position - fixed) < half + step:
                    blocked.add(position)
            if layer in MACRO_LAYERS:
                for mx0, my0, mx1, my1 in macros:
                    inside = (mx0 <= cut <= mx1 and my0 <= position <= my1) if horizontal \
                        else (my0 <= cut <= my1 and mx0 <= position <= mx1)
                    if inside:
                        blocked.add(position)
        # A wire off the track grid takes its nearest track
        used = set()
        for fixed, first, last, _ in signal[layer]:
            nearest = start + step * round((fixed - start) / step)
            if first <= cut <= last and nearest in positions:
                used.add(nearest)
        free = [position for position in positions if position not in blocked and position not in used]
        counts.append((layer, len(positions), len(blocked), len(used - blocked), len(free)))
    return counts


def main():
    if len(sys.argv) < 5:
        fail("usage: route_margin.py DEF REPORT COUNT LEF...")
    def_path, report_path, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])
    edges = read_report(report_path, fail)
    units, tracks, macros, signal, supply = read_def(def_path, sizes)

    print(f"{'x_um':>8} {'y_um':>8} {'kind':<10} {'global cap/use':>14}   "
          + "   ".join(f"{'layer':<6} {'tracks':>6} {'blocked':>7} {'used':>5} {'free':>5}" for _ in range(2)))
    least = None
    for edge in sorted(edges, key=lambda item: -item["over"])[:count]:
        counts = margin(edge, units, tracks, macros, signal, supply)
        free = sum(row[4] for row in counts)
        least = free if least is None else min(least, free)
        x = (edge["box"][0] + edge["box"][2]) / 2
        y = (edge["box"][1] + edge["box"][3]) / 2
        print(f"{x:8.1f} {y:8.1f} {edge['kind']:<10} {edge['capacity']:>6}/{edge['usage']:<7}   "
              + "   ".join(f"{layer:<6} {total:>6} {blocked:>7} {used:>5} {free:>5}"
                           for layer, total, blocked, used, free in counts))
    print(f"route_margin: {min(count, len(edges))} hottest edges of {len(edges)}, fewest free tracks {least}")


if __name__ == "__main__":
    main()
