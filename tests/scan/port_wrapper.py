#!/usr/bin/env python3
"""Bus wrapper for the netlist"""

import argparse
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("wrapper")
    parser.add_argument("--top", default="lphy_top")
    parser.add_argument("--name", default="lphy_top_gates")
    args = parser.parse_args()

    # Read the port declarations only
    ports = []
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output)\s+\\?(\S+)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(2)))
    if not ports:
        sys.exit("port_wrapper: no ports in " + args.netlist)

    # Group bits into buses
    buses = {}
    order = []
    for direction, name in ports:
        match = BIT.match(name)
        base = match.group(1) if match else name
        if base not in buses:
            buses[base] = (direction, set())
            order.append(base)
        if match:
            buses[base][1].add(int(match.group(2)))

    # Declare the buses and connect each bit by its escaped name
    declarations = []
    connections = []
    for base in order:
        direction, bits = buses[base]
        if bits:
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
