#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_port_patterns.py    Scan patterns through the macros' functional ports
# ----------------------------------------------------------------------

"""Usage: macro_port_patterns.py NETLIST ORDER --liberty LIB --out DIR
[--fault LABEL:PIN=VALUE]. Exits 1 when a macro pin does not take the
planned value at a capture edge."""

import argparse
import pathlib
import re
import sys

import check_scan_chains as scan_chains

CHAINS = 16
EDGES = 3
LOADS = 24
TEST_MODE = "u_tap.test_mode_q"
SEQUENTIAL = re.compile(r"^sg13g2_(sdfrbp|dfrbp|dllrq|slgcp)")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
CLOCK_GATE = "sg13g2_slgcp_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
MACRO = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_")

# Three-valued logic: bit 0 set when the value can be 0, bit 1 when it can be 1
V0, V1, VX = 1, 2, 3


def NOT(a):
    return ((a & 1) << 1) | (a >> 1)


def AND(*terms):
    result = V1
    for b in terms:
        result = ((result & b) & 2) | ((result | b) & 1)
    return result


def OR(*terms):
    result = V0
    for b in terms:
        result = ((result | b) & 2) | ((result & b) & 1)
    return result


def XOR(a, b):
    a1, a0, b1, b0 = a >> 1, a & 1, b >> 1, b & 1
    return (((a1 & b0) | (a0 & b1)) << 1) | ((a0 & b0) | (a1 & b1))


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ======================================================================
# Liberty functions
# ======================================================================

def read_functions(path):
    """Output pin functions of every cell, as Liberty writes them."""
    text = pathlib.Path(path).read_text()
    functions = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block[:block.index(")")].strip().strip('"')
        outputs = {}
        for pin_block in re.split(r"\n\s*pin\s*\(", block)[1:]:
            pin = pin_block[:pin_block.index(")")].strip().strip('"')
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_block)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_block)
            if direction and direction.group(1) == "output" and function:
                outputs[pin] = function.group(1)
        functions[name] = outputs
    return functions


