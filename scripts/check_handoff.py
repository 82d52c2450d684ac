#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py    Every nsb hand-off view read back and compared
# ----------------------------------------------------------------------

"""Usage: check_handoff.py VIEWS. VIEWS is the view list of the hand-off
folder. Exits 1 on any failure."""

import csv
import hashlib
import os
import re
import sys

CLOCK = "clk"
DESIGN = "nsb"

# View list
REQUIRED = {
    "nsb.def": "DEF", "nsb.odb": "Database", "nsb.gds": "GDS", "nsb.lef": "LEF",
    "nsb_slow.lib": "Liberty", "nsb_fast.lib": "Liberty",
    "nsb.v": "Netlist", "nsb_pg.v": "Netlist",
    "nsb_slow.spef": "SPEF", "nsb_fast.spef": "SPEF",
    "nsb_func.sdc": "SDC", "nsb_bist.sdc": "SDC", "nsb_shift.sdc": "SDC",
    "nsb_capture.sdc": "SDC",
    "nsb_pins_west.csv": "Pins", "nsb_pins_east.csv": "Pins",
    "nsb_pins_north.csv": "Pins", "nsb_scan_chains.txt": "Scan",
    "nsb_stuck.pat": "Patterns", "nsb_transition.pat": "Patterns",
    "nsb_stuck.stil": "STIL", "nsb_transition.stil": "STIL",
    "nsb_stuck_coverage.txt": "Coverage", "nsb_transition_coverage.txt": "Coverage",
}
# First bytes of a saved design database
DATABASE_MAGIC = b"EHTABDAN"
PIN_HEADER = ["order", "pin", "direction", "edge", "layer", "x_um", "y_um"]
PIN_FILES = {
    "nsb_pins_west.csv": ("west", "y", lambda name: name.startswith("in_")),
    "nsb_pins_east.csv": ("east", "y", lambda name: name.startswith("out_")),
    "nsb_pins_north.csv": ("north", "x",
                           lambda name: not name.startswith(("in_", "out_"))),
}

# Scan chain cells, with the kit's pin names: SCD is the scan input and
# SCE the scan enable of a scan flop
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP = "sg13g2_dllrq_1"
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
TEST_MODE = "u_tap.test_mode_q"
BIST_ENABLE = "u_mbist.bist_en"

# Clocks, modes and port budgets of the NSB Wideband Transmit Null Steerer
# specification (sections 7.1 Clocks, 7.4 Modes, 12.1 Port budgets)
MODES = ("func", "bist", "shift", "capture")
PERIODS = {"clk": 7.692, "tck": 50.0}
SHIFT_PERIOD = 40.0
UNCERTAINTY = {"setup": 0.23, "hold": 0.05}
STREAM_BUDGET = 3.1
TAP_SHARE = 0.45
SCAN_SHARE = 0.5
UNTIMED = {"clk", "tck", "rst_n", "trst_n"}
CASES = {
    "func":    {"scan_en": 0, TEST_MODE: 0, BIST_ENABLE: 0},
    "bist":    {"scan_en": 0, TEST_MODE: 0, BIST_ENABLE: 1},
    "shift":   {"scan_en": 1, TEST_MODE: 1},
    "capture": {"scan_en": 0, TEST_MODE: 1},
}
TOLERANCE = 5e-4

# Scan pattern sets, and the test ports that the STIL file drives or
# strobes beside the inputs and outputs of the plain file
PATTERN_SETS = ("stuck", "transition")
PATTERN_KINDS = ("flush", "stuck", "reset", "transition", "macro")
TEST_INPUTS = ("clk", "rst_n", "tck", "trst_n", "tap_tms", "tap_tdi", "scan_en")
TEST_OUTPUTS = ("tap_tdo",)
FAULT_CLASSES = ("DS", "DI", "UT", "AB", "ND")
STROBE = str.maketrans("01X", "LHX")
# Coverage figures are written with two decimals
PERCENT_TOLERANCE = 0.0051

# SDC commands that constrain nothing these checks look at
SDC_OTHER = {"set_propagated_clock", "set_max_delay", "set_min_delay", "set_false_path",
             "set_multicycle_path", "set_driving_cell", "set_load", "set_max_fanout",
             "set_max_transition", "set_timing_derate"}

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


def bare(name):
    return name.strip().lstrip("\\").strip()


def close(value, wanted):
    return value is not None and abs(value - wanted) <= TOLERANCE


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ======================================================================
# Readers
# ======================================================================

