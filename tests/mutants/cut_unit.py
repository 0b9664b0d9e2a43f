#!/usr/bin/env python3
"""Cut instances out of a unit for a proof"""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$")
NET = re.compile(r"^\s*logic\s*(\[[^\]]*\])?\s*(\w+);\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((\w+)\),?\s*$")


def output_ports(path):
    """Return the output port names of the module in a source file."""
    names = set()
    for line in path.read_text().splitlines():
        match = PORT.match(line)
        if match and match.group(1) == "output":
            names.add(match.group(3))
    return names


# The nets that the removed instances drive become inputs of the cut unit, and
# outputs that only they drive are dropped, so that both copies of a miter see
# the same free values in their place. The nets that they read from the rest
# become outputs, so that the miter compares all that the removed instances
# could see. The unit must have one port and one connection to a line.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("--name", required=True, help="module name of the cut unit")
    parser.add_argument("--remove", required=True, help="instance names, separated by commas")
    arguments = parser.parse_args()
    removed = set(arguments.remove.split(","))
    lines = arguments.source.read_text().splitlines()

    # Find each instance block and the nets that the removed ones drive and read
    blocks = []
    driven = set()
    read = set()
    index = 0
    while index < len(lines):
        start = re.match(r"^  (lphy_\w+)\b", lines[index])
        if not start:
            index += 1
            continue
        end = index
        while lines[end] != "  );":
            end += 1
        instance = None
        for line in lines[index:end + 1]:
            named = re.search(r"\b(u_\w+) \($", line)
            if named:
                instance = named.group(1)
        if instance in removed:
            blocks.append((index, end))
            removed.discard(instance)
            outputs = output_ports(arguments.source.parent / f"{start.group(1)}.sv")
            for line in lines[index:end + 1]:
                connection = CONNECTION.match(line)
                if not connection and line.strip().startswith("."):
                    sys.exit(f"cut_unit: cannot read the connection '{line.strip()}' of {instance}")
                if connection and connection.group(1) in outputs:
                    driven.add(connection.group(2))
                elif connection:
                    read.add(connection.group(2))
        index = end + 1
    if removed:
        sys.exit(f"cut_unit: no instance {', '.join(sorted(removed))} in {arguments.source}")

    # Drop the removed blocks and turn their nets into ports
    skipped = {line for start, end in blocks for line in range(start, end + 1)}
    ports = []
    body = []
    header_end = next(number for number, line in enumerate(lines) if line.startswith(");"))
    for number, line in enumerate(lines):
        if number in skipped:
            continue
        port = PORT.match(line)
        if number < header_end and port:
            if port.group(1) == "output" and port.group(3) in driven:
                continue
            ports.append(line.rstrip().rstrip(","))
            continue
        net = NET.match(line)
        if number > header_end and net and (net.group(2) in driven or net.group(2) in read):
            direction = "input " if net.group(2) in driven else "output"
            ports.append(f"  {direction} logic {net.group(1) + ' ' if net.group(1) else ''}{net.group(2)}")
            continue
        body.append((number, line))

    # Write the header with the new port list, then the body
    out = []
    for number, line in body:
        if number < header_end:
            if re.match(r"^module \w+", line):
                line = f"module {arguments.name}"
            if line.strip().startswith("//") or not line.strip():
                continue
            out.append(line)
        elif number == header_end:
            out.append(",\n".join(ports))
            out.append(line)
        else:
            out.append(line)
    print(f"// {arguments.name}: {arguments.source} without {arguments.remove}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