def translate(function):
    """Liberty expression to a Python expression over the pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"NOT({primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced Liberty function {function}")
            return inner
        if token == "0":
            return "V0"
        if token == "1":
            return "V1"
        return f"p['{token}']"

    def exclusive():
        left = primary()
        while peek() == "^":
            take()
            left = f"XOR({left}, {primary()})"
        return left

    def conjunction():
        terms = [exclusive()]
        while peek() == "*":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"AND({', '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"OR({', '.join(terms)})"

    expression = disjunction()
    if position != len(tokens):
        fail(f"unparsed Liberty function {function}")
    return expression


# ======================================================================
# Netlist model
# ======================================================================

class Design:
    def __init__(self, netlist, order, liberty):
        self.instances, _ = scan_chains.read_netlist(netlist)
        self.chains = scan_chains.read_order(order)
        functions = read_functions(liberty)

        self.net_index = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.net(net)
                self.loads.setdefault(net, []).append((name, pin))
        for name, (master, pins) in self.instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or pin.startswith("A_DOUT") or pin == "GCLK":
                    self.driver[net] = (name, pin)

        self.flops = {}
        self.logical = {}
        self.plain_flops = []
        self.gates = []
        self.macros = {}
        combinational = []
        for name, (master, pins) in self.instances.items():
            if SCAN_FLOP.match(master):
                self.flops[name] = pins
                self.logical[name.split("$")[0]] = name
            elif master.startswith("sg13g2_dfrbp"):
                self.plain_flops.append(name)
            elif master == CLOCK_GATE:
                self.gates.append(name)
            elif MACRO.match(master):
                self.macros[name] = master
            elif SEQUENTIAL.match(master):
                continue
            elif functions.get(master):
                combinational.append(name)
            elif master not in functions:
                fail(f"cell {master} of {name} is not in the Liberty file")

        self.code = self.compile(combinational, functions)
        self.clock_of = {name: self.clock_root(pins["CLK"]) for name, pins in self.flops.items()}
        for name, root in self.clock_of.items():
            if root != "clk" and root not in self.gates:
                fail(f"scan flop {name} is clocked from {root}")
        for name in self.macros:
            root = self.clock_root(self.instances[name][1]["A_CLK"])
            if root != "clk":
                fail(f"macro {name} is clocked from {root}")

        self.position = {}
        self.lengths = []
        self.chain_flops = []
        for index, elements in enumerate(self.chains):
            flops = [name for kind, name in elements if kind == "flop"]
            self.chain_flops.append(flops)
            for position, name in enumerate(flops):
                if name not in self.flops:
                    fail(f"chain {index}: {name} is not a scan flop of the netlist")
                self.position[name] = (index, position)
            self.lengths.append(len(flops))
        if len(self.chains) != CHAINS or len(self.position) != len(self.flops):
            fail(f"{len(self.chains)} chains with {len(self.position)} of {len(self.flops)} scan flops")
        self.shifts = max(self.lengths)

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_index)
        return self.net_index[name]

    def compile(self, combinational, functions):
        """Straight-line evaluation of every gate in topological order."""
        gates = set(combinational)
        waiting = {}
        users = {}
        for name in combinational:
            master, pins = self.instances[name]
            inputs = {net for pin, net in pins.items() if pin not in functions[master]}
            sources = {net for net in inputs if self.driver.get(net, (None,))[0] in gates}
            waiting[name] = len(sources)
            for net in sources:
                users.setdefault(net, []).append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            master, pins = self.instances[name]
            for pin in functions[master]:
                for user in users.get(pins.get(pin), []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(ordered) != len(combinational):
            fail(f"{len(combinational) - len(ordered)} gates are in combinational loops")

        expressions = {}
        lines = []
        self.ordered = ordered
        self.combinational = gates
        self.lines = {}
        for name in ordered:
            master, pins = self.instances[name]
            for pin, function in functions[master].items():
                if pin not in pins:
                    continue
                if function not in expressions:
                    expressions[function] = translate(function)
                expression = expressions[function]
                for input_pin in set(re.findall(r"p\['(\w+)'\]", expression)):
                    source = f"v[{self.net(pins[input_pin])}]" if input_pin in pins else "VX"
                    expression = expression.replace(f"p['{input_pin}']", source)
                lines.append(f"    v[{self.net(pins[pin])}] = {expression}")
                self.lines.setdefault(name, []).append(lines[-1])
        chunks = []
        for start in range(0, len(lines), 4000):
            chunks.append(f"def part_{len(chunks)}(v):\n" + "\n".join(lines[start:start + 4000]) + "\n")
        return [self.function(chunk, f"part_{n}") for n, chunk in enumerate(chunks)]

    @staticmethod
    def function(source, name):
        namespace = {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR, "V0": V0, "V1": V1, "VX": VX}
        exec(compile(source, name, "exec"), namespace)
        return namespace[name]

    def cone(self, nets):
        """Evaluation of the gates that drive the nets, and the flops, ports
        and other sources that the gates start from."""
        gates, sources = set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            found = self.driver.get(net)
            if found is None or found[0] not in self.combinational:
                sources.add(net)
            elif found[0] not in gates:
                gates.add(found[0])
                master, pins = self.instances[found[0]]
                stack.extend(value for pin, value in pins.items() if pin != found[1])
        body = [line for name in self.ordered if name in gates for line in self.lines[name]]
        return self.function("def cone(v):\n" + "\n".join(body or ["    pass"]) + "\n", "cone"), sources

    def fanout_flops(self, nets):
        """Scan flops with an input in the combinational fanout of the nets."""
        found, seen = set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name in self.flops:
                    found.add(name)
                elif name in self.combinational:
                    master, pins = self.instances[name]
                    stack.extend(value for output, value in pins.items() if self.driver.get(value) == (name, output))
        return found

    def source(self, net):
        """Instance and pin behind buffers, or the port name."""
        for _ in range(64):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if PASS_THROUGH.match(master):
                net = pins["A"]
                continue
            return name, pin
        fail(f"buffer loop at {net}")

    def clock_root(self, net):
        found = self.source(net)
        if isinstance(found, str):
            return found
        return found[0] if self.instances[found[0]][0] == CLOCK_GATE else f"logic {found[0]}"

    def flop(self, logical):
        if logical not in self.logical:
            fail(f"no scan flop {logical} in the netlist")
        return self.logical[logical]

    def evaluate(self, values):
        for part in self.code:
            part(values)


# ======================================================================
# Macros
# ======================================================================

class Macro:
    def __init__(self, design, name, label):
        master, pins = design.instances[name]
        words, width = (int(n) for n in MACRO.match(master).groups())
        self.name = name
        self.label = label
        self.width = width
        self.address_bits = words.bit_length() - 1
        self.pins = {pin: design.net(net) for pin, net in pins.items()}
        self.functional = ["A_MEN", "A_WEN", "A_REN"] + \
            [f"A_ADDR[{n}]" for n in range(self.address_bits)] + [f"A_DIN[{n}]" for n in range(width)]
        self.outputs = [f"A_DOUT[{n}]" for n in range(width)]
        for pin in self.functional + self.outputs + ["A_BIST_EN"]:
            if pin not in self.pins:
                fail(f"{name} has no connection on {pin}")
        self.capture = {}
        for bit, pin in enumerate(self.outputs):
            for load, load_pin in self.dout_loads(design, pins[pin]):
                if load in design.flops and load_pin == "D":
                    self.capture[load] = bit
        if sorted(self.capture.values()) != list(range(width)):
            fail(f"{name}: A_DOUT reaches {len(self.capture)} flops through buffers, expected {width}")
        self.downstream = set()
        reached = set(self.capture)
        for _ in range(EDGES - 1):
            reached = design.fanout_flops(design.flops[flop]["Q"] for flop in reached) - self.downstream
            self.downstream |= reached

    @staticmethod
    def dout_loads(design, net):
        for name, pin in design.loads.get(net, []):
            master = design.instances[name][0]
            if PASS_THROUGH.match(master) and pin == "A":
                yield from Macro.dout_loads(design, design.instances[name][1]["X"])
            else:
                yield name, pin


class MacroState:
    """Memory and read register of one macro, with unknown bits as a mask.
    A word that is not held is unknown."""

    def __init__(self, width):
        self.width = width
        self.memory = {}
        self.read = (0, (1 << width) - 1)

    def word(self, address):
        return self.memory.get(address, (0, (1 << self.width) - 1))

    def forget(self, address):
        if address is None:
            self.memory = {}
        else:
            self.memory.pop(address, None)

    def clock(self, men, wen, ren, address, data):
        """One A_CLK edge as the kit's behavioural model sees it."""
        full = (1 << self.width) - 1
        if men == V0:
            return "idle"
        if men == VX or wen == VX or (wen == V0 and ren == VX):
            if wen != V0:
                self.forget(address)
            self.read = (0, full)
            return "unknown"
        if wen == V1:
            self.forget(address)
            if address is not None:
                self.memory[address] = data
            if ren == V1:
                self.read = data
            elif ren == VX:
                self.read = (0, full)
            return "write"
        if ren == V1:
            self.read = (0, full) if address is None else self.word(address)
            return "read"
        return "idle"


