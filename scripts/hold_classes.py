#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_classes.py    Endpoints behind the hold buffers of a layout
# ----------------------------------------------------------------------

"""Usage: hold_classes.py FINAL.def NEW_CELLS LEF...

NEW_CELLS lists the cells that the ECO stage added, one name and master a
line; '-' takes every hold buffer of the layout instead. Each hold buffer
is followed through the hold buffers and gates after it to the register,
latch or macro pins that it delays,
and counted under the class of those pins. Exits 1 on a file that can't be
read or parsed, or on a hold buffer with no load.
"""

import re
import sys
from collections import Counter, defaultdict

HOLD_NAME = re.compile(r"hold\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|slgcp)|RM_IHPSG13_")
SYNCHRONIZER = re.compile(r"(^|\.)u_(request_)?sync\.|(^|\.)u_reset_sync\.")


def fail(text):
    print(f"HOLD FAIL: {text}")
    sys.exit(1)


# ======================================================================
# Readers
# ======================================================================

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    if not directions:
        fail("no pin directions in the LEF files")
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "components" and words[0] == "-":
                masters[unescape(words[1])] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    current = unescape(words[1])
                    nets[current] = []
                    words = words[2:]
                    collecting = True
                elif current is None:
                    continue
                if not collecting:
                    continue
                if "+" in words or ";" in words:
                    cut = min(words.index(mark) for mark in ("+", ";") if mark in words)
                    words = words[:cut]
                    collecting = False
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    nets[current].append((unescape(inst), pin))
    if not masters or not nets:
        fail(f"no components or nets in {path}")
    return masters, nets


# ======================================================================
# Classes
# ======================================================================

def main():
    if len(sys.argv) < 4:
        fail("usage: hold_classes.py FINAL.def NEW_CELLS LEF...")
    masters, nets = read_def(sys.argv[1])
    directions = read_lef_directions(sys.argv[3:])

    if sys.argv[2] == "-":
        chosen = {name for name in masters if HOLD_NAME.search(name)}
    else:
        chosen = set()
        try:
            lines = open(sys.argv[2]).read().splitlines()
        except OSError as error:
            fail(f"can't read {sys.argv[2]}: {error}")
        for line in lines:
            words = line.split()
            if len(words) != 2:
                fail(f"unparsed line in {sys.argv[2]}: {line!r}")
            if HOLD_NAME.search(words[0]):
                chosen.add(unescape(words[0]))
        missing = [name for name in chosen if name not in masters]
        if missing:
            fail(f"{len(missing)} listed cells are not in the layout, such as {missing[0]}")
    if not chosen:
        fail("no hold buffer to class")

    # Pin to net, and the net's driver and loads
    net_of = {}
    driver = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                direction = "INPUT_PORT"
            else:
                master = masters.get(inst)
                if master is None:
                    fail(f"net {net} reaches {inst}, which is not a component")
                direction = directions.get((master, pin))
                if direction is None:
                    fail(f"no direction for pin {pin} of {master}")
            if direction in ("OUTPUT", "INPUT_PORT"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def output_net(inst):
        for pin in ("X", "Y"):
            if (inst, pin) in net_of:
                return net_of[(inst, pin)]
        fail(f"hold buffer {inst} has no output net")

    def input_net(inst):
        if (inst, "A") not in net_of:
            fail(f"hold buffer {inst} has no input net")
        return net_of[(inst, "A")]

    is_hold = lambda inst: inst in masters and HOLD_NAME.search(inst)

    # Start of a data path: the first driver before the hold buffers and
    # plain buffers, with the clock net of a register there
    def launch(net):
        for depth in range(64):
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return ("port", None)
            master = masters[inst]
            if (is_hold(inst) or re.match(r"sg13g2_(buf|dlygate)", master)) and (inst, "A") in net_of:
                net = net_of[(inst, "A")]
                continue
            return (inst, net_of.get((inst, "CLK")) or net_of.get((inst, "GATE_N")) or net_of.get((inst, "GATE")))
        return None

    def endpoint_class(inst, pin, start_net):
        if inst == "PIN":
            return "output port"
        master = masters[inst]
        if master.startswith("RM_IHPSG13_1P_512x64"):
            return "SRAM input, basis macro"
        if master.startswith("RM_IHPSG13_1P_256x32"):
            return "SRAM input, weight macro"
        if SYNCHRONIZER.search(inst):
            return "crossing, synchronizer"
        if pin == "SCD" or master.startswith("sg13g2_dllrq"):
            source = launch(start_net)
            capture_clock = net_of.get((inst, "CLK")) or net_of.get((inst, "GATE_N"))
            if source is None or source[1] is None:
                return "scan data, from a port or logic"
            if source[1] == capture_clock:
                return "scan data, same clock leaf"
            return "scan data, different clock leaves"
        if pin == "RESET_B":
            return "reset"
        source = launch(start_net)
        if source is not None and source[0] == "port":
            return "input port capture"
        return "other register data"

    counts = Counter()
    endpoints = defaultdict(set)
    for inst in sorted(chosen):
        start_net = input_net(inst)
        while True:
            previous = driver.get(start_net, ("PIN", ""))[0]
            if is_hold(previous) and (previous, "A") in net_of:
                start_net = net_of[(previous, "A")]
            else:
                break
        classes = set()
        stack = [output_net(inst)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                if is_hold(load):
                    stack.append(output_net(load))
                elif not SEQUENTIAL.match(masters[load]) and len(seen) < 64:
                    stack.extend(net_of[(load, out)] for out in ("X", "Y", "Q") if (load, out) in net_of)
                else:
                    name = endpoint_class(load, pin, start_net)
                    classes.add(name)
                    endpoints[name].add((load, pin))
            if net in nets and any(part == "PIN" for part, _ in nets[net]):
                classes.add("output port")
                endpoints["output port"].add(("PIN", net))
        if not classes:
            fail(f"hold buffer {inst} has no load")
        counts[classes.pop() if len(classes) == 1 else "several classes"] += 1

    print(f"{'class':36s} {'buffers':>8s} {'endpoints':>10s}")
    for name, count in counts.most_common():
        print(f"{name:36s} {count:8d} {len(endpoints.get(name, ())):10d}")
    print(f"{'all':36s} {sum(counts.values()):8d} {len(set().union(*endpoints.values())):10d}")
    print(f"HOLD PASS: {sum(counts.values())} hold buffers classed")


if __name__ == "__main__":
    main()
