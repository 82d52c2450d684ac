# ----------------------------------------------------------------------
# path_excerpt.py    Worst paths of each mode from a sign-off run
# ----------------------------------------------------------------------

# Usage: path_excerpt.py RUN_FOLDER
# Reads report.json and the timing reports of a sign-off run and prints,
# for each mode and for the slow and fast corners, the worst setup and
# hold path with its class and the lines that give its slack. Exits 1 on
# anything it cannot find or read.

import json
import re
import sys
from pathlib import Path

MODES   = ("func", "bist", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
ITEM    = re.compile(r"^([-0-9.e]+) ns \(at least 0\), (\S+) to (\S+)$")


def fail(message):
    print(f"path_excerpt: FAIL {message}")
    sys.exit(1)


# The path classes of the closing review, told from the two ends
def path_class(start, end):
    start_pin = start.rsplit("/", 1)[-1]
    end_pin = end.rsplit("/", 1)[-1]
    if "/" not in start or "/" not in end:
        return "port"
    if end_pin in ("RESET_B",):
        return "reset"
    if ".u_ram.u_macro/" in start:
        return "SRAM read"
    if ".u_ram.u_macro/" in end:
        return "SRAM input"
    if "_sync." in end or "u_reset_sync." in end:
        return "crossing (synchronizer)"
    if end_pin == "SCD" or start.startswith("scan_lockup_"):
        return "scan shift between neighbours"
    return "register to register"


def read_paths(report):
    if not report.is_file():
        fail(f"no report {report}")
    paths = []
    lines = report.read_text().splitlines()
    current = None
    for line in lines:
        if line.startswith("Startpoint:"):
            current = {"lines": [], "slack": None}
            paths.append(current)
        if current is None:
            continue
        current["lines"].append(line)
        match = re.match(r"^\s+([-0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            current["slack"] = float(match.group(1))
    if not paths:
        fail(f"no path in {report}")
    return paths


def excerpt(path_lines, end_pin):
    kept = []
    for line in path_lines:
        text = line.strip()
        if text.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            if line not in kept:
                kept.append(line)
        elif end_pin in line and re.search(r"[\^v] " + re.escape(end_pin), line):
            kept.append(line)
        elif re.search(r"(data arrival time|data required time|clock uncertainty|"
                       r"clock reconvergence pessimism|library (setup|hold) time|slack \()", text):
            if line not in kept[-1:]:
                kept.append(line)
    return kept


def main():
    if len(sys.argv) != 2:
        fail("usage: path_excerpt.py RUN_FOLDER")
    run = Path(sys.argv[1])
    report_file = run / "report.json"
    if not report_file.is_file():
        fail(f"no report.json in {run}")
    report = json.loads(report_file.read_text())
    items = {}
    for check in ("slack",):
        if check not in report.get("checks", {}):
            fail(f"no {check} check in {report_file}")
        for item in report["checks"][check]["items"]:
            items[item["name"]] = item["text"]

    rows = []
    blocks = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    fail(f"no item {name} in {report_file}")
                match = ITEM.match(items[name])
                if not match:
                    fail(f"unparsed item {name}: {items[name]}")
                slack, start, end = float(match.group(1)), match.group(2), match.group(3)
                paths = read_paths(run / "timing" / mode / corner / f"{kind}.rpt")
                found = [path for path in paths
                         if path["slack"] is not None and abs(path["slack"] - slack) < 6e-5
                         and any(end in line for line in path["lines"])]
                label = path_class(start, end)
                rows.append((mode, corner.split("_")[0], kind, slack, label, start, end))
                # The reports list a few paths of each group, so the worst
                # one of a check can be missing there
                if found:
                    lines = excerpt(found[0]["lines"], end)
                else:
                    lines = [f"(not among the paths listed in {kind}.rpt: {items[name]})"]
                blocks.append((f"{kind} {mode} {corner}: {label}", lines))

    print(f"{'mode':<8} {'corner':<6} {'check':<6} {'slack_ns':>9}  {'class':<30} path")
    for mode, corner, kind, slack, label, start, end in rows:
        print(f"{mode:<8} {corner:<6} {kind:<6} {slack:9.4f}  {label:<30} {start} -> {end}")
    for title, lines in blocks:
        print()
        print(f"# {title}")
        for line in lines:
            print(line)


if __name__ == "__main__":
    main()