def read_views(path):
    """(kind, file, SHA-256) of each line of the view list."""
    views = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                raise Unreadable(f"{path}:{number}: unparsed line")
            views.append(tuple(words))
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
    """{pin: (use, [(layer, x0, y0, x1, y1)], direction)} of macro nsb."""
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
                pins[pin] = ["SIGNAL", [], None]
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "USE":
                pins[pin][0] = words[1]
            elif words[0] == "DIRECTION":
                pins[pin][2] = words[1].lower()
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
    """Name of the first cell, the timing groups of each of its pins as
    {attribute: value}, and the direction of each pin."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"),
                      handle.read(), flags=re.S)
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    simple = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
    complex_ = re.compile(r"(\w+)\s*\((.*)\)\s*;", re.S)
    stack = []
    cell = None
    pins = {}
    directions = {}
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
            elif stack and stack[-1][0] == "pin" and match.group(1) == "direction":
                directions[stack[-1][1]] = match.group(2).strip()
            statement = ""
            continue
        if not complex_.fullmatch(statement):
            raise Unreadable(f"{path}:{number}: unparsed statement {statement[:80]}")
        statement = ""
    if stack or statement:
        raise Unreadable(f"{path}: the file ends inside a group")
    if cell is None:
        raise Unreadable(f"{path} holds no cell")
    return cell, pins, directions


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


def read_lef_size(path):
    """(width, height) in um of macro nsb."""
    in_macro = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ;").split()
            if words[:1] == ["MACRO"]:
                in_macro = words[1] == DESIGN
            elif in_macro and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}: unparsed SIZE of macro {DESIGN}")
                return float(words[1]), float(words[3])
    raise Unreadable(f"{path}: macro {DESIGN} has no SIZE")


def read_netlist(path):
    """Instances of module nsb as {name: (master, {pin: net})}, and the
    nets joined by assign statements as {net: net}."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"module {DESIGN} ")
    start = text.find(");", start) if start >= 0 else -1
    end = text.find("endmodule", start) if start >= 0 else -1
    if start < 0 or end < 0:
        raise Unreadable(f"{path} holds no module {DESIGN}")
    instances = {}
    aliases = {}
    instance = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in text[start + 2:end].split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            left, _, right = statement.split("assign", 1)[1].partition("=")
            aliases[bare(left)] = bare(right)
            continue
        match = instance.match(statement)
        if not match:
            raise Unreadable(f"{path}: unparsed statement {statement.strip()[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in connection.findall(body):
            net = net.strip()
            if net.startswith("{"):
                for position, bit in enumerate(reversed(net.strip("{}").split(","))):
                    pins[f"{pin}[{position}]"] = bare(bit)
            elif net:
                pins[pin] = bare(net)
        instances[bare(name)] = (master, pins)
    if not instances:
        raise Unreadable(f"{path}: module {DESIGN} holds no instance")
    return instances, aliases


def read_scan_order(path):
    """[[(kind, name)]] of each chain, kind flop, lockup or gate."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 2 and words[1] == str(len(chains)):
                chains.append([])
            elif chains and line.startswith("  ") and len(words) == 1:
                chains[-1].append(("flop", words[0].replace("\\", "")))
            elif chains and line.startswith("  ") and len(words) == 2 \
                    and words[0] in ("lockup", "gate"):
                chains[-1].append((words[0], words[1].replace("\\", "")))
            else:
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()[:80]}")
    if not chains:
        raise Unreadable(f"{path} lists no chain")
    return chains


def read_def(path):
    """Design name, units, die corners and {pin: (direction, use)}."""
    design = units = die = declared = None
    pins = {}
    statement = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise Unreadable(f"{path}:{number}: DIEAREA is not one rectangle")
                    die = [(int(x), int(y)) for x, y in points]
                elif words[0] == "PINS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if not statement[-1].endswith(";"):
                continue
            if statement[0] != "-" or len(statement) < 2:
                raise Unreadable(f"{path}:{number}: unparsed pin {' '.join(statement)[:80]}")
            fields = dict(zip(statement[2:], statement[3:]))
            pins[statement[1].replace("\\", "")] = (fields.get("DIRECTION"), fields.get("USE", "SIGNAL"))
            statement = []
        else:
            raise Unreadable(f"{path} has no complete PINS section")
    if None in (design, units, die):
        raise Unreadable(f"{path} lacks DESIGN, UNITS or DIEAREA")
    return design, units, die, declared, pins


# ======================================================================
# SDC
# ======================================================================

def tcl_words(text, where):
    """Words of one Tcl command as (kind, text): kind literal for a bare
    or braced word, command for a bracketed one."""
    words = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
            continue
        if char in "{[":
            closing = "}" if char == "{" else "]"
            depth = 0
            end = position
            while end < len(text):
                if text[end] == char:
                    depth += 1
                elif text[end] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if depth:
                raise Unreadable(f"{where}: unbalanced {char}")
            words.append(("literal" if char == "{" else "command", text[position + 1:end]))
            position = end + 1
            continue
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[position:end]
        if re.search(r'[\[\]{}$"\\]', word):
            raise Unreadable(f"{where}: unparsed word {word}")
        words.append(("literal", word))
        position = end
    return words


def sdc_objects(word, where):
    """(type, [names]) of a get_ports, get_pins or get_clocks query, or of
    a list of them, or ('name', [word]) of a bare word."""
    kind, text = word
    if kind == "literal":
        return "name", text.split()
    inner = tcl_words(text, where)
    if not inner or inner[0][0] != "literal":
        raise Unreadable(f"{where}: unparsed object [{text[:60]}]")
    command = inner[0][1]
    if command == "current_design" and len(inner) == 1:
        return "design", []
    if command == "list":
        parts = [sdc_objects(item, where) for item in inner[1:]]
        types = {part[0] for part in parts}
        if len(types) != 1:
            raise Unreadable(f"{where}: mixed list [{text[:60]}]")
        return types.pop(), [name for part in parts for name in part[1]]
    if command in ("get_ports", "get_pins", "get_clocks") and inner[1:] and \
            all(item[0] == "literal" and not item[1].startswith("-") for item in inner[1:]):
        return command[4:], [name for item in inner[1:] for name in item[1].split()]
    raise Unreadable(f"{where}: unparsed object [{text[:60]}]")


def number(word):
    try:
        return float(word[1]) if word[0] == "literal" else None
    except ValueError:
        return None


def read_sdc(path):
    """Clocks, uncertainties, port delays and case values of a flat SDC."""
    sdc = {"design": None, "clocks": {}, "uncertainty": {}, "delays": {}, "cases": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    command = ""
    start = 0
    for index, line in enumerate(lines, 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            start = index
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line
        if command.count("[") != command.count("]") or command.count("{") != command.count("}"):
            command += " "
            continue
        read_sdc_command(sdc, tcl_words(command, f"{path}:{start}"), f"{path}:{start}")
        command = ""
    if command:
        raise Unreadable(f"{path}:{start}: the file ends inside a command")
    return sdc


def read_sdc_command(sdc, words, where):
    name = words[0][1] if words[0][0] == "literal" else ""
    arguments = words[1:]

    if name == "current_design" and len(arguments) == 1:
        sdc["design"] = arguments[0][1]

    elif name == "create_clock":
        clock = {"period": None, "waveform": None, "ports": None}
        position = 0
        while position < len(arguments):
            word = arguments[position]
            if word == ("literal", "-name"):
                clock["name"] = arguments[position + 1][1]
                position += 1
            elif word == ("literal", "-period"):
                clock["period"] = number(arguments[position + 1])
                position += 1
            elif word == ("literal", "-waveform"):
                clock["waveform"] = [float(edge) for edge in arguments[position + 1][1].split()]
                position += 1
            elif word[0] == "command" and clock["ports"] is None:
                kind, clock["ports"] = sdc_objects(word, where)
                if kind != "ports":
                    raise Unreadable(f"{where}: clock on {kind}, not on a port")
            else:
                raise Unreadable(f"{where}: unparsed create_clock argument {word[1][:40]}")
            position += 1
        if clock["period"] is None or "name" not in clock or clock["name"] in sdc["clocks"]:
            raise Unreadable(f"{where}: create_clock without a new name or a period")
        sdc["clocks"][clock["name"]] = clock

    elif name == "set_clock_uncertainty":
        kinds = [word[1][1:] for word in arguments if word[1] in ("-setup", "-hold")]
        rest = [word for word in arguments if word[1] not in ("-setup", "-hold")]
        if len(rest) != 2 or number(rest[0]) is None:
            raise Unreadable(f"{where}: unparsed set_clock_uncertainty")
        kind, clocks = sdc_objects(rest[1], where)
        if kind not in ("name", "clocks"):
            raise Unreadable(f"{where}: clock uncertainty on {kind}")
        for clock in clocks:
            for check in kinds or ["setup", "hold"]:
                sdc["uncertainty"][(clock, check)] = number(rest[0])

    elif name in ("set_input_delay", "set_output_delay"):
        delay = {"direction": name[4:-6], "clock": None, "fall": False, "reference": None}
        sides = set()
        value = ports = None
        position = 0
        while position < len(arguments):
            word = arguments[position]
            if word == ("literal", "-clock"):
                kind, clocks = sdc_objects(arguments[position + 1], where)
                if kind not in ("name", "clocks") or len(clocks) != 1:
                    raise Unreadable(f"{where}: unparsed -clock")
                delay["clock"] = clocks[0]
                position += 1
            elif word == ("literal", "-reference_pin"):
                kind, pins = sdc_objects(arguments[position + 1], where)
                if kind != "pins" or len(pins) != 1:
                    raise Unreadable(f"{where}: unparsed -reference_pin")
                delay["reference"] = pins[0]
                position += 1
            elif word in (("literal", "-min"), ("literal", "-max")):
                sides.add(word[1][1:])
            elif word == ("literal", "-clock_fall"):
                delay["fall"] = True
            elif word == ("literal", "-add_delay"):
                pass
            elif value is None and number(word) is not None:
                value = number(word)
            elif word[0] == "command" and ports is None:
                kind, ports = sdc_objects(word, where)
                if kind != "ports":
                    raise Unreadable(f"{where}: {name} on {kind}")
            else:
                raise Unreadable(f"{where}: unparsed {name} argument {word[1][:40]}")
            position += 1
        if value is None or ports is None or delay["clock"] is None:
            raise Unreadable(f"{where}: {name} without a value, a clock or ports")
        for port in ports:
            for side in sides or ("min", "max"):
                sdc["delays"].setdefault(port, []).append(dict(delay, side=side, value=value))

    elif name == "set_case_analysis" and len(arguments) == 2 and arguments[0][1] in ("0", "1"):
        kind, objects = sdc_objects(arguments[1], where)
        for item in objects:
            sdc["cases"][(kind, item)] = int(arguments[0][1])

    elif name in SDC_OTHER:
        for word in arguments:
            if word[0] == "command":
                sdc_objects(word, where)

    else:
        raise Unreadable(f"{where}: unparsed command {name or words[0][1][:40]}")


# ======================================================================
# Checks
# ======================================================================

def check_views(folder, views):
    listed = {file: kind for kind, file, _ in views}
    absent = [file for file in REQUIRED if file not in listed]
    extra = [file for file in listed if file not in REQUIRED]
    kinds = [file for file, kind in REQUIRED.items() if listed.get(file, kind) != kind]
    missing = [file for file in listed
               if not os.path.isfile(os.path.join(folder, file))
               or os.path.getsize(os.path.join(folder, file)) == 0]
    detail = f"{len(views)} files listed, {len(REQUIRED)} required"
    for label, items in (("not listed", absent), ("not required", extra),
                         ("of another kind", kinds), ("missing or empty", missing)):
        if items:
            detail += f", {label}: {names(items)}"
    report(not (absent or extra or kinds or missing), "views", detail)

    changed = []
    for _, file, digest in views:
        if file in missing:
            continue
        sha = hashlib.sha256()
        with open(os.path.join(folder, file), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            changed.append(file)
    report(not changed, "views-sha256", f"{len(views) - len(missing)} checksums"
           + (f", differ: {names(changed)}" if changed else ""))


def check_lef(lef, ports, supplies):
    signal = {name for name, (use, _, _) in lef.items() if use not in ("POWER", "GROUND")}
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
    turned = {name for name in signal & set(ports) if lef[name][2] != ports[name]}
    if turned:
        detail += f", direction differs: {names(turned)}"
    report(not lacking and not extra and not turned and supply == supplies
           and len(lef) == len(ports) + len(supplies), "lef-pins", detail)


def check_liberty(path, ports):
    cell, pins, directions = read_liberty(path)
    file = os.path.basename(path)
    lacking = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    detail = f"{file}: cell {cell}, {len(pins)} pins"
    if lacking:
        detail += f", not in the model: {names(lacking)}"
    if extra:
        detail += f", not in the netlist: {names(extra)}"
    turned = {name for name in set(pins) & set(ports) if directions.get(name) != ports[name]}
    if turned:
        detail += f", direction differs: {names(turned)}"
    report(cell == DESIGN and not lacking and not extra and not turned, "liberty-ports", detail)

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
        shapes = lef.get(name, ("SIGNAL", [], None))[1]
        if not shapes:
            wrong.append(name)
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if layer != row[4] or abs((x0 + x1) / 2 - row[5]) > 0.001 \
                or abs((y0 + y1) / 2 - row[6]) > 0.001:
            wrong.append(name)
    report(not wrong, "pins-lef",
           f"{len(listed)} rows against the LEF shapes" + (f", differ: {names(wrong)}" if wrong else ""))


# ======================================================================
# Scan chains
# ======================================================================

class Netlist:
    """Drivers and loads of each net of the delivered netlist."""

    def __init__(self, instances, aliases):
        self.instances = instances
        self.aliases = aliases
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                net = self.net(net)
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name):
        for _ in range(16):
            if name not in self.aliases:
                break
            name = self.aliases[name]
        return name

    def pin_net(self, instance, pin):
        return self.net(self.instances[instance][1].get(pin, ""))

    def source(self, net):
        """(instance, pin) behind buffers and pairs of inverters, (None,
        port) for a port, or (None, None) behind an odd inverter count."""
        net = self.net(net)
        inverted = False
        for _ in range(64):
            if net not in self.driver:
                return (None, None if inverted else net)
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.pin_net(name, "A")
                continue
            return (name, pin) if not inverted else (None, None)
        return (None, None)

    def clock_root(self, instance, pin="CLK"):
        """Port at the root of a clock pin, through buffers and clock gates."""
        net = self.pin_net(instance, pin)
        for _ in range(64):
            if net not in self.driver:
                return net
            name, out = self.driver[net]
            master = self.instances[name][0]
            if out == "GCLK":
                net = self.pin_net(name, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(name, "A")
            else:
                return None
        return None

    def register_of(self, net):
        """Instance whose Q pin drives a net named in the RTL."""
        for name, (master, pins) in self.instances.items():
            if self.net(pins.get("Q", "")) == net:
                return name
        return None

    def chain_loads(self, net, gate_inputs):
        """Chain elements that a net reaches through buffers and inverters:
        (kind, instance, inverted)."""
        found = []
        stack = [(self.net(net), False)]
        visited = set()
        while stack:
            net, inverted = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in self.loads.get(net, ()):
                master, pins = self.instances[name]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inverted))
                elif pin == "D" and master == LOCKUP and name.startswith("scan_lockup_"):
                    found.append(("lockup", name, inverted))
                elif (name, pin) in gate_inputs:
                    found.append(("gate", name, inverted))
                elif pin == "A" and BUFFER.match(master) and "X" in pins:
                    stack.append((self.net(pins["X"]), inverted))
                elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                    stack.append((self.net(pins["Y"]), not inverted))
        return found


def trace_chains(netlist, count):
    """Elements of each chain from scan_in[c] to scan_out[c], as traced
    in the netlist, and the faults found on the way."""
    problems = []
    test_mode = netlist.register_of(TEST_MODE)
    if test_mode is None:
        problems.append(f"no register drives {TEST_MODE}")

    # Output gate of each chain: an AND of the chain end with test_mode,
    # driving scan_out[c] through buffers
    gate_inputs = set()
    gates = {}
    for chain in range(count):
        name, pin = netlist.source(f"scan_out[{chain}]")
        if name is None or not OUTPUT_GATE.match(netlist.instances[name][0]) or pin != "X":
            problems.append(f"chain {chain}: scan_out[{chain}] is not driven by an AND gate")
            continue
        inputs = [pin for pin in ("A", "B")
                  if netlist.source(netlist.pin_net(name, pin)) != (test_mode, "Q")]
        if len(inputs) != 1:
            problems.append(f"chain {chain}: gate {name} does not take test_mode on one input")
            continue
        gate_inputs.add((name, inputs[0]))
        gates[name] = chain

    traced = []
    for chain in range(count):
        elements = []
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            found = netlist.chain_loads(net, gate_inputs)
            where = f"chain {chain} after element {len(elements)}"
            if not found:
                problems.append(f"{where}: reaches no further element")
                break
            if len(found) > 1:
                problems.append(f"{where}: reaches {len(found)} elements, "
                                f"{names([item[1] for item in found], 3)}")
                break
            kind, name, inverted = found[0]
            if inverted:
                problems.append(f"{where}: {name} is reached through an odd number of inverters")
            if name in seen:
                problems.append(f"{where}: {name} closes a loop")
                break
            seen.add(name)
            elements.append((kind, name))
            if kind == "gate":
                if gates[name] != chain:
                    problems.append(f"{where}: gate {name} drives another chain's scan_out")
                break
            net = netlist.pin_net(name, "Q")
        traced.append(elements)
    return traced, problems


def check_scan_chains(netlist, ports, path):
    count = len([name for name in ports if name.startswith("scan_in[")])
    order = read_scan_order(path)
    traced, problems = trace_chains(netlist, count)
    file = os.path.basename(path)
    if len(order) != count:
        problems.append(f"{file} lists {len(order)} chains for {count} scan_in ports")
    for chain, (found, listed) in enumerate(zip(traced, order)):
        for position, (element, entry) in enumerate(zip(found, listed)):
            if element != entry:
                problems.append(f"chain {chain} element {position}: {' '.join(entry)} in {file}, "
                                f"{' '.join(element)} in the netlist")
                break
        else:
            if len(found) != len(listed):
                problems.append(f"chain {chain}: {len(listed)} elements in {file}, "
                                f"{len(found)} in the netlist")

    flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    chained = {name for elements in traced for kind, name in elements if kind == "flop"}
    if flops - chained:
        problems.append(f"{len(flops - chained)} scan flops on no chain, such as "
                        f"{sorted(flops - chained)[0]}")
    latches = sum(kind == "lockup" for elements in traced for kind, _ in elements)
    detail = (f"{file}: {count} chains, {len(chained)} of {len(flops)} scan flops and "
              f"{latches} lockup latches traced from scan_in to scan_out")
    if problems:
        detail += f", {len(problems)} faults: " + "; ".join(problems[:3])
    report(not problems, "scan-chains", detail)


# ======================================================================
# Constraints
# ======================================================================

def budget(port, mode):
    """(direction, clock, maximum delay) of a port in a mode, or None for
    a port that takes no delay."""
    if port in UNTIMED:
        return None
    clock_period = SHIFT_PERIOD if mode == "shift" else PERIODS["clk"]
    if port.startswith("in_"):
        return "input", "clk", STREAM_BUDGET
    if port.startswith("out_"):
        return "output", "clk", STREAM_BUDGET
    if port in ("tap_tms", "tap_tdi"):
        return "input", "tck", TAP_SHARE * PERIODS["tck"]
    if port == "tap_tdo":
        return "output", "tck", TAP_SHARE * PERIODS["tck"]
    # The scan ports are budgeted for shift alone. In the other modes the
    # constraints give them half the clk period, so that no port is free.
    if port.startswith("scan_"):
        direction = "output" if port.startswith("scan_out") else "input"
        return direction, "clk", SCAN_SHARE * clock_period
    return "unknown", None, None


def check_sdc(path, mode, ports, netlist):
    sdc = read_sdc(path)
    file = os.path.basename(path)

    # Clocks
    faults = []
    if sdc["design"] != DESIGN:
        faults.append(f"current_design {sdc['design']}")
    if set(sdc["clocks"]) != set(PERIODS):
        faults.append(f"clocks {names(sdc['clocks'])}")
    for name, period in PERIODS.items():
        clock = sdc["clocks"].get(name)
        if mode == "shift" and name == "clk":
            period = SHIFT_PERIOD
        if clock is None:
            continue
        if not close(clock["period"], period):
            faults.append(f"{name} period {clock['period']} ns, not {period}")
        if clock["ports"] != [name]:
            faults.append(f"{name} on ports {clock['ports']}")
        if clock["waveform"] not in (None, [0.0, period / 2]):
            faults.append(f"{name} waveform {clock['waveform']}")
        for check, value in UNCERTAINTY.items():
            found = sdc["uncertainty"].get((name, check))
            if not close(found, value):
                faults.append(f"{name} {check} uncertainty {found}, not {value}")
    clocks = ", ".join(f"{name} {clock['period']:g} ns" for name, clock in sdc["clocks"].items())
    report(not faults, "sdc-clocks", f"{file}: {clocks}" + (", " + "; ".join(faults) if faults else ""))

    # Port budgets. tap_tdo is launched on the falling edge of tck, and its
    # budget counts to the next rising edge, so no delay names a falling edge.
    faults = []
    for port in sorted(set(sdc["delays"]) - set(ports)):
        faults.append(f"{port} is no port")
    for port in sorted(ports):
        wanted = budget(port, mode)
        delays = sdc["delays"].get(port, [])
        if wanted is None:
            if delays:
                faults.append(f"{port} takes a delay")
            continue
        direction, clock, value = wanted
        maxima = [delay for delay in delays if delay["side"] == "max"]
        minima = [delay for delay in delays if delay["side"] == "min"]
        if len(maxima) != 1 or len(minima) != 1:
            faults.append(f"{port} has {len(maxima)} max and {len(minima)} min delays")
            continue
        for delay in delays:
            if delay["direction"] != direction or delay["clock"] != clock or delay["fall"]:
                faults.append(f"{port} has an {delay['direction']} delay on "
                              f"{delay['clock']} {'fall' if delay['fall'] else 'rise'}")
            reference = delay["reference"]
            if reference is None:
                faults.append(f"{port} delay has no reference pin")
            else:
                instance, _, pin = reference.rpartition("/")
                if instance not in netlist.instances or pin != "CLK" or \
                        netlist.clock_root(instance) != clock:
                    faults.append(f"{port} reference pin {reference} is no {clock} register clock pin")
        if not close(maxima[0]["value"], value):
            faults.append(f"{port} {direction} delay {maxima[0]['value']} ns, not {value:.4g}")
    timed = sum(1 for port in ports if budget(port, mode) is not None)
    detail = f"{file}: {len(sdc['delays'])} ports with delays, {timed} expected"
    report(not faults, "sdc-budgets", detail + (f", {len(faults)} faults: " + "; ".join(faults[:4])
                                                   if faults else ""))

    # Case analysis of the mode
    faults = []
    for target, value in CASES[mode].items():
        if target in ports:
            found = sdc["cases"].get(("ports", target))
        else:
            register = netlist.register_of(target)
            found = sdc["cases"].get(("pins", f"{register}/Q"))
        if found != value:
            faults.append(f"{target} held at {found}, not {value}")
    held = ", ".join(f"{target} {value}" for target, value in CASES[mode].items())
    report(not faults, "sdc-modes", f"{file}: {held}" + (", " + "; ".join(faults) if faults else ""))


# ======================================================================
# Routed layout
# ======================================================================

def check_def(path, lef_path, lef, ports):
    design, units, die, declared, pins = read_def(path)
    width, height = read_lef_size(lef_path)
    file = os.path.basename(path)
    (x0, y0), (x1, y1) = die
    size = ((x1 - x0) / units, (y1 - y0) / units)
    faults = []
    if design != DESIGN:
        faults.append(f"DESIGN {design}")
    if (x0, y0) != (0, 0) or abs(size[0] - width) > 0.5 / units or abs(size[1] - height) > 0.5 / units:
        faults.append(f"DIEAREA {size[0]:g} by {size[1]:g} um from ({x0}, {y0}), "
                      f"LEF SIZE {width:g} by {height:g}")
    report(not faults, "def-die", f"{file}: {design}, {size[0]:g} by {size[1]:g} um"
           + (", " + "; ".join(faults) if faults else ""))

    faults = []
    if declared != len(pins):
        faults.append(f"PINS {declared} declared, {len(pins)} listed")
    if set(pins) - set(lef):
        faults.append(f"not in the LEF: {names(set(pins) - set(lef))}")
    if set(lef) - set(pins):
        faults.append(f"not in the DEF: {names(set(lef) - set(pins))}")
    wrong = {name for name, (direction, use) in pins.items()
             if name in lef and (use in ("POWER", "GROUND")) != (lef[name][0] in ("POWER", "GROUND"))
             or name in ports and (direction or "").lower() != ports[name]}
    if wrong:
        faults.append(f"direction or use differs: {names(wrong)}")
    report(not faults, "def-pins", f"{file}: {len(pins)} pins, {len(lef)} in the LEF"
           + (", " + "; ".join(faults) if faults else ""))


def check_database(path):
    with open(path, "rb") as handle:
        head = handle.read(len(DATABASE_MAGIC))
    size = os.path.getsize(path)
    report(head == DATABASE_MAGIC, "database",
           f"{os.path.basename(path)}: {size / 1e6:.1f} MB"
           + ("" if head == DATABASE_MAGIC else ", no database header"))


# ======================================================================
# Scan patterns
# ======================================================================

def plain_records(path):
    """(line number, words) of each line of a plain pattern file but its
    comments."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split(" ")
            if "" in words:
                raise Unreadable(f"{path}:{number}: words not separated by single spaces")
            yield number, words


def read_patterns(path):
    """Header, setup vectors and pattern count of a plain pattern file,
    the chain strings of patterns 0 and 1 and of the last two, the last
    compared unload bit of each chain, and the strings of a wrong length
    or with a wrong character. The file is read line by line, so that a
    set of any size fits in memory."""
    records = plain_records(path)
    faults = []

    def record(key, count=None):
        item = next(records, None)
        if item is None:
            raise Unreadable(f"{path}: the file ends where {key} was expected")
        number, words = item
        if words[0] != key or count is not None and len(words) != count:
            raise Unreadable(f"{path}:{number}: unparsed line {' '.join(words)[:60]} "
                             f"where {key} was expected")
        return number, words[1:]

    def integer(word, number):
        if not word.isdigit():
            raise Unreadable(f"{path}:{number}: {word[:20]} is no count")
        return int(word)

    # A string of the wrong length or characters is noted and the reading
    # goes on, so that the STIL and coverage checks still run
    def string(text, length, allowed, number, label):
        if len(text) != length:
            faults.append(f"line {number} {label} has {len(text)} characters, not {length}")
        elif not set(text) <= set(allowed):
            faults.append(f"line {number} {label} has characters other than {allowed}")
        return text

    def port_names(key):
        number, words = record(key)
        count = integer(words[0], number)
        listed = words[1:]
        if len(listed) != count or len(set(listed)) != count:
            raise Unreadable(f"{path}:{number}: {len(listed)} names, {len(set(listed))} distinct, "
                             f"for {key} {count}")
        return listed

    # Header
    number, words = record("format", 2)
    if words != ["1"]:
        raise Unreadable(f"{path}:{number}: format {words[0]}, not 1")
    number, words = record("set", 2)
    plain = {"set": words[0]}
    number, words = record("chains", 2)
    chains = integer(words[0], number)
    number, words = record("shifts", 2)
    shifts = integer(words[0], number)
    number, words = record("lengths", chains + 1)
    lengths = [integer(word, number) for word in words]
    if not all(0 < length <= shifts for length in lengths):
        raise Unreadable(f"{path}:{number}: a chain length outside 1 to {shifts}")
    inputs = port_names("inputs")
    outputs = port_names("outputs")

    # Setup vectors
    number, words = record("setup", 2)
    setup = []
    for _ in range(integer(words[0], number)):
        number, words = record("tap", 6)
        if any(word not in ("0", "1") for word in words[:4]) or words[4] not in ("0", "1", "X"):
            raise Unreadable(f"{path}:{number}: unparsed setup vector {' '.join(words)}")
        setup.append(words)
    number, words = record("patterns", 2)
    declared = integer(words[0], number)

    # Patterns
    kept = {}
    recent = []
    reach = [0] * chains
    index = 0
    for number, words in records:
        if len(words) != 3 or words[:2] != ["pattern", str(index)] or words[2] not in PATTERN_KINDS:
            raise Unreadable(f"{path}:{number}: unparsed line {' '.join(words)[:60]} "
                             f"where pattern {index} was expected")
        if index == 0 and words[2] != "flush":
            raise Unreadable(f"{path}:{number}: pattern 0 is a {words[2]} pattern, not the flush")
        number, words = record("capture", 3)
        if words[0] not in ("0", "1", "2", "3") or words[1] not in ("0", "1"):
            raise Unreadable(f"{path}:{number}: unparsed capture {' '.join(words)}")
        number, words = record("inputs", 2)
        string(words[0], len(inputs), "01", number, "inputs")
        loads = []
        for chain in range(chains):
            number, words = record("load", 3)
            if words[0] != str(chain):
                raise Unreadable(f"{path}:{number}: load {words[0]} where load {chain} was expected")
            loads.append(string(words[1], shifts, "01", number, f"load {chain}"))
        number, words = record("strobe", 2)
        string(words[0], len(outputs), "01X", number, "strobe")
        unloads = []
        for chain in range(chains):
            number, words = record("unload", 3)
            if words[0] != str(chain):
                raise Unreadable(f"{path}:{number}: unload {words[0]} where unload {chain} was expected")
            unloads.append(string(words[1], shifts, "01X", number, f"unload {chain}"))
            reach[chain] = max(reach[chain], len(words[1].rstrip("X")))
        if index < 2:
            kept[index] = (loads, unloads)
        recent = recent[-1:] + [(index, (loads, unloads))]
        index += 1
    kept.update(recent)

    plain.update(chains=chains, shifts=shifts, lengths=lengths, inputs=inputs, outputs=outputs,
                 setup=setup, declared=declared, count=index, kept=kept, reach=reach, faults=faults)
    return plain


def read_stil(path, wanted):
    """Signals, scan chains, setup vectors and the index of each pattern
    Call of a STIL file, with the scan strings of the Calls in wanted."""
    signals = {}
    chains = {}
    setup = []
    calls = []
    strings = {}
    section = block = call = None
    depth = 0
    with open(path) as handle:
        if handle.readline().strip() != "STIL 1.0;":
            raise Unreadable(f"{path}:1: no STIL 1.0 statement")
        for number, line in enumerate(handle, 2):
            text = line.strip()
            where = f"{path}:{number}"
            opens = text.count("{")
            closes = text.count("}")
            if depth == 0:
                if opens:
                    section = text.split()[0]
                elif text:
                    raise Unreadable(f"{where}: unparsed line {text[:60]}")

            elif section == "Signals" and depth == 1 and text != "}":
                match = re.fullmatch(r'"([^"]+)" (In|Out);', text)
                if not match or match.group(1) in signals:
                    raise Unreadable(f"{where}: unparsed signal {text[:60]}")
                signals[match.group(1)] = match.group(2)

            elif section == "ScanStructures" and depth == 1 and opens:
                match = re.fullmatch(r'ScanChain "([^"]+)" \{', text)
                if not match or match.group(1) in chains:
                    raise Unreadable(f"{where}: unparsed scan chain {text[:60]}")
                block = match.group(1)
                chains[block] = {}
            elif section == "ScanStructures" and depth == 2 and text != "}":
                match = re.fullmatch(r'(\w+) "?([^";]*)"?;', text)
                if not match:
                    raise Unreadable(f"{where}: unparsed scan chain statement {text[:60]}")
                chains[block][match.group(1)] = match.group(2)

            elif section == "Procedures" and depth == 1 and opens:
                match = re.fullmatch(r'"(\w+)" \{', text)
                if not match:
                    raise Unreadable(f"{where}: unparsed procedure {text[:60]}")
                block = match.group(1)
            elif section == "Procedures" and depth == 2 and block == "test_setup" \
                    and text.startswith("V "):
                tap = re.search(r'"tap_in" = ([01]{4});', text)
                tdo = re.search(r'"tap_tdo" = ([LHX]);', text)
                if not tap or not tdo or opens != closes:
                    raise Unreadable(f"{where}: unparsed setup vector {text[:60]}")
                setup.append(list(tap.group(1)) + [tdo.group(1)])

            # Pattern statements and the scan strings of each Call
            elif section == "Pattern" and depth == 1 and text.startswith('"'):
                match = re.fullmatch(r'"([^"]+)": Call "(\w+)"( \{|;)', text)
                if not match:
                    raise Unreadable(f"{where}: unparsed Call {text[:60]}")
                label = match.group(1)
                if label.startswith("pattern "):
                    if not label[8:].isdigit():
                        raise Unreadable(f"{where}: unparsed Call label {label}")
                    calls.append(int(label[8:]))
                call = label if opens and label in wanted else None
                if call:
                    strings[call] = {}
            elif section == "Pattern" and depth == 1 and not text.startswith(("W ", "V ", "}")):
                raise Unreadable(f"{where}: unparsed pattern statement {text[:60]}")
            elif section == "Pattern" and depth == 2:
                match = re.fullmatch(r'"([^"]+)" = ([01LHX]+);( \})?', text)
                if not match:
                    raise Unreadable(f"{where}: unparsed scan string {text[:60]}")
                if call:
                    strings[call][match.group(1)] = match.group(2)

            depth += opens - closes
            if depth < 0:
                raise Unreadable(f"{where}: unmatched closing brace")
    if depth:
        raise Unreadable(f"{path}: the file ends inside a block")
    return signals, chains, setup, calls, strings


def read_coverage(path):
    """Pattern and setup counts, coverage figures, collapsed fault count
    and the count of each class of a coverage report."""
    facts = {}
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            head = " ".join(words[:2])
            try:
                if head in ("test coverage", "fault coverage") and len(words) == 3 \
                        and words[2].endswith("%"):
                    key, value = words[0], float(words[2][:-1])
                elif head == "faults collapsed" and len(words) == 3:
                    key, value = "collapsed", int(words[2])
                elif head == "setup vectors" and len(words) >= 3:
                    key, value = "setup", int(words[2])
                elif words[:1] == ["patterns"] and len(words) >= 2:
                    key, value = "patterns", int(words[1])
                elif words[:1] == ["class"] and len(words) == 3:
                    key, value = f"class {words[1]}", int(words[2])
                elif words[:1] == ["set"] and len(words) == 2:
                    key, value = "set", words[1]
                elif head in ("test coverage", "fault coverage", "faults collapsed", "setup vectors") \
                        or words[:1] in (["patterns"], ["class"], ["set"]):
                    raise ValueError(line)
                else:
                    continue
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()[:60]}")
            if key in facts:
                raise Unreadable(f"{path}:{number}: {key} given twice")
            facts[key] = value
            if key.startswith("class "):
                classes[key[6:]] = value
    return facts, classes


