#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_outputs.py    Copy of a flat netlist without some outputs
# ----------------------------------------------------------------------

"""Turn output ports of a flat Verilog netlist into plain wires.

The cells that drove the ports stay, driving nets of the same name. Exits 1
when the netlist holds more than one module, or when a named port is not an
output of it.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^module\s+(\S+)\s*\((.*?)\);", re.S | re.M)
MODULE = re.compile(r"^module\s", re.M)


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if len(MODULE.findall(text)) != 1:
        fail(f"{args.netlist} must hold exactly one module")
    header = HEADER.search(text)
    if not header:
        fail(f"no module header in {args.netlist}")
    top = header.group(1)
    names = [name.strip() for name in header.group(2).split(",")]

    # Port list
    for port in args.ports:
        if port not in names:
            fail(f"{port} is not a port of {top}")
    kept = [name for name in names if name not in args.ports]
    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    # Declarations
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            fail(f"{port} is not declared once as an output of {top}")

    with open(args.output, "w") as out:
        out.write(text)
    print(f"remove_outputs: {len(args.ports)} of {len(names)} ports of {top} made wires, to {args.output}")


if __name__ == "__main__":
    main()