def bits(values, nets):
    """Integer and unknown mask of a bus, least significant net first."""
    value = unknown = 0
    for position, net in enumerate(nets):
        if values[net] == V1:
            value |= 1 << position
        elif values[net] == VX:
            unknown |= 1 << position
    return value, unknown


# ======================================================================
# Capture windows
# ======================================================================

class Simulator:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.values = [VX] * len(design.net_index)
        self.flop_nets = {}
        for name, pins in design.flops.items():
            self.flop_nets[name] = tuple(design.net(pins.get(pin, "")) if pins.get(pin) else None
                                         for pin in ("Q", "D", "RESET_B"))
        self.fixed = {}
        for name in design.plain_flops:
            pins = design.instances[name][1]
            if "Q" in pins:
                self.fixed[design.net(pins["Q"])] = V1 if name.split("$")[0] == TEST_MODE else VX
        if not any(value == V1 for value in self.fixed.values()):
            fail(f"no plain flop {TEST_MODE}")
        self.ports = {}
        for port in ("clk", "tck", "rst_n", "trst_n", "scan_en", "tap_tms", "tap_tdi", "in_valid",
                     "in_tag", "in_frame"):
            self.ports[port] = design.net(port)
        for bus, width in (("in_bin", 8), ("in_i", 12), ("in_q", 12), ("scan_in", CHAINS)):
            for n in range(width):
                self.ports[f"{bus}[{n}]"] = design.net(f"{bus}[{n}]")

    def settle(self, state, macro_states, scan_enable):
        values = self.values
        for index in range(len(values)):
            values[index] = VX
        for port, net in self.ports.items():
            values[net] = V0
        values[self.ports["rst_n"]] = V1
        values[self.ports["trst_n"]] = V1
        values[self.ports["scan_en"]] = scan_enable
        for net, value in self.fixed.items():
            values[net] = value
        for name, value in state.items():
            values[self.flop_nets[name][0]] = value
        for macro in self.macros:
            value, unknown = macro_states[macro.name].read
            for bit, pin in enumerate(macro.outputs):
                values[macro.pins[pin]] = VX if unknown >> bit & 1 else (V1 if value >> bit & 1 else V0)
        self.design.evaluate(values)
        return values

    def next_state(self, state, values):
        enabled = {}
        for gate in self.design.gates:
            pins = self.design.instances[gate][1]
            enabled[gate] = OR(values[self.design.net(pins["GATE"])], values[self.design.net(pins["SCE"])])
        following = {}
        for name, (q, d, reset) in self.flop_nets.items():
            root = self.design.clock_of[name]
            clocked = V1 if root == "clk" else enabled[root]
            value = values[d] if clocked == V1 else (state[name] if clocked == V0 else
                                                     (state[name] if state[name] == values[d] else VX))
            if reset is not None and values[reset] != V1:
                value = V0 if values[reset] == V0 else (V0 if value == V0 else VX)
            following[name] = value
        return following

    def pins(self, macro, values):
        v = lambda pin: values[macro.pins[pin]]
        address, unknown = bits(values, [macro.pins[f"A_ADDR[{n}]"] for n in range(macro.address_bits)])
        data = bits(values, [macro.pins[f"A_DIN[{n}]"] for n in range(macro.width)])
        if v("A_BIST_EN") != V0:
            fail(f"{macro.name}: A_BIST_EN is not 0 in capture")
        return {"men": v("A_MEN"), "wen": v("A_WEN"), "ren": v("A_REN"),
                "address": None if unknown else address, "data": data, "raw": {pin: v(pin) for pin in macro.functional}}

    def window(self, state, macro_states, edges):
        """Capture edges from a loaded state. Read data reaches its capture
        flops either before or after the edge that reads it, so a bit is
        known only where both orders agree."""
        record = []
        for _ in range(edges):
            values = self.settle(state, macro_states, V0)
            before = self.next_state(state, values)
            pins = {}
            changed = False
            for macro in self.macros:
                pins[macro.name] = self.pins(macro, values)
                old = macro_states[macro.name].read
                p = pins[macro.name]
                p["action"] = macro_states[macro.name].clock(p["men"], p["wen"], p["ren"], p["address"], p["data"])
                changed |= macro_states[macro.name].read != old
            if changed:
                values = self.settle(state, macro_states, V0)
                after = self.next_state(state, values)
                state = {name: value if value == after[name] else VX for name, value in before.items()}
            else:
                state = before
            record.append(pins)
        return state, record

    def shift_model(self, macro, words, finals):
        """A function of a load and of the flops that a fault changed, giving
        A_WEN, A_REN, address and data at every shift edge of that load, from
        the unloaded bits and the loaded ones behind them. They only matter
        with A_MEN stuck at 1."""
        design = self.design
        pins = design.instances[macro.name][1]
        evaluate, sources = design.cone([pins[pin] for pin in macro.functional])
        by_q = {flop_pins["Q"]: name for name, flop_pins in design.flops.items() if "Q" in flop_pins}
        values = [VX] * len(design.net_index)
        flops = []
        for net in sources:
            index = design.net(net)
            if net in by_q:
                flops.append((index,) + design.position[by_q[net]])
            elif index in self.fixed:
                values[index] = self.fixed[index]
            elif net in self.ports:
                values[index] = V1 if net in ("scan_en", "rst_n", "trst_n") else V0
        nets = [design.net(pins[pin]) for pin in macro.functional]

        def accesses(load, changed):
            previous = finals[load - 1] if load else {}
            load_words = words[load * design.shifts:(load + 1) * design.shifts]
            edges = []
            for t in range(design.shifts):
                for index, chain, position in flops:
                    if position >= t:
                        name = design.chain_flops[chain][position - t]
                        values[index] = changed.get(name, previous.get(name, VX))
                    else:
                        values[index] = V1 if load_words[t - 1 - position] >> chain & 1 else V0
                evaluate(values)
                raw = dict(zip(macro.functional, (values[net] for net in nets)))
                edges.append(decode(macro, raw)[1:])
            return edges

        return accesses

    def shift_safe(self, macro_states):
        """Every functional enable is 0 while scan_en is 1, whatever the flops hold."""
        unknown = {name: VX for name in self.flop_nets}
        values = self.settle(unknown, macro_states, V1)
        for macro in self.macros:
            if values[macro.pins["A_MEN"]] != V0:
                fail(f"{macro.name}: A_MEN is not held at 0 by scan_en")