def check_patterns_format(path, name):
    plain = read_patterns(path)
    faults = plain["faults"][:3]
    if len(plain["faults"]) > 3:
        faults.append(f"{len(plain['faults']) - 3} more wrong strings")
    if plain["set"] != name:
        faults.append(f"set {plain['set']}, not {name}")
    if plain["count"] == 0:
        faults.append("no pattern")
    if plain["declared"] != plain["count"]:
        faults.append(f"patterns {plain['declared']} declared, {plain['count']} found")
    report(not faults, "patterns-format",
           f"{os.path.basename(path)}: {plain['count']} patterns, {len(plain['setup'])} setup vectors, "
           f"{plain['chains']} chains of {plain['shifts']} shifts"
           + (", " + "; ".join(faults) if faults else ""))
    return plain


def check_patterns_chains(path, plain, order, ports):
    flops = [sum(kind == "flop" for kind, _ in chain) for chain in order]
    faults = []
    if plain["chains"] != len(flops):
        faults.append(f"chains {plain['chains']}, {len(flops)} in the scan view")
    wrong = [f"chain {chain} {length}, not {count}"
             for chain, (length, count) in enumerate(zip(plain["lengths"], flops)) if length != count]
    if wrong:
        faults.append("lengths " + ", ".join(wrong[:4]))
    if plain["shifts"] != max(flops, default=0):
        faults.append(f"shifts {plain['shifts']}, longest chain {max(flops, default=0)}")
    past = [str(chain) for chain, (last, length) in enumerate(zip(plain["reach"], plain["lengths"]))
            if last > length]
    if past:
        faults.append(f"unload bits past the end of chain {' '.join(past[:4])}")
    for key, prefix in (("inputs", "in_"), ("outputs", "out_")):
        wanted = {port for port in ports if port.startswith(prefix)}
        if set(plain[key]) - wanted:
            faults.append(f"{key} not in the netlist: {names(set(plain[key]) - wanted)}")
        if wanted - set(plain[key]):
            faults.append(f"netlist {key} not listed: {names(wanted - set(plain[key]))}")
    detail = (f"{os.path.basename(path)}: {len(flops)} chains of {min(flops, default=0)} to "
              f"{max(flops, default=0)} flops, {len(plain['inputs'])} inputs and "
              f"{len(plain['outputs'])} outputs against the scan view and the netlist")
    report(not faults, "patterns-chains", detail + (", " + "; ".join(faults) if faults else ""))


