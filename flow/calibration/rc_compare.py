#!/usr/bin/env python3
"""Estimated against extracted net parasitics"""
import argparse
import re
import sys
import zlib

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_spef(path):
    """Return {net: (cap_fF, res_ohm)} for every *D_NET of a SPEF file."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_scale = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                section = None
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * c_scale, 0.0]
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN", "*END"):
                section = None if key == "*END" else key
            elif section == "res" and len(words) == 4:
                nets[net][1] += float(words[3]) * r_scale
    if c_scale is None or r_scale is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    return {name: tuple(value) for name, value in nets.items()}


def read_def_lengths(path):
    """Return {net: {layer: um}} of the routed wires in the NETS section of a DEF."""
    lengths = {}
    units = None
    in_nets = False
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"{path}: no UNITS line")
    units = float(match.group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for statement in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not match or "ROUTED" not in statement:
            continue
        net = match.group(1).replace("\\", "")
        per_layer = lengths.setdefault(net, {})
        routed = statement[statement.index("ROUTED") + len("ROUTED"):]
        for path_text in re.split(r"\bNEW\b", routed):
            tokens = path_text.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text)
            previous = None
            for x_text, y_text in points:
                if previous is None:
                    x, y = float(x_text), float(y_text)
                else:
                    x = previous[0] if x_text == "*" else float(x_text)
                    y = previous[1] if y_text == "*" else float(y_text)
                    per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
    return lengths


def least_squares(rows, targets):
    """Solve rows * x = targets in the least-squares sense by the normal equations."""
    size = len(rows[0])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    right = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        if abs(normal[column][column]) < 1e-12:
            return None
        for other in range(size):
            if other != column:
                factor = normal[other][column] / normal[column][column]
                normal[other] = [a - factor * b for a, b in zip(normal[other], normal[column])]
                right[other] -= factor * right[column]
    return [right[i] / normal[i][i] for i in range(size)]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True, help="SPEF of the placement estimate")
    parser.add_argument("--global-route", required=True, help="SPEF of the global-route estimate")
    parser.add_argument("--extracted", required=True, help="SPEF extracted from the detailed route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the detailed route")
    parser.add_argument("--layer-rc", required=True, help="Tcl files whose set_layer_rc lines give the values in use, comma-separated")
    parser.add_argument("--sample", type=int, default=8, help="keep one net in N, by a hash of its name")
    parser.add_argument("--write-tcl", help="write the fitted capacitances to this Tcl file")
    parser.add_argument("--run", default="", help="name of the run, for the written file's header")
    args = parser.parse_args()

    placement = read_spef(args.placement)
    global_route = read_spef(args.global_route)
    extracted = read_spef(args.extracted)
    lengths = read_def_lengths(args.def_file)
    layer_rc = {}
    wire_rc = None
    for path in args.layer_rc.split(","):
        text = open(path).read()
        for match in re.finditer(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", text):
            layer_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        for match in re.finditer(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text):
            wire_rc = (float(match.group(1)), float(match.group(2)))
    if wire_rc is None or not all(layer in layer_rc for layer in LAYERS[1:]):
        sys.exit(f"{args.layer_rc}: no set_wire_rc -signal line, or a layer of M2 to M7 without set_layer_rc")

    nets = sorted(name for name in extracted
                  if name in placement and name in global_route and name in lengths
                  and zlib.crc32(name.encode()) % args.sample == 0
                  and sum(lengths[name].values()) > 1.0)
    print(f"Sample: {len(nets)} signal nets of {len(extracted)} extracted, one in {args.sample}\n")

    # Totals by dominant layer
    rows = []
    groups = {}
    for name in nets:
        layer = max(lengths[name], key=lengths[name].get)
        groups.setdefault(layer, []).append(name)
    groups["all"] = nets
    for layer in LAYERS + ["all"]:
        members = groups.get(layer, [])
        if not members:
            continue
        total = lambda source, index: sum(source[n][index] for n in members)
        routed = sum(sum(lengths[n].values()) for n in members)
        rows.append([layer, len(members), f"{routed / len(members):.1f}",
                     f"{total(placement, 0) / total(extracted, 0):.2f}",
                     f"{total(global_route, 0) / total(extracted, 0):.2f}",
                     f"{total(placement, 1) / total(extracted, 1):.2f}",
                     f"{total(global_route, 1) / total(extracted, 1):.2f}"])
    print("Estimate over extraction, summed over the nets whose longest routed layer is given\n")
    print(table(["Layer", "Nets", "Mean um", "C place", "C GR", "R place", "R GR"], rows))

    # Fit per-layer capacitance and resistance per micron to the extraction
    used = [layer for layer in LAYERS if sum(lengths[n].get(layer, 0.0) for n in nets) > 100.0]
    matrix = [[lengths[n].get(layer, 0.0) for layer in used] for n in nets]
    cap_fit = least_squares(matrix, [extracted[n][0] for n in nets])
    res_fit = least_squares(matrix, [extracted[n][1] for n in nets])
    if cap_fit is None or res_fit is None:
        sys.exit("the fit is singular")
    rows = []
    for index, layer in enumerate(used):
        routed = sum(lengths[n].get(layer, 0.0) for n in nets)
        resistance, capacitance = layer_rc.get(layer, (float("nan"), float("nan")))
        rows.append([layer, f"{routed:.0f}", f"{capacitance:.4f}", f"{cap_fit[index]:.4f}",
                     f"{resistance:.4f}", f"{res_fit[index] / 1000:.4f}"])
    print("\nPer-layer values in use and fitted to the extraction (fF/um and kohm/um, as set_layer_rc takes them here)\n")
    print(table(["Layer", "Routed um", "C in use", "C fitted", "R in use", "R fitted"], rows))
    for index, layer in enumerate(used):
        print(f"fit {layer} {res_fit[index] / 1000:.6f} {cap_fit[index]:.6f}")
    placement_ratio = sum(placement[n][0] for n in nets) / sum(extracted[n][0] for n in nets)
    if args.write_tcl:
        with open(args.write_tcl, "w") as handle:
            handle.write("# Wire capacitance fitted to extraction\n\n")
            handle.write(f"# Generated by flow/calibration/rc_compare.py from run {args.run}. Each layer's\n"
                         "# capacitance is fitted to the extracted nets by their routed lengths, and the\n"
                         "# placement estimate is scaled by the ratio of extracted to estimated capacitance.\n"
                         "# Resistance stays at the kit's values, since the fit folds the vias into it.\n")
            for index, layer in enumerate(used):
                if layer in LAYERS[1:]:
                    handle.write(f"set_layer_rc -layer {layer} -resistance {layer_rc[layer][0]:.5E} "
                                 f"-capacitance {cap_fit[index]:.5E}\n")
            handle.write(f"set_wire_rc -signal -resistance {wire_rc[0]:.5E} "
                         f"-capacitance {wire_rc[1] / placement_ratio:.5E}\n")
    routed_total = sum(sum(lengths[n].values()) for n in nets)
    print(f"\nfit wire {sum(extracted[n][1] for n in nets) / routed_total / 1000:.6f} "
          f"{sum(extracted[n][0] for n in nets) / routed_total:.6f}")


if __name__ == "__main__":
    main()
