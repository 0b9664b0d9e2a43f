#!/usr/bin/env python3
"""Planted reset faults in the netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scan"))
from netlist import Netlist, read_models  # noqa: E402


# Walk back from an output port through buffers and inverters to the cell that drives it
def driving_cell(netlist, net):
    while True:
        name, pin = netlist.driver[net]
        if not re.match(r"^(BUF|HB|INV)", netlist.cell(name)):
            return name
        net = [value for other, value in netlist.instances[name][1].items() if other != pin][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["float", "sb_reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()

    # Leave the D pin of the flop behind tx_valid[0] open, so that it never loads its reset value
    if args.fault == "float":
        netlist = Netlist(args.netlist, read_models(args.models))
        flop = driving_cell(netlist, "tx_valid[0]")
        if not netlist.cell(flop).startswith("SDFH"):
            sys.exit("gatexprop_faults: tx_valid[0] comes from %s, not a flop" % flop)
        escaped = re.escape(flop if re.match(r"^\w+$", flop) else "\\" + flop + " ")
        pattern = re.compile(r"(\s%s\s*\([^;]*?\.D\()([^)]*)(\))" % escaped, re.S)
        text, count = pattern.subn(r"\g<1>\g<3>", text)
        if count != 1:
            sys.exit("gatexprop_faults: no D pin on %s" % flop)
        print("gatexprop_faults: left D of %s open" % flop)

    # Tie the sideband reset inactive where the port is connected
    if args.fault == "sb_reset":
        count = text.count("(rst_sb_n)")
        if count == 0:
            sys.exit("gatexprop_faults: rst_sb_n is connected nowhere")
        text = text.replace("(rst_sb_n)", "(1'b1)")
        print("gatexprop_faults: tied %d connections of rst_sb_n high" % count)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