# ======================================================================
# Plan
# ======================================================================

# Address 0 holds the pattern and every single-bit address its complement,
# so that a stuck address bit merges address 0 with another written word.
# Later writes go to addresses outside that set.
EXTRA_ADDRESSES = [0x1FF, 0x0F0, 0x10F, 0x155, 0x0AA, 0x133, 0x0CC, 0x1E1, 0x01E, 0x16B,
                   0x094, 0x1A6, 0x059, 0x0D2, 0x12D, 0x187, 0x078, 0x1C3]


class Plan:
    """Loaded bits by logical flop name, and the access intended at every edge."""

    def __init__(self, design, macros):
        self.design = design
        self.bits = [{} for _ in range(LOADS)]
        self.intent = {macro.name: [[None] * EDGES for _ in range(LOADS)] for macro in macros}
        self.shadow = {}

    def set(self, load, name, value, width=1, offset=None):
        for n in range(width):
            logical = name if width == 1 and offset is None else f"{name}[{(offset or 0) + n}]"
            self.design.flop(logical)
            self.bits[load][logical] = (value >> n) & 1

    def write(self, macro, load, edge, address, data):
        self.intent[macro.name][load][edge] = ("write", address, data)
        self.shadow.setdefault(macro.name, {})[address] = data

    def read(self, macro, load, edge, address):
        self.intent[macro.name][load][edge] = ("read", address)
        return self.shadow.get(macro.name, {}).get(address)

    def idle(self, macro, load, edge):
        self.intent[macro.name][load][edge] = ("idle",)