def check_stil(path, plain):
    last = plain["count"] - 1
    shown = sorted({0, min(1, last), last})
    signals, chains, setup, calls, strings = read_stil(
        path, {f"pattern {index}" for index in shown} | {"unload"})
    count = plain["chains"]
    faults = []

    # Signals
    wanted = dict.fromkeys(TEST_INPUTS + tuple(f"scan_in[{chain}]" for chain in range(count))
                           + tuple(plain["inputs"]), "In")
    wanted.update(dict.fromkeys(TEST_OUTPUTS + tuple(f"scan_out[{chain}]" for chain in range(count))
                                + tuple(plain["outputs"]), "Out"))
    lacking = set(wanted) - set(signals)
    extra = set(signals) - set(wanted)
    turned = {name for name in set(wanted) & set(signals) if signals[name] != wanted[name]}
    for label, items in (("not declared", lacking), ("not expected", extra),
                         ("direction differs", turned)):
        if items:
            faults.append(f"signals {label}: {names(items)}")

    # Scan chains
    pairs = {(chain.get("ScanIn"), chain.get("ScanOut")) for chain in chains.values()}
    if len(chains) != count or pairs != {(f"scan_in[{chain}]", f"scan_out[{chain}]")
                                         for chain in range(count)}:
        faults.append(f"{len(chains)} ScanChain blocks do not pair scan_in and scan_out "
                      f"of {count} chains")
    lengths = {chain.get("ScanLength") for chain in chains.values()}
    if lengths != {str(plain["shifts"])}:
        faults.append(f"ScanLength {names(str(length) for length in lengths)}, not {plain['shifts']}")

    # Setup through the TAP
    vectors = [words[:4] + [words[4].translate(STROBE)] for words in plain["setup"]]
    if len(setup) != len(vectors):
        faults.append(f"test_setup has {len(setup)} V statements for {len(vectors)} setup vectors")
    elif setup != vectors:
        first = next(number for number, pair in enumerate(zip(setup, vectors)) if pair[0] != pair[1])
        faults.append(f"setup vector {first} differs")

    # Pattern Calls
    if calls != list(range(plain["count"])):
        faults.append(f"{len(calls)} pattern Calls for {plain['count']} patterns")

    # Scan strings against the plain file
    expected = {}
    for index in shown:
        loads = plain["kept"][index][0]
        before = plain["kept"][index - 1][1] if index else ["X" * plain["shifts"]] * count
        expected[f"pattern {index}"] = (loads, before)
    expected["unload"] = (["0" * plain["shifts"]] * count, plain["kept"][last][1])
    for label, (loads, unloads) in expected.items():
        if label not in strings:
            faults.append(f"no Call {label}")
            continue
        differ = [f"scan_in[{chain}]" for chain in range(count)
                  if strings[label].get(f"scan_in[{chain}]") != loads[chain]]
        differ += [f"scan_out[{chain}]" for chain in range(count)
                   if strings[label].get(f"scan_out[{chain}]") != unloads[chain].translate(STROBE)]
        if differ:
            faults.append(f"{label} differs from the plain file on {names(differ, 3)}")

    detail = (f"{os.path.basename(path)}: {len(signals)} signals, {len(chains)} chains, "
              f"{len(setup)} setup vectors, {len(calls)} pattern Calls, "
              f"patterns {' '.join(map(str, shown))} and the unload against the plain file")
    report(not faults, "stil", detail + (", " + "; ".join(faults) if faults else ""))


