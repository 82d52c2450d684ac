#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan_chains.py    Scan chains of the nsb netlist against their order
# ----------------------------------------------------------------------

"""Usage: check_scan_chains.py NETLIST ORDER --lengths FILE. Exits 1 on any
failure, and writes the lengths for the shift testbench in every case."""

import argparse
import re
import sys

CHAINS = 16
BALANCE = 0.01
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
LOCKUP = "sg13g2_dllrq_1"
OUTPUT_GATE = re.compile(r"^sg13g2_and2_\d")
TEST_MODE = "u_tap.test_mode_q"
CLOCK_GATE = "sg13g2_slgcp_1"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def bare(name):
    return name.strip().lstrip("\\").strip()


# ======================================================================
# Netlist
# ======================================================================

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find(");", text.find("module "))
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        sys.exit(f"FAIL  {path} holds no module")
    instances = {}
    aliases = {}
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for statement in text[start + 2:end].split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "wire", "inout"):
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=")
            aliases[bare(left)] = bare(right)
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"FAIL  unparsed netlist statement: {statement.strip()[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin_name, value in pin.findall(body):
            value = value.strip()
            if value.startswith("{"):
                bits = [bare(bit) for bit in value.strip("{}").split(",")]
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{pin_name}[{position}]"] = bit
            elif value:
                pins[pin_name] = bare(value)
        instances[bare(name)] = (master, pins)
    return instances, aliases