def pattern(width, seed):
    value = 0
    state = 0x9E3779B97F4A7C15 ^ (seed * 0xD1B54A32D192ED03)
    for _ in range(width // 8):
        state = (state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
        value = (value << 8) | (state >> 56)
    return value


def walking(macro, data):
    full = (1 << macro.width) - 1
    writes = [(0, data)] + [(1 << n, data ^ full) for n in range(macro.address_bits)]
    reads = [0] + [1 << n for n in reversed(range(macro.address_bits))]
    extras = [a & ((1 << macro.address_bits) - 1) for a in EXTRA_ADDRESSES]
    extras = [a for n, a in enumerate(extras) if a not in extras[:n] and a & (a - 1)]
    return writes, reads, extras


def plan_basis(plan, macro, index):
    """Loads 0 to 2 write at all three edges, from the pin, relay and
    request registers. Later loads read at edge 1 and write at edge 2, and
    edge 3 holds a write of the complement to address 0 with A_MEN low."""
    full = (1 << macro.width) - 1
    bits = macro.address_bits
    data = pattern(macro.width, index)
    writes, reads, extras = walking(macro, data)
    stages = [
        (f"u_basis_mem.gen_macro[{index}].pin", None),
        (f"u_basis_mem.gen_macro[{index}].relay", None),
        ("u_solver.u_ctrl.basis", index),
    ]

    def stage(load, edge, enable, write_enable, address, word):
        prefix, offset = stages[edge]
        if edge < 2:
            plan.set(load, f"{prefix}_en", enable)
            plan.set(load, f"{prefix}_we", write_enable)
            plan.set(load, f"{prefix}_addr", address, bits)
            plan.set(load, f"{prefix}_data", word, macro.width)
        else:
            plan.set(load, f"{prefix}_en", enable, 1, offset)
            plan.set(load, f"{prefix}_we", write_enable, 1, offset)
            plan.set(load, f"{prefix}_addr", address, bits, offset * bits)
            plan.set(load, f"{prefix}_wdata", word, macro.width, offset * macro.width)

    pending = list(writes)
    read_order = [1, 0] + [a for a in reads if a not in (0, 1)] + [0]
    for load in range(LOADS):
        if load < 3:
            for edge in range(EDGES):
                address, word = pending.pop(0)
                stage(load, edge, 1, 1, address, word)
                plan.write(macro, load, edge, address, word)
            continue
        address = read_order[(load - 3) % len(read_order)]
        read_word = plan.read(macro, load, 0, address)
        stage(load, 0, 1, 0, address, 0)
        if pending:
            write_address, word = pending.pop(0)
        else:
            write_address = extras[(load - 3) % len(extras)]
            word = full ^ (read_word if read_word is not None else data)
        stage(load, 1, 1, 1, write_address, word)
        plan.write(macro, load, 1, write_address, word)
        stage(load, 2, 0, 1, 0, data ^ full)
        plan.idle(macro, load, 2)


def plan_weight(plan, macros, elements):
    """Each load reads the active bank at edge 1 from the stage 2 address,
    writes the other bank at edge 1 from the write registers, swaps the
    banks, and writes the first bank at edge 2 from the solver's store
    registers. The banks change roles from load to load."""
    for load in range(LOADS):
        reader = load % 2
        plan.set(load, "u_weight_mem.active_bank", reader)
        plan.set(load, "u_weight_mem.active_set", 1, 4)
        plan.set(load, "u_weight_mem.shadow_complete", 1)
        plan.set(load, "u_weight_mem.s2_sample", 1)
        plan.set(load, "u_in_port.s1_valid", 1)
        plan.set(load, "u_in_port.s1_frame", 1)
        plan.set(load, "u_in_port.s1_tag", 1)
        read_address = None
        for e in range(elements):
            for bank in (0, 1):
                macro, index = macros[(bank, e)]
                full = (1 << macro.width) - 1
                data = pattern(macro.width, index)
                writes, reads, extras = walking(macro, data)
                if load < len(writes):
                    write_address, word = writes[load]
                else:
                    write_address = extras[(load - len(writes)) % len(extras)]
                    word = None
                if bank == reader:
                    if read_address is None:
                        if load < 2:
                            read_address = 0
                        elif load < len(writes) + 1:
                            read_address = writes[load - 2][0]
                        else:
                            read_address = reads[(load - len(writes) - 1) // 2 % len(reads)]
                        plan.set(load, "u_weight_mem.s2_bin", read_address, macro.address_bits)
                    read_word = plan.read(macro, load, 0, read_address)
                    if word is None:
                        word = full ^ (read_word if read_word is not None else data)
                    plan.set(load, "u_solver.u_ctrl.weight_we", 1, 1, e)
                    plan.set(load, "u_solver.u_ctrl.weight_addr", write_address, macro.address_bits,
                             macro.address_bits * e)
                    plan.set(load, "u_solver.u_ctrl.weight_wdata", word, macro.width, macro.width * e)
                    plan.write(macro, load, 1, write_address, word)
                    plan.idle(macro, load, 2)
                else:
                    if word is None:
                        word = full ^ data if load % 4 < 2 else data
                    plan.set(load, "u_weight_mem.write_enable", 1, 1, e)
                    plan.set(load, "u_weight_mem.write_addr", write_address, macro.address_bits,
                             macro.address_bits * e)
                    plan.set(load, "u_weight_mem.write_data", word, macro.width, macro.width * e)
                    plan.write(macro, load, 0, write_address, word)
                    plan.idle(macro, load, 1)
                    plan.idle(macro, load, 2)


def check_intent(plan, macros, records):
    problems = 0
    for macro in macros:
        for load, record in enumerate(records):
            for edge, pins in enumerate(record):
                p = pins[macro.name]
                want = plan.intent[macro.name][load][edge]
                got = (p["action"],)
                if p["action"] == "write":
                    got = ("write", p["address"], p["data"][0] if not p["data"][1] else None)
                elif p["action"] == "read":
                    got = ("read", p["address"])
                if want is not None and got != want:
                    problems += 1
                    if problems <= 10:
                        print(f"FAIL  {macro.label} load {load} edge {edge + 1}: planned {fmt(want)}, "
                              f"the netlist gives {fmt(got)}")
    if problems:
        fail(f"{problems} edges differ from the plan")


def fmt(access):
    if access[0] == "write":
        return f"write {access[1]:#x} <- {access[2]:#x}" if access[2] is not None else f"write {access[1]} <- X"
    if access[0] == "read":
        return f"read {access[1]:#x}" if access[1] is not None else "read X"
    return access[0]


# ======================================================================
# Drivers of the macro pins
# ======================================================================

def drivers(design, net, flops, cells, ports, depth=0):
    found = design.driver.get(net)
    if found is None:
        ports.add(net)
        return
    name, pin = found
    master, pins = design.instances[name]
    if name in design.flops or name in design.plain_flops:
        flops.add(name.split("$")[0])
        return
    if depth > 40 or name in cells:
        return
    cells[name] = master
    for input_pin, input_net in pins.items():
        if input_pin != pin:
            drivers(design, input_net, flops, cells, ports, depth + 1)


def driver_report(design, macros, handle):
    for macro in macros:
        handle.write(f"{macro.label}  {macro.name}\n")
        groups = [("A_MEN", ["A_MEN"]), ("A_WEN", ["A_WEN"]), ("A_REN", ["A_REN"]),
                  ("A_ADDR", [f"A_ADDR[{n}]" for n in range(macro.address_bits)]),
                  ("A_DIN", [f"A_DIN[{n}]" for n in range(macro.width)])]
        for group, pins in groups:
            flops, cells, ports = set(), {}, set()
            for pin in pins:
                drivers(design, design.instances[macro.name][1][pin], flops, cells, ports)
            kinds = {}
            for master in cells.values():
                kinds[master] = kinds.get(master, 0) + 1
            registers = {}
            for flop in flops:
                base = re.sub(r"\[\d+\]$", "", flop)
                registers[base] = registers.get(base, 0) + 1
            handle.write(f"  {group:7s} registers " +
                         ", ".join(f"{base} ({count})" for base, count in sorted(registers.items())) + "\n")
            handle.write(f"  {'':7s} ports {', '.join(sorted(ports)) or 'none'}; cells " +
                         ", ".join(f"{master.replace('sg13g2_', '')} x{count}"
                                   for master, count in sorted(kinds.items())) + "\n")
        captures = sorted({re.sub(r"\[\d+\]\$.*$", "", flop) for flop in macro.capture})
        handle.write(f"  A_DOUT  captured by {', '.join(captures)} through buffers only\n")


# ======================================================================
# Fault simulation at the macro pins
# ======================================================================

def decode(macro, raw):
    address, unknown, data, data_unknown = 0, 0, 0, 0
    for n in range(macro.address_bits):
        value = raw[f"A_ADDR[{n}]"]
        address |= (value == V1) << n
        unknown |= (value == VX) << n
    for n in range(macro.width):
        value = raw[f"A_DIN[{n}]"]
        data |= (value == V1) << n
        data_unknown |= (value == VX) << n
    return raw["A_MEN"], raw["A_WEN"], raw["A_REN"], None if unknown else address, (data, data_unknown)


def captures(macro, records, fault=None, shifts=None):
    """Capture register contents after every window, as a value and an
    unknown mask for each order of read and capture at the last edge, with
    a pin held at a value. With A_MEN stuck at 1 the macro is also accessed
    at every shift edge."""
    state = MacroState(macro.width)
    results = []
    changed = {}
    for load, record in enumerate(records):
        if fault == ("A_MEN", 1):
            for access in shifts(load, changed):
                state.clock(V1, *access)
        history = []
        for pins in record:
            raw = dict(pins[macro.name]["raw"])
            if fault and fault[0] in raw:
                raw[fault[0]] = V1 if fault[1] else V0
            state.clock(*decode(macro, raw))
            history.append(state.read)
        orders = [history[-2], history[-1]]
        if fault and fault[0].startswith("A_DOUT"):
            bit = int(fault[0][7:-1])
            orders = [((value & ~(1 << bit)) | (fault[1] << bit), unknown & ~(1 << bit))
                      for value, unknown in orders]
        results.append(orders)
        if fault == ("A_MEN", 1):
            # The chains carry the faulty read data past the macro's inputs
            # in the next shift. Registers behind the capture register are
            # not modelled with the fault and are taken as unknown.
            (a, unknown_a), (b, unknown_b) = orders
            unknown = unknown_a | unknown_b | (a ^ b)
            changed = {flop: VX for flop in macro.downstream}
            for flop, bit in macro.capture.items():
                changed[flop] = VX if unknown >> bit & 1 else (V1 if a >> bit & 1 else V0)
    return results


def known_bits(good):
    """Value and mask of the bits known and equal in both orders."""
    result = []
    for (a, unknown_a), (b, unknown_b) in good:
        result.append((a, ~(unknown_a | unknown_b | (a ^ b))))
    return result


def differences(good, bad, fault):
    """Compared bits that differ under each order. An unknown bit is a
    difference, since the testbench compares with !==, except with A_MEN
    stuck at 1, where an unknown can come from a register that the model
    does not know but the netlist does, such as one of the TAP."""
    counts = [0, 0]
    for (value, care), orders in zip(known_bits(good), bad):
        for order, (fault_value, fault_unknown) in enumerate(orders):
            differ = (value ^ fault_value) | fault_unknown
            if fault == ("A_MEN", 1):
                differ &= ~fault_unknown
            counts[order] += bin(differ & care).count("1")
    return counts


def detected(good, bad, fault):
    return min(differences(good, bad, fault)) > 0


def coverage(macros, records, shifts, handle):
    """Pins driven both ways, and stuck-at faults detected. A_MEN stuck at 1
    is counted twice: with the accesses that it causes in shift, and in the
    capture edges alone."""
    handle.write(f"{'macro':6s} {'pin':7s} {'toggled':>9s} {'sa0':>5s} {'sa1':>5s} {'sa1 capture':>12s}\n")
    no_shift = lambda load, changed: []
    totals = {}
    for macro in macros:
        good = captures(macro, records)
        groups = [("A_MEN", ["A_MEN"]), ("A_WEN", ["A_WEN"]), ("A_REN", ["A_REN"]),
                  ("A_ADDR", [f"A_ADDR[{n}]" for n in range(macro.address_bits)]),
                  ("A_DIN", [f"A_DIN[{n}]" for n in range(macro.width)]),
                  ("A_DOUT", macro.outputs)]
        for group, pins in groups:
            toggled = stuck0 = stuck1 = capture_only = 0
            for pin in pins:
                if pin.startswith("A_DOUT"):
                    seen = set()
                    bit = int(pin[7:-1])
                    for value, care in known_bits(good):
                        if care >> bit & 1:
                            seen.add(value >> bit & 1)
                    toggled += seen == {0, 1}
                else:
                    seen = {edge[macro.name]["raw"][pin] for record in records for edge in record}
                    toggled += V0 in seen and V1 in seen
                stuck0 += detected(good, captures(macro, records, (pin, 0)), (pin, 0))
                found = detected(good, captures(macro, records, (pin, 1), shifts[macro.name]), (pin, 1))
                stuck1 += found
                if pin == "A_MEN":
                    found = detected(good, captures(macro, records, (pin, 1), no_shift), (pin, 1))
                capture_only += found
            handle.write(f"{macro.label:6s} {group:7s} {toggled:4d}/{len(pins):<4d} {stuck0:5d} {stuck1:5d} "
                         f"{capture_only:12d}\n")
            key = (macro.width, group)
            total = totals.setdefault(key, [0, 0, 0, 0, 0])
            for n, count in enumerate((len(pins), toggled, stuck0, stuck1, capture_only)):
                total[n] += count
    return totals


def fault_site(pin):
    """Where the testbench forces a pin fault. A force on an input port acts
    on the whole net outside it, which can reach other macros and the
    inverter of a basis macro's A_REN, so inputs are forced on the kit
    model's own net behind the port selection, which follows the
    functional port while A_BIST_EN is 0."""
    if pin.startswith("A_DOUT"):
        return pin
    base, _, index = pin[2:].partition("[")
    return f"i_SRAM_1P_behavioral_bm_bist.{base}_MUX" + (f"[{index}" if index else "")


# ======================================================================
# Shift data and expected unload
# ======================================================================

def shift_words(design, loaded):
    """Word of scan_in for every shift cycle, the first shifted first."""
    words = []
    for cycle in range(design.shifts):
        word = 0
        for chain, elements in enumerate(design.chains):
            position = design.shifts - 1 - cycle
            flops = [name for kind, name in elements if kind == "flop"]
            if position < len(flops) and loaded[flops[position]] == V1:
                word |= 1 << chain
        words.append(word)
    return words


def unload_words(design, state, compared):
    expect, mask = [], []
    for cycle in range(design.shifts):
        value = care = 0
        for chain, elements in enumerate(design.chains):
            flops = [name for kind, name in elements if kind == "flop"]
            position = len(flops) - 1 - cycle
            if position < 0 or flops[position] not in compared or state[flops[position]] == VX:
                continue
            care |= 1 << chain
            value |= (state[flops[position]] == V1) << chain
        expect.append(value)
        mask.append(care)
    return expect, mask


def write_fault(fault, macros, records, simulator, shift_in, finals, out):
    """Force for the testbench and the number of compared bits that the
    fault changes, for each order of read and capture."""
    match = re.match(r"^(\w+(?:\.\d+)?):(A_\w+(?:\[\d+\])?)=([01])$", fault)
    macro = next((m for m in macros if match and m.label == match.group(1)), None)
    if macro is None or match.group(2) not in macro.functional + macro.outputs:
        fail(f"no macro pin {fault}")
    pin, value = match.group(2), int(match.group(3))
    shifts = simulator.shift_model(macro, shift_in, finals) if (pin, value) == ("A_MEN", 1) else None
    expected = differences(captures(macro, records), captures(macro, records, (pin, value), shifts), (pin, value))
    with open(out / "macro_port_fault.svh", "w") as handle:
        handle.write(f"initial force dut.\\{macro.name} .{fault_site(pin)} = 1'b{value};\n")
    with open(out / "fault_mismatches.txt", "w") as handle:
        handle.write(f"{expected[0]} {expected[1]}\n")
    print(f"fault: {macro.label} {pin} stuck at {value}, {expected[0]} capture bits differ "
          f"({expected[1]} if read data is captured at the edge that reads it)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="macro label, pin and value, such as W1.5:A_ADDR[3]=0")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    design = Design(args.netlist, args.order, args.liberty)
    print(f"netlist: {len(design.instances)} instances, {len(design.flops)} scan flops, "
          f"{len(design.macros)} macros; chains of {min(design.lengths)} to {design.shifts} flops")

    macros = []
    weight = {}
    for name in sorted(design.macros):
        basis = re.match(r"u_basis_mem\.gen_macro\[(\d+)\]\.u_ram\.u_macro$", name)
        bank = re.match(r"u_weight_mem\.gen_bank\[(\d+)\]\.gen_element\[(\d+)\]\.u_ram\.u_macro$", name)
        if basis:
            macros.append(Macro(design, name, f"B{basis.group(1)}"))
        elif bank:
            b, e = int(bank.group(1)), int(bank.group(2))
            macros.append(Macro(design, name, f"W{b}.{e}"))
            weight[(b, e)] = (macros[-1], 6 + 8 * b + e)
        else:
            fail(f"macro {name} is neither a basis nor a weight macro")
    elements = len(weight) // 2
    if len(macros) != 22 or sorted(weight) != [(b, e) for b in (0, 1) for e in range(elements)]:
        fail(f"{len(macros)} macros, {len(weight)} of them weight macros")

    with open(out / "drivers.txt", "w") as handle:
        driver_report(design, macros, handle)

    plan = Plan(design, macros)
    for macro in macros:
        if macro.label.startswith("B"):
            plan_basis(plan, macro, int(macro.label[1:]))
    plan_weight(plan, weight, elements)

    simulator = Simulator(design, macros)
    macro_states = {macro.name: MacroState(macro.width) for macro in macros}
    simulator.shift_safe(macro_states)
    compared = {flop for macro in macros for flop in macro.capture}
    shift_in, expect, mask, records, finals = [], [], [], [], []
    for load in range(LOADS):
        loaded = {name: V0 for name in design.flops}
        for logical, bit in plan.bits[load].items():
            loaded[design.flop(logical)] = V1 if bit else V0
        shift_in += shift_words(design, loaded)
        state, record = simulator.window(loaded, macro_states, EDGES)
        records.append(record)
        finals.append(state)
        words, care = unload_words(design, state, compared)
        expect += words
        mask += care
        known = sum(bin(word).count("1") for word in care)
        print(f"load {load:2d}: {known} capture bits compared")
    check_intent(plan, macros, records)

    # The capture registers against the pin-level model of the fault runs
    for macro in macros:
        for load, (value, care) in enumerate(known_bits(captures(macro, records))):
            for flop, bit in macro.capture.items():
                expected = V1 if care >> bit & value >> bit & 1 else (V0 if care >> bit & 1 else VX)
                if finals[load][flop] != expected:
                    fail(f"{macro.label} load {load}: {flop} is {finals[load][flop]} in the netlist model, "
                         f"{expected} at the pins")

    total = sum(bin(word).count("1") for word in mask)
    with open(out / "shift_in.hex", "w") as handle:
        handle.writelines(f"{word:04x}\n" for word in shift_in)
    with open(out / "expect.hex", "w") as handle:
        handle.writelines(f"{word:04x}\n" for word in expect)
    with open(out / "mask.hex", "w") as handle:
        handle.writelines(f"{word:04x}\n" for word in mask)
    with open(out / "sizes.hex", "w") as handle:
        handle.write(f"{LOADS:08x}\n{design.shifts:08x}\n{EDGES:08x}\n{total:08x}\n")
    with open(out / "compared.txt", "w") as handle:
        for flop in sorted(compared, key=lambda name: design.position[name]):
            chain, position = design.position[flop]
            handle.write(f"chain {chain:2d} cycle {design.lengths[chain] - 1 - position:4d}  {flop}\n")
    print(f"patterns: {LOADS} loads of {design.shifts} shifts and {EDGES} capture edges, {total} bits compared")

    if args.fault:
        return write_fault(args.fault, macros, records, simulator, shift_in, finals, out)

    shifts = {macro.name: simulator.shift_model(macro, shift_in, finals) for macro in macros}
    with open(out / "coverage.txt", "w") as handle:
        totals = coverage(macros, records, shifts, handle)
    print(f"{'macros':8s} {'pin':7s} {'pins':>6s} {'toggled':>8s} {'sa0':>6s} {'sa1':>6s} {'sa1 capture':>12s}")
    for (width, group), (count, toggled, stuck0, stuck1, capture_only) in totals.items():
        kind = "512x64" if width == 64 else "256x32"
        print(f"{kind:8s} {group:7s} {count:6d} {toggled:8d} {stuck0:6d} {stuck1:6d} {capture_only:12d}")

    return 0


if __name__ == "__main__":
    sys.exit(main())
