#!/usr/bin/env python3
"""Macro clock window bounds"""

import csv
import sys

CORNERS = ("SS", "TT", "FF")
CHECKS = (
    ("into_setup", "setup into the inputs"),
    ("into_hold", "hold into the inputs"),
    ("from_setup", "setup out of the outputs"),
    ("from_hold", "hold out of the outputs"),
)


def read_corner(folder, corner):
    path = "%s/macro_window_%s.tsv" % (folder, corner)
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        sys.exit("FAIL could not run: %s" % error)
    rows = {row["pin"]: row for row in csv.DictReader(lines, delimiter="\t")}
    if not rows:
        sys.exit("FAIL %s holds no macro clock pin" % path)
    return rows


def number(row, key, corner):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        sys.exit("FAIL %s at %s: cannot read %s %r" % (row.get("pin"), corner, key, row.get(key)))


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/macro_window"
    tables = {corner: read_corner(folder, corner) for corner in CORNERS}

    # Every corner must hold the same pins, each stepped on the same buffer
    pins = sorted(tables["SS"])
    for corner in CORNERS[1:]:
        if sorted(tables[corner]) != pins:
            sys.exit("FAIL the pins at %s differ from those at SS" % corner)
        for pin in pins:
            if tables[corner][pin]["step_buffer"] != tables["SS"][pin]["step_buffer"]:
                sys.exit("FAIL %s was stepped on another buffer at %s than at SS" % (pin, corner))

    # Turn each slack into the SS offset at which it reaches zero. The step in a
    # corner's offset over the step in the SS offset carries the slope of that corner
    # over to the offset that the clock check reports.
    print("Bounds on the SS offset, from the slack and its change per ps of offset")
    bounds = {}
    for corner in CORNERS:
        for key, label in CHECKS:
            for pin in pins:
                row = tables[corner][pin]
                if not row[key]:
                    continue
                base = tables["SS"][pin]
                offset = number(base, "offset", "SS")
                ratio = number(row, "step_offset", corner) / number(base, "step_offset", "SS")
                slope = number(row, key + "_per_ps", corner) * ratio
                slack = number(row, key, corner)
                if slope == 0:
                    sys.exit("FAIL %s at %s: %s does not move with the offset" % (pin, corner, label))
                bound = {"bound": offset - slack / slope, "slope": slope, "slack": slack}
                if key == "into_hold":
                    bound["bare"] = offset - number(row, "into_hold_bare", corner) / slope
                bounds[corner, key, pin] = bound

    # Report the window of the read clocks, the write clocks and all pins
    reads = [pin for pin in pins if tables["SS"][pin]["from_setup"]]
    writes = [pin for pin in pins if pin not in reads]
    status = 0
    for group, members in (("the read clocks", reads), ("the write clocks", writes), ("every pin", pins)):
        if not members:
            continue
        print("Window of %s, %d pins" % (group, len(members)))
        lower = []
        upper = []
        for corner in CORNERS:
            for key, label in CHECKS:
                found = [(bounds[corner, key, pin], pin) for pin in members if (corner, key, pin) in bounds]
                if not found:
                    continue
                slopes = [bound["slope"] for bound, pin in found]
                if min(slopes) > 0:
                    side, (worst, pin) = "lower", max(found, key=lambda item: item[0]["bound"])
                    lower.append((worst["bound"], corner, label, pin))
                elif max(slopes) < 0:
                    side, (worst, pin) = "upper", min(found, key=lambda item: item[0]["bound"])
                    upper.append((worst["bound"], corner, label, pin))
                else:
                    sys.exit("FAIL %s at %s changes sign with the offset between pins" % (label, corner))
                print("  %s %s: worst slack %+.1f ps, %+.2f to %+.2f ps per ps of SS offset, %s bound %.1f ps (%s)"
                      % (corner, label, min(bound["slack"] for bound, pin in found), min(slopes), max(slopes),
                         side, worst["bound"], pin))
                if key == "into_hold":
                    bare, pin = max(found, key=lambda item: item[0]["bare"])
                    print("  %s %s without the hold buffers on the macro inputs: lower bound %.1f ps (%s)"
                          % (corner, label, bare["bare"], pin))
        low = max(lower)
        high = min(upper)
        offsets = [number(tables["SS"][pin], "offset", "SS") for pin in members]
        inside = sum(1 for offset in offsets if low[0] <= offset <= high[0])
        print("  Window on the SS offset: %.1f ps (%s at %s) to %.1f ps (%s at %s), %d of %d pins inside, SS offsets %.1f to %.1f ps"
              % (low[0], low[2], low[1], high[0], high[2], high[1], inside, len(members), min(offsets), max(offsets)))
        if low[0] > high[0]:
            print("FAIL the window of %s is empty" % group)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
