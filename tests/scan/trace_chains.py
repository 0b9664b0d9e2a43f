#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

from netlist import Netlist, read_models

PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def tcl_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+%s\s+\{?([^}]*)\}?\s*$" % name, line)
            if match:
                return match.group(1).split()
    sys.exit("trace: no %s in %s" % (name, path))


def shift_periods(path):
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
    return periods


class Tracer:

    def __init__(self, netlist, scan_flop):
        self.netlist = netlist
        self.scan_flop = scan_flop
        self.clock_roots = {}

    def is_pass(self, name):
        cell = self.netlist.cell(name)
        return PASS_CELL.match(cell) and len(self.netlist.instances[name][1]) == 2

    # Follow a net through buffers and inverters to scan inputs and output ports
    def chain_loads(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.netlist.ports.get(net) == "output":
                found.append(("port", net, inversions))
            for name, pin in self.netlist.loads.get(net, []):
                cell = self.netlist.cell(name)
                if self.scan_flop.fullmatch(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif self.is_pass(name):
                    output = [other for other in self.netlist.instances[name][1] if other != pin][0]
                    step = 1 if INVERTING.match(cell) else 0
                    pending.append((self.netlist.net(name, output), inversions + step))
        return found

    # Walk back from a clock pin through buffers, inverters and clock gates to a port
    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        driver = self.netlist.driver.get(net)
        if self.netlist.ports.get(net) == "input":
            root = (net, 0)
        elif driver is None:
            root = ("undriven net " + net, 0)
        else:
            name, pin = driver
            cell = self.netlist.cell(name)
            if cell.startswith("ICG") and pin == "GCLK":
                root = self.clock_root(self.netlist.net(name, "CLK"))
            elif self.is_pass(name):
                source = [other for other in self.netlist.instances[name][1] if other != pin][0]
                clock, inverted = self.clock_root(self.netlist.net(name, source))
                root = (clock, inverted ^ (1 if INVERTING.match(cell) else 0))
            else:
                root = ("%s of %s" % (pin, name), 0)
        self.clock_roots[net] = root
        return root

    def domain(self, flop):
        root, inverted = self.clock_root(self.netlist.net(flop, "CLK"))
        return root + (" inverted" if inverted else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sdc", default="flow/sdc/lphy_shift.sdc")
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    # Read the chains of each clock from the settings and the shift periods from the SDC
    chains_per_clock = tcl_value(args.settings, "scan_chains")
    expected = []
    for clock, count in zip(chains_per_clock[0::2], chains_per_clock[1::2]):
        expected += [clock] * int(count)
    # Take every size of the scan flop, since placement may size them
    scan_flop = re.compile(re.sub(r"x\d+_", r"x\\d+_", re.escape(tcl_value(args.settings, "scan_flop")[0])))
    periods = shift_periods(args.sdc)
    print("trace: %d chains in the settings: %s" % (len(expected), " ".join(chains_per_clock)))

    # Read the netlist
    print("trace: reading %s" % args.netlist)
    netlist = Netlist(args.netlist, read_models(args.models))
    if netlist.missing:
        sys.exit("trace: no model for %s" % " ".join(sorted(netlist.missing)))
    flops = [name for name, (cell, _) in netlist.instances.items() if scan_flop.fullmatch(cell)]
    print("trace: %d instances, %d scan flops" % (len(netlist.instances), len(flops)))
    tracer = Tracer(netlist, scan_flop)

    # Walk each chain from scan_in through SI and QN to scan_out
    errors = []
    chained = {}
    rows = []
    for chain, clock in enumerate(expected):
        source = "scan_in[%d]" % chain
        sink = "scan_out[%d]" % chain
        order = []
        inversions = 0
        loads = tracer.chain_loads(source)
        while True:
            if len(loads) != 1:
                where = order[-1] if order else source
                names = ", ".join(target for _, target, _ in loads) or "nothing"
                errors.append("chain %d breaks after %s, which reaches %s" % (chain, where, names))
                break
            kind, target, steps = loads[0]
            inversions += steps
            if kind == "port":
                if target != sink:
                    errors.append("chain %d ends on %s instead of %s" % (chain, target, sink))
                break
            if target in chained:
                errors.append("%s is in chains %d and %d" % (target, chained[target], chain))
                break
            chained[target] = chain
            order.append(target)
            inversions += 1
            loads = tracer.chain_loads(netlist.net(target, "QN"))

        if not order:
            errors.append("chain %d holds no flops" % chain)

        # Check the clock domain of every flop in the chain
        domains = {}
        for flop in order:
            domains.setdefault(tracer.domain(flop), []).append(flop)
        if len(domains) > 1:
            summary = ", ".join("%d on %s" % (len(names), domain) for domain, names in domains.items())
            errors.append("chain %d mixes domains: %s" % (chain, summary))
        found = list(domains)[0] if len(domains) == 1 else "mixed"
        if found != clock:
            errors.append("chain %d is on %s, but the settings put it on %s" % (chain, found, clock))
        if found not in periods:
            errors.append("chain %d has no shift clock (%s)" % (chain, found))
        rows.append((chain, found, len(order), inversions, order))
        print("trace: chain %2d on %s, %d flops, %d inversions" % (chain, found, len(order), inversions))

    # Check that every scan flop is in a chain
    unchained = [name for name in flops if name not in chained]
    if unchained:
        errors.append("%d scan flops are in no chain, such as %s" % (len(unchained), unchained[0]))

    # Write the table and the simulation's arguments
    with open(args.table, "w") as handle:
        handle.write("chain clock flops inversions first last\n")
        for chain, clock, length, inversions, order in rows:
            ends = (order[0], order[-1]) if order else ("-", "-")
            handle.write("%d %s %d %d %s %s\n" % (chain, clock, length, inversions, ends[0], ends[1]))
    with open(args.plusargs, "w") as handle:
        for clock, period in sorted(periods.items()):
            handle.write("+period_ps_%s=%d\n" % (clock, period))
        for chain, clock, length, inversions, _ in rows:
            handle.write("+length_%d=%d\n+invert_%d=%d\n+clock_%d=%s\n" % (chain, length, chain, inversions % 2, chain, clock))

    for error in errors:
        print("trace: FAIL %s" % error)
    if errors:
        sys.exit(1)
    print("trace: %d flops in %d chains" % (len(chained), len(rows)))


if __name__ == "__main__":
    main()