def check_coverage(path, name, plain):
    facts, classes = read_coverage(path)
    faults = []
    absent = [key for key in ("set", "patterns", "setup", "test", "fault", "collapsed") if key not in facts]
    absent += [f"class {label}" for label in FAULT_CLASSES if label not in classes]
    if absent:
        raise Unreadable(f"{path}: no line for {', '.join(absent)}")
    if set(classes) != set(FAULT_CLASSES):
        faults.append(f"classes {names(classes)}, not {' '.join(FAULT_CLASSES)}")
    if facts["set"] != name:
        faults.append(f"set {facts['set']}, not {name}")
    if facts["patterns"] != plain["count"]:
        faults.append(f"patterns {facts['patterns']}, {plain['count']} in the plain file")
    if facts["setup"] != len(plain["setup"]):
        faults.append(f"setup vectors {facts['setup']}, {len(plain['setup'])} in the plain file")
    if sum(classes.values()) != facts["collapsed"]:
        faults.append(f"classes sum to {sum(classes.values())}, not {facts['collapsed']}")

    # Both figures again from the classes, DS and DI as detected
    detected = classes["DS"] + classes["DI"]
    testable = facts["collapsed"] - classes["UT"]
    for key, whole in (("test", testable), ("fault", facts["collapsed"])):
        figure = 100.0 * detected / whole if whole else -1.0
        if abs(figure - facts[key]) > PERCENT_TOLERANCE:
            faults.append(f"{key} coverage {facts[key]:.2f}%, {figure:.2f}% from the classes")
    detail = (f"{os.path.basename(path)}: {facts['patterns']} patterns, test coverage {facts['test']:.2f}%, "
              f"fault coverage {facts['fault']:.2f}%, {facts['collapsed']} faults collapsed")
    report(not faults, "coverage", detail + (", " + "; ".join(faults) if faults else ""))


