#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_power.py    Clock network cells and power of a sign-off run
# ----------------------------------------------------------------------

"""Usage: clock_power.py SIGNOFF_RUN

Reads the sign-off run's power folder (the instances of the clock group
and the power of every instance) and its figures, and prints the clock
network's cells by kind with their power, and the share of the clock
group in the workload's power. Exits 1 on anything missing or unparsed.
"""

import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def fail(text):
    print(f"CLOCKPOWER FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_power.py SIGNOFF_RUN")
    run = Path(sys.argv[1])

    # Figures
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"can't read {run / 'report.json'}: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "clock_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"no figure {name} in {run / 'report.json'}")
    total_mw = figures["power_mw"]
    clock_mw = figures["clock_power_mw"]

    # Clock group
    members = set()
    try:
        lines = (run / "power" / "clocks.log").read_text().splitlines()
    except OSError as error:
        fail(f"can't read the clock groups: {error}")
    finished = False
    for line in lines:
        words = line.split()
        if words[:2] == ["GROUP", "clock"] and len(words) == 3:
            members.add(words[2])
        elif words[:1] == ["GROUP"] and len(words) == 3 or words[:1] == ["CLOCK"]:
            continue
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"unparsed line in clocks.log: {line!r}")
    if not finished or not members:
        fail("clocks.log is incomplete or lists no clock cell")

    # Instance power
    cells = Counter()
    power = defaultdict(float)
    found = set()
    try:
        rows = (run / "power" / "instances.tsv").read_text().splitlines()
    except OSError as error:
        fail(f"can't read the instance power: {error}")
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        fail("instances.tsv has no header")
    for row in rows[1:]:
        fields = row.split("\t")
        if len(fields) != 6:
            fail(f"unparsed row in instances.tsv: {row!r}")
        name, cell = fields[0], fields[1]
        if name not in members:
            continue
        try:
            watts = float(fields[5])
        except ValueError:
            fail(f"unparsed power in instances.tsv: {row!r}")
        kind = re.sub(r"^sg13g2_", "", cell)
        cells[kind] += 1
        power[kind] += watts * 1e3
        found.add(name)
    if found != members:
        fail(f"{len(members - found)} clock cells have no power row")

    print(f"{'cell':20s} {'count':>7s} {'power_mw':>9s}")
    for kind, count in sorted(cells.items()):
        print(f"{kind:20s} {count:7d} {power[kind]:9.3f}")
    print(f"{'clock cells':20s} {sum(cells.values()):7d} {sum(power.values()):9.3f}")
    print(f"CLOCKPOWER cells {sum(cells.values())} cell_power_mw {sum(power.values()):.3f} "
          f"clock_power_mw {clock_mw:.3f} power_mw {total_mw:.3f} share {100 * clock_mw / total_mw:.1f}%")


if __name__ == "__main__":
    main()
