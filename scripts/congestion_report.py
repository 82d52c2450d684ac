# ----------------------------------------------------------------------
# congestion_report.py    Readers of the router's congestion report
# ----------------------------------------------------------------------

import re


# Macro sizes from LEF files: name -> (width, height) in um
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Overflowing gcell edges, each with its direction, capacity, usage,
# overflow and box in um. fail(message) is called on any line that is
# not understood and must not return.
def read_report(path, fail):
    edges = []
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    load = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                current = {"kind": text.split(":", 1)[1].strip().split()[0].lower()}
            elif text.startswith("comment:"):
                match = load.search(text)
                if current is None or not match:
                    fail(f"unparsed line in {path}: {text}")
                current["capacity"], current["usage"], current["over"] = map(int, match.groups())
            elif text.startswith("bbox"):
                match = box.search(text)
                if current is None or not match or "over" not in current:
                    fail(f"unparsed line in {path}: {text}")
                current["box"] = tuple(float(value) for value in match.groups())
                edges.append(current)
                current = None
            elif text and not text.startswith("srcs:"):
                fail(f"unparsed line in {path}: {text}")
    if not edges:
        fail(f"no congested edge in {path}")
    return edges