def check_pattern_set(folder, name, order, ports):
    patterns = os.path.join(folder, f"nsb_{name}.pat")
    stil = os.path.join(folder, f"nsb_{name}.stil")
    coverage = os.path.join(folder, f"nsb_{name}_coverage.txt")
    plain = guarded("patterns-format", check_patterns_format, patterns, name)
    if plain is None:
        for key, path in (("patterns-chains", patterns), ("stil", stil), ("coverage", coverage)):
            report(False, key, f"{os.path.basename(path)}: not checked, nsb_{name}.pat is unreadable")
        return
    if order is None or ports is None:
        report(False, "patterns-chains", f"nsb_{name}.pat: not checked, no scan order or netlist ports")
    else:
        guarded("patterns-chains", check_patterns_chains, patterns, plain, order, ports)
    guarded("stil", check_stil, stil, plain)
    guarded("coverage", check_coverage, coverage, name, plain)


# ======================================================================
# Main
# ======================================================================

def guarded(key, check, *arguments):
    # A crash on a malformed view is that view's failure
    try:
        return check(*arguments)
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        report(False, key, f"{type(error).__name__}: {error}")
        return None


def read_ports(views, folder):
    netlists = [os.path.join(folder, file) for kind, file, _ in views if kind == "Netlist"]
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
    if not views:
        print("HANDOFF CHECK FAIL")
        sys.exit(1)

    def files(kind):
        return [os.path.join(folder, file) for listed, file, _ in views if listed == kind]

    check_views(folder, views)
    found = guarded("netlist", read_ports, views, folder)
    lefs = files("LEF")
    libraries = files("Liberty")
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

    # Scan chains and constraints against the timing netlist
    netlist = None
    if found:
        loaded = guarded("netlist", read_netlist, files("Netlist")[0])
        netlist = Netlist(*loaded) if loaded else None
    for order in files("Scan"):
        if netlist:
            guarded("scan-chains", check_scan_chains, netlist, found[0], order)
    for sdc in files("SDC"):
        mode = re.fullmatch(r"nsb_(\w+)\.sdc", os.path.basename(sdc))
        if not mode or mode.group(1) not in MODES:
            report(False, "sdc", f"{os.path.basename(sdc)} names no mode")
        elif netlist:
            guarded("sdc", check_sdc, sdc, mode.group(1), found[0], netlist)

    # Routed layout
    for layout in files("DEF"):
        if found and lef:
            guarded("def-die", check_def, layout, lefs[0], lef, found[0])
    for database in files("Database"):
        guarded("database", check_database, database)

    # Scan patterns of each set against the scan order and the netlist
    orders = files("Scan")
    order = guarded("patterns-chains", read_scan_order, orders[0]) if orders else None
    for name in PATTERN_SETS:
        check_pattern_set(folder, name, order, found[0] if found else None)

    if not netlist or not files("Scan") or not files("SDC") or not files("DEF") \
            or not files("Database"):
        report(False, "views", "a netlist, scan order, SDC, DEF or database was not checked")
    print("HANDOFF CHECK " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
