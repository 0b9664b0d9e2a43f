#!/usr/bin/env python3
"""Planted scan faults"""

import argparse
import re
import sys


def first_flop(chains, chain):
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == str(chain):
                return fields[4]
    sys.exit("scan_faults: chain %d is not in %s" % (chain, chains))


# Reconnect one pin of a scan flop of any size, since placement may size them
def set_pin(text, instance, pin, net):
    name = instance if re.match(r"^\w+$", instance) else "\\" + instance + " "
    pattern = re.compile(r"(SDFHx\d+_ASAP7_75t_L\s+%s\s*\([^;]*?\.%s\()([^)]*)(\))" % (re.escape(name), pin), re.S)
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text)
    if count != 1:
        sys.exit("scan_faults: no %s pin on %s" % (pin, instance))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "clock", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain table of the good netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # Swap scan_out[3] and scan_out[4] where they are connected, so that each chain ends on
    # the other's pin. A bit port is connected by its escaped name and a bus port by a bit select.
    if args.fault == "swap":
        pattern = re.compile(r"\((\s*\\?scan_out\[)([34])(\]\s*)\)")
        found = sorted(match.group(2) for match in pattern.finditer(text))
        if found != ["3", "4"]:
            sys.exit("scan_faults: scan_out[3] and scan_out[4] are not each connected once")
        other = {"3": "4", "4": "3"}
        text = pattern.sub(lambda match: "(%s%s%s)" % (match.group(1), other[match.group(2)], match.group(3)), text)
        print("scan_faults: swapped scan_out[3] and scan_out[4]")

    # Clock the first flop of chain 6 from clk_rx
    if args.fault == "clock":
        flop = first_flop(args.chains, 6)
        text = set_pin(text, flop, "CLK", "clk_rx")
        print("scan_faults: moved %s to clk_rx" % flop)

    # Tie the scan enable of chain 5's first flop low, so that it captures instead of shifting
    if args.fault == "enable":
        flop = first_flop(args.chains, 5)
        text = set_pin(text, flop, "SE", "1'b0")
        print("scan_faults: tied SE of %s low" % flop)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