def read_order(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = line.split()
            if words[0] == "chain" and len(words) == 2 and words[1] == str(len(chains)):
                chains.append([])
            elif line.startswith("  ") and chains and len(words) == 1:
                chains[-1].append(("flop", words[0].replace("\\", "")))
            elif line.startswith("  ") and chains and len(words) == 2 and words[0] in ("lockup", "gate"):
                chains[-1].append((words[0], words[1]))
            else:
                sys.exit(f"FAIL  {path}:{number}: unparsed line: {line.rstrip()}")
    return chains


# ======================================================================
# Tracing
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("--lengths", required=True)
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    chains = read_order(args.order)
    print(f"netlist: {len(instances)} instances; order: {len(chains)} chains")

    driver = {}
    for name, (master, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUTS or pin_name.startswith("A_DOUT"):
                driver[net] = (name, pin_name)

    def source_of(net):
        """Port name, or the instance and pin behind buffers and inverters.
        An odd number of inverters is marked, so that it never matches."""
        inversions = 0
        for _ in range(64):
            if net not in driver:
                return ("port", net) if inversions % 2 == 0 else ("inverted port", net)
            name, pin_name = driver[net]
            master, pins = instances[name]
            if PASS_THROUGH.match(master):
                inversions += master.startswith("sg13g2_inv")
                net = pins.get("A")
                continue
            return (name, pin_name) if inversions % 2 == 0 else (name, "inverted " + pin_name)
        return ("loop", net)

    tree_cache = {}

    def clock_tree(net):
        if net not in tree_cache:
            kind, pin_name = source_of(net)
            if kind in ("port", "inverted port"):
                tree_cache[net] = pin_name
            elif instances.get(kind, ("",))[0] == CLOCK_GATE:
                tree_cache[net] = kind
            else:
                tree_cache[net] = f"logic {kind}"
        return tree_cache[net]

    def port_net(port):
        return aliases.get(port, port)

    flops = {n for n, (m, _) in instances.items() if SCAN_FLOP.match(m)}
    clk_trees = {n: clock_tree(instances[n][1]["CLK"]) for n in flops}

    # Every clk-domain flop is a scan flop, and every scan flop on clk
    for name, (master, pins) in instances.items():
        if PLAIN_FLOP.match(master):
            tree = clock_tree(pins["CLK"])
            if tree != "tck":
                fail(f"plain flop {name} on clock tree {tree}")
    for name, tree in clk_trees.items():
        if tree != "clk" and instances.get(tree, ("",))[0] != CLOCK_GATE:
            fail(f"scan flop {name} on clock tree {tree}")
        if source_of(instances[name][1].get("SCE", "")) != ("port", "scan_en"):
            fail(f"scan flop {name} has SCE from {source_of(instances[name][1].get('SCE', ''))}")

    # Synchronizer first stages: named so by the synchronizer wrappers, or
    # fed straight from a flop of the TAP clock
    first_stages = set()
    for name in flops:
        kind, pin_name = source_of(instances[name][1]["D"])
        if ".stage1$" in name:
            first_stages.add(name)
        elif kind in instances and pin_name == "Q" and "CLK" in instances[kind][1]:
            if clock_tree(instances[kind][1]["CLK"]) == "tck":
                first_stages.add(name)

    # ==================================================================
    # Chains
    # ==================================================================

    if len(chains) != CHAINS:
        fail(f"{len(chains)} chains in the order, expected {CHAINS}")
    seen = {}
    lengths = []
    for index, elements in enumerate(chains):
        source = ("port", port_net(f"scan_in[{index}]"))
        previous_flop = None
        pending_latch = None
        count = 0
        for position, (kind, name) in enumerate(elements):
            if name not in instances:
                fail(f"chain {index}: {name} is not in the netlist")
                source = None
                continue
            master, pins = instances[name]
            if kind == "gate":
                # The chain end reaches scan_out through an AND with test_mode
                if position != len(elements) - 1:
                    fail(f"chain {index}: output gate {name} is not the last element")
                if not OUTPUT_GATE.match(master):
                    fail(f"chain {index}: output gate {name} is a {master}")
                if source_of(pins.get("A", "")) != source:
                    fail(f"chain {index}: output gate {name} does not follow the last flop")
                test_mode = source_of(pins.get("B", ""))
                if test_mode[0] not in instances or source_of(TEST_MODE) != test_mode:
                    fail(f"chain {index}: output gate {name} takes B from {test_mode}, not test_mode")
                source = (name, "X")
                continue
            if kind == "lockup":
                if master != LOCKUP:
                    fail(f"chain {index}: lockup {name} is a {master}")
                if source_of(pins.get("D", "")) != source:
                    fail(f"chain {index}: lockup {name} does not follow element {position - 1}")
                if previous_flop is None or clock_tree(pins["GATE_N"]) != clk_trees[previous_flop]:
                    fail(f"chain {index}: lockup {name} is not gated by the launching tree")
                if source_of(pins.get("RESET_B", ""))[0] == "port" or \
                        not instances[source_of(pins["RESET_B"])[0]][0].startswith("sg13g2_tiehi"):
                    fail(f"chain {index}: lockup {name} RESET_B is not tied high")
                pending_latch = name
                source = (name, "Q")
                continue
            if name not in flops:
                fail(f"chain {index}: {name} is a {master}, not a scan flop")
            if name in seen:
                fail(f"chain {index}: {name} already on chain {seen[name]}")
            seen[name] = index
            if source_of(pins.get("SCD", "")) != source:
                fail(f"chain {index}: {name} at position {position} takes SCD from "
                     f"{source_of(pins.get('SCD', ''))}, expected {source}")
            tree = clk_trees.get(name)
            if previous_flop is not None:
                changes = clk_trees[previous_flop] != tree
                if changes and pending_latch is None:
                    fail(f"chain {index}: no lockup between {previous_flop} and {name} "
                         f"({clk_trees[previous_flop]} to {tree})")
                if not changes and pending_latch is not None:
                    fail(f"chain {index}: lockup {pending_latch} between flops of one tree")
                if changes and pending_latch is not None:
                    print(f"lockup chain {index:2d} element {position - 1:4d} {pending_latch}: "
                          f"{clk_trees[previous_flop]} to {tree}")
                if previous_flop in first_stages:
                    if pending_latch is not None or source_of(pins.get("D", "")) != (previous_flop, "Q"):
                        fail(f"chain {index}: {name} follows synchronizer first stage {previous_flop}")
            previous_flop = name
            pending_latch = None
            source = (name, "Q")
            count += 1
        if previous_flop in first_stages:
            fail(f"chain {index}: ends on synchronizer first stage {previous_flop}")
        if not elements or elements[-1][0] != "gate":
            fail(f"chain {index}: scan_out is not gated by test_mode")
        out = source_of(port_net(f"scan_out[{index}]"))
        if source is None or out != source:
            fail(f"chain {index}: scan_out[{index}] comes from {out}, the chain ends on {source}")
        lengths.append(count)

    missing = flops - set(seen)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # ==================================================================
    # Balance and report
    # ==================================================================

    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(lengths) - min(lengths)
        if spread > BALANCE * mean:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 1% of {mean:.1f}")
        latches = sum(1 for elements in chains for kind, _ in elements if kind == "lockup")
        print(f"chains: {len(lengths)}, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
              f"{latches} lockup latches, {len(first_stages)} synchronizer first stages")
    with open(args.lengths, "w") as handle:
        for length in lengths:
            handle.write(f"{length:04x}\n")

    if failures:
        print(f"SCAN CHAIN CHECK FAILED: {len(failures)} items")
        return 1
    print("SCAN CHAIN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
