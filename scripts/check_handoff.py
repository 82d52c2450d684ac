#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py    Ports of the nsb hand-off views against each other
# ----------------------------------------------------------------------

"""Usage: check_handoff.py VIEWS. VIEWS is the view list of the hand-off
folder. Exits 1 on any failure."""

import csv
import os
import re
import sys

CLOCK = "clk"
PIN_HEADER = ["order", "pin", "direction", "edge", "layer", "x_um", "y_um"]
PIN_FILES = {
    "nsb_pins_west.csv": ("west", "y", lambda name: name.startswith("in_")),
    "nsb_pins_east.csv": ("east", "y", lambda name: name.startswith("out_")),
    "nsb_pins_north.csv": ("north", "x",
                           lambda name: not name.startswith(("in_", "out_"))),
}

failed = False


class Unreadable(Exception):
    pass


def report(ok, key, detail):
    global failed
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} {key} {detail}")


def names(items, limit=6):
    items = sorted(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return " ".join(items[:limit]) + more


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ======================================================================
# Readers
# ======================================================================

def read_views(path):
    views = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                raise Unreadable(f"{path}:{number}: unparsed line")
            views.append((words[0], words[1]))
    if not views:
        raise Unreadable(f"{path} lists no view")
    return views


def read_netlist_ports(path):
    """Bit names of the ports of module nsb, with their directions."""
    ports = {}
    declaration = re.compile(
        r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("module nsb"):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = declaration.match(line)
                if not match:
                    continue
                kind, msb, lsb, listed = match.groups()
                msb = None if msb is None else int(msb)
                lsb = None if lsb is None else int(lsb)
                for name in listed.split(","):
                    for bit in bits(name.strip().lstrip("\\"), msb, lsb):
                        ports[bit] = kind
    if not ports:
        raise Unreadable(f"{path} declares no port of module nsb")
    return ports


def read_lef_pins(path):
    """{pin: (use, [(layer, x0, y0, x1, y1)])} of macro nsb."""
    pins = {}
    pin = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == "nsb"
            elif not in_macro:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "USE":
                pins[pin][0] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed RECT")
                pins[pin][1].append((layer,) + box)
    if pin is not None:
        raise Unreadable(f"{path}: PIN {pin} has no END")
    if not pins:
        raise Unreadable(f"{path} holds no pin of macro nsb")
    return {name: tuple(value) for name, value in pins.items()}


def read_liberty(path):
    """Name of the first cell, and the timing groups of each of its pins
    as {attribute: value}."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"),
                      handle.read(), flags=re.S)
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    simple = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
    complex_ = re.compile(r"(\w+)\s*\((.*)\)\s*;", re.S)
    stack = []
    cell = None
    pins = {}
    timing = None
    statement = ""
    for number, line in enumerate(text.splitlines(), 1):
        statement = (statement + " " + line.strip().rstrip("\\")).strip()
        if not statement.endswith((";", "{", "}")):
            continue
        if statement == "}":
            if not stack:
                raise Unreadable(f"{path}:{number}: unmatched closing brace")
            kind, name = stack.pop()
            if kind == "timing" and stack and stack[-1][1] in pins:
                pins[stack[-1][1]].append(timing)
            statement = ""
            continue
        match = group.fullmatch(statement)
        if match:
            kind, name = match.groups()
            stack.append((kind, name))
            if kind == "cell" and cell is None:
                cell = name
            elif kind == "pin" and ("cell", cell) in stack:
                pins.setdefault(name, [])
            elif kind == "timing":
                timing = {}
            statement = ""
            continue
        match = simple.fullmatch(statement)
        if match:
            if stack and stack[-1][0] == "timing":
                timing[match.group(1)] = match.group(2).strip()
            statement = ""
            continue
        if not complex_.fullmatch(statement):
            raise Unreadable(f"{path}:{number}: unparsed statement {statement[:80]}")
        statement = ""
    if stack or statement:
        raise Unreadable(f"{path}: the file ends inside a group")
    if cell is None:
        raise Unreadable(f"{path} holds no cell")
    return cell, pins


def read_pin_order(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != PIN_HEADER:
        raise Unreadable(f"{path}: the header is not {','.join(PIN_HEADER)}")
    table = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(PIN_HEADER):
            raise Unreadable(f"{path}:{number}: {len(row)} fields")
        try:
            table.append((int(row[0]), row[1], row[2], row[3], row[4],
                          float(row[5]), float(row[6])))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed row")
    return table


# ======================================================================
# Checks
# ======================================================================

def check_views(folder, views):
    missing = [file for _, file in views
               if not os.path.isfile(os.path.join(folder, file))
               or os.path.getsize(os.path.join(folder, file)) == 0]
    report(not missing, "views",
           f"{len(views)} files listed" + (f", missing or empty: {names(missing)}" if missing else ""))


def check_lef(lef, ports, supplies):
    signal = {name for name, (use, _) in lef.items() if use not in ("POWER", "GROUND")}
    supply = set(lef) - signal
    lacking = set(ports) - signal
    extra = signal - set(ports)
    detail = (f"{len(lef)} LEF pins, {len(ports)} netlist ports and "
              f"{len(supplies)} supply ports")
    if lacking:
        detail += f", not in the LEF: {names(lacking)}"
    if extra:
        detail += f", not in the netlist: {names(extra)}"
    if supply != supplies:
        detail += f", supply pins {names(supply)} against {names(supplies)}"
    report(not lacking and not extra and supply == supplies
           and len(lef) == len(ports) + len(supplies), "lef-pins", detail)


def check_liberty(path, ports):
    cell, pins = read_liberty(path)
    file = os.path.basename(path)
    lacking = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    detail = f"{file}: cell {cell}, {len(pins)} pins"
    if lacking:
        detail += f", not in the model: {names(lacking)}"
    if extra:
        detail += f", not in the netlist: {names(extra)}"
    report(cell == "nsb" and not lacking and not extra, "liberty-ports", detail)

    kinds = {}
    for arcs in pins.values():
        for arc in arcs:
            if arc.get("related_pin") == CLOCK:
                kind = arc.get("timing_type", "combinational")
                kinds[kind] = kinds.get(kind, 0) + 1
    wanted = ["setup_rising", "hold_rising", "rising_edge"]
    absent = [kind for kind in wanted if kind not in kinds]
    counts = ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind in wanted)
    report(not absent, "liberty-clk", f"{file}: arcs from {CLOCK}: {counts}")


def check_pin_order(folder, ports, lef):
    listed = {}
    for file, (edge, axis, belongs) in PIN_FILES.items():
        table = read_pin_order(os.path.join(folder, file))
        key = f"pins-{edge}"
        wanted = {name for name in ports if belongs(name)}
        seen = [row[1] for row in table]
        twice = {name for name in seen if seen.count(name) > 1}
        lacking = wanted - set(seen)
        extra = set(seen) - wanted
        orders = [row[0] for row in table] == list(range(1, len(table) + 1))
        position = [row[5] if axis == "x" else row[6] for row in table]
        ordered = position == sorted(position)
        off_edge = {row[1] for row in table if row[3] != edge}
        direction = {row[1] for row in table if row[1] in ports and row[2] != ports[row[1]]}
        detail = f"{file}: {len(table)} rows for {len(wanted)} ports"
        for label, items in (("twice", twice), ("missing", lacking),
                             ("not its ports", extra), ("off the edge", off_edge),
                             ("wrong direction", direction)):
            if items:
                detail += f", {label}: {names(items)}"
        if not orders:
            detail += ", order column not 1 to N"
        if not ordered:
            detail += f", not sorted by {axis}"
        report(not (twice or lacking or extra or off_edge or direction) and orders and ordered,
               key, detail)
        for row in table:
            listed[row[1]] = row

    # Position and layer of each row against the pin shape in the LEF
    wrong = []
    for name, row in listed.items():
        shapes = lef.get(name, ("SIGNAL", []))[1]
        if not shapes:
            wrong.append(name)
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if layer != row[4] or abs((x0 + x1) / 2 - row[5]) > 0.001 \
                or abs((y0 + y1) / 2 - row[6]) > 0.001:
            wrong.append(name)
    report(not wrong, "pins-lef",
           f"{len(listed)} rows against the LEF shapes" + (f", differ: {names(wrong)}" if wrong else ""))


def guarded(key, check, *arguments):
    try:
        return check(*arguments)
    except (OSError, Unreadable) as error:
        report(False, key, str(error))
        return None


def read_ports(views, folder):
    netlists = [os.path.join(folder, file) for kind, file in views if kind == "Netlist"]
    if len(netlists) != 2:
        raise Unreadable("the view list names not exactly two netlists")
    ports = read_netlist_ports(netlists[0])
    supplies = set(read_netlist_ports(netlists[1])) - set(ports)
    return ports, supplies


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    folder = os.path.dirname(path)
    views = guarded("views", read_views, path)
    if views:
        check_views(folder, views)
        found = guarded("netlist", read_ports, views, folder)
        lefs = [os.path.join(folder, file) for kind, file in views if kind == "LEF"]
        libraries = [os.path.join(folder, file) for kind, file in views if kind == "Liberty"]
        lef = guarded("lef-pins", read_lef_pins, lefs[0]) if lefs else None
        if not lefs or not libraries:
            report(False, "views", "the view list names no LEF or no Liberty view")
        if found and lef:
            check_lef(lef, *found)
        if found:
            for library in libraries:
                guarded("liberty-ports", check_liberty, library, found[0])
        if found and lef:
            guarded("pins-order", check_pin_order, folder, found[0], lef)
    print("HANDOFF CHECK " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
