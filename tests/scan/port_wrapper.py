#!/usr/bin/env python3
"""Bus wrapper for the netlist"""

import argparse
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?\\?(\S+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("wrapper")
    parser.add_argument("--top", default="lphy_top")
    parser.add_argument("--name", default="lphy_top_gates")
    args = parser.parse_args()

    # Read the port declarations only, as bits or as buses
    ports = []
    with open(args.netlist) as handle:
        for line in handle:
            match = DECLARATION.match(line)
            if match:
                ports.append(match.groups())
    if not ports:
        sys.exit("port_wrapper: no ports in " + args.netlist)

    # Group bits into buses, and keep each bus that the netlist declares whole
    buses = {}
    order = []
    for direction, first, last, name in ports:
        match = BIT.match(name) if first is None else None
        base = match.group(1) if match else name
        if base in buses and (buses[base][1] or not match):
            sys.exit("port_wrapper: %s is declared more than once" % base)
        if base not in buses:
            whole = "[%s:%s]" % (first, last) if first is not None else None
            buses[base] = (direction, whole, set())
            order.append(base)
        if match:
            buses[base][2].add(int(match.group(2)))

    # Declare the buses and connect each bit by its escaped name, or a whole bus by its name
    declarations = []
    connections = []
    for base in order:
        direction, whole, bits = buses[base]
        if whole:
            declarations.append("  %s wire %s %s" % (direction, whole, base))
            connections.append("    .%s(%s)" % (base, base))
        elif bits:
            if bits != set(range(max(bits) + 1)):
                sys.exit("port_wrapper: %s has missing bits" % base)
            declarations.append("  %s wire [%d:0] %s" % (direction, max(bits), base))
            for bit in sorted(bits):
                connections.append("    .\\%s[%d] (%s[%d])" % (base, bit, base, bit))
        else:
            declarations.append("  %s wire %s" % (direction, base))
            connections.append("    .%s(%s)" % (base, base))

    with open(args.wrapper, "w") as handle:
        handle.write("// %s netlist with bus ports\n\n" % args.top)
        handle.write("module %s (\n%s\n);\n\n" % (args.name, ",\n".join(declarations)))
        handle.write("  %s netlist (\n%s\n  );\n\nendmodule\n" % (args.top, ",\n".join(connections)))
    print("port_wrapper: %d ports in %d buses or bits, written to %s" % (len(ports), len(order), args.wrapper))


if __name__ == "__main__":
    main()
