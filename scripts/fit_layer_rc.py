#!/usr/bin/env python3
"""Fit layer and via RC to sign-off's extraction of a routed layout and write flow/layer_rc.tcl.

Each routed net's total resistance and capacitance in sign-off's SPEF is fitted by least squares
against its wire length per routing layer and its via count per cut layer, read from the routed DEF.
"""

import argparse
import re
import sys

WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}

CORNER_LOOP = """# A session of one corner names it default, and it times the slow corner or the one that CORNER names.
foreach timing_corner [sta::corners] {
    set corner_name [$timing_corner name]
    set rc_corner $corner_name
    if {$corner_name eq "default"} {
        set rc_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    }
    set scale [dict get $::corner_capacitance $rc_corner]
    dict set ::capacitance_scale $corner_name $scale
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner_name -layer $layer -resistance $resistance \\
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {kind resistance capacitance} $wire_rc {
        set_wire_rc -$kind -corner $corner_name -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {layer ohms} $via_resistance {
        set_layer_rc -corner $corner_name -via $layer -resistance [expr {$ohms / 1e3}]
    }
}

# The routed extraction takes each cut's resistance from the technology database. The platform's
# settings wrote 2 ohm there by set_layer_rc -via without a corner, and the stage databases keep it.
foreach {layer ohms} [concat $via_resistance $other_cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}"""


def via_cuts(lef_files):
    cuts = {}
    for lef in lef_files:
        via = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                via = words[1]
            elif via and len(words) >= 2 and words[0].upper() == "LAYER" and words[1] in CUT_LAYERS:
                cuts[via] = words[1]
                via = None
    return cuts


def cut_resistance(lef_files):
    """Resistance per cut of every cut layer, ohm, as the LEF gives it."""
    found = {}
    for lef in lef_files:
        layer = None
        cut = False
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
                cut = False
            elif layer and words[:2] == ["TYPE", "CUT"]:
                cut = True
            elif layer and cut and len(words) == 3 and words[0] == "RESISTANCE":
                found[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return found


def read_def(path, cuts):
    """Per net: (length per wire layer in um, cuts per cut layer, is clock)."""
    nets = {}
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"VIAS \d+ ;(.*?)END VIAS", text, re.S):
        for name, layer in re.findall(r"- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", match.group(1)):
            cuts[name] = layer
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        lengths = dict.fromkeys(WIRE_LAYERS, 0.0)
        counts = dict.fromkeys(CUT_LAYERS, 0)
        layer = None
        point = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[index + 1]
                point = None
                index += 2
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                x = point[0] if x == "*" else float(x)
                y = point[1] if y == "*" else float(y)
                if point is not None and layer in lengths:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / units
                point = (x, y)
                index = words.index(")", index) + 1
                continue
            if word in cuts and layer:
                counts[cuts[word]] += 1
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
                continue
            index += 1
        nets[words[1].replace("\\", "")] = (lengths, counts, "CLOCK" in words)
    return nets


def read_spef(path):
    """Per net: (total resistance in ohm, total capacitance in pF)."""
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    net = None
    in_res = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNITS[unit.upper()] / 1e-12
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [0.0, float(words[2]) * cap_scale]
            elif line.startswith("*"):
                in_res = line.startswith("*RES")
                if net is None and line[1:2].isdigit():
                    key, name = line.split()[:2]
                    names[key] = name
            elif in_res and line.strip():
                nets[net][0] += float(line.split()[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        sys.exit(f"fit_layer_rc: no units or no nets in {path}")
    return nets


def least_squares(rows, values):
    """Solve the normal equations by Gaussian elimination."""
    size = len(rows[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i in range(size):
            if row[i]:
                for j in range(size):
                    matrix[i][j] += row[i] * row[j]
                matrix[i][size] += row[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(matrix[i][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        if abs(matrix[column][column]) < 1e-12:
            sys.exit("fit_layer_rc: the nets do not determine every layer")
        for i in range(size):
            if i != column:
                factor = matrix[i][column] / matrix[column][column]
                for j in range(column, size + 1):
                    matrix[i][j] -= factor * matrix[column][j]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="sign-off's SPEF of that layout, typical corner")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=SPEF",
                        help="a corner's SPEF, whose capacitance scale against --spef is written out")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.layout, via_cuts(args.lef))
    extracted = read_spef(args.spef)
    used_layers = [layer for layer in WIRE_LAYERS if any(net[0][layer] for net in layout.values())]
    used_cuts = [cut for cut in CUT_LAYERS if any(net[1][cut] for net in layout.values())]

    rows = []
    resistance = []
    capacitance = []
    kinds = []
    for name, (lengths, counts, clock) in layout.items():
        total = sum(lengths.values())
        if name not in extracted or total < args.min_length:
            continue
        rows.append([lengths[layer] for layer in used_layers] + [counts[cut] for cut in used_cuts])
        resistance.append(extracted[name][0])
        capacitance.append(extracted[name][1])
        kinds.append((clock, total))
    if len(rows) < 100:
        sys.exit(f"fit_layer_rc: {len(rows)} routed nets of {args.min_length:g} um or more in both files")
    count = len(used_layers)
    layer_res = least_squares(rows, resistance)
    layer_cap = least_squares([row[:count] for row in rows], capacitance)

    # The fit must describe the extraction, since the flow's own extraction is set from it.
    close = 0
    for row, value in zip(rows, resistance):
        predicted = sum(a * b for a, b in zip(row, layer_res))
        close += abs(predicted - value) <= 0.05 * value
    print(f"{len(rows)} nets fitted, resistance within 5% on {100.0 * close / len(rows):.1f}% of them",
          file=sys.stderr)
    if close < 0.95 * len(rows) or min(layer_res) <= 0 or min(layer_cap) <= 0:
        sys.exit("fit_layer_rc: the fit does not describe the extraction")

    # per-length values for estimates before routing, vias spread over the length
    wire = {}
    for clock in (False, True):
        select = [index for index, (kind, _) in enumerate(kinds) if kind == clock]
        lengths = [[kinds[index][1]] for index in select]
        wire[clock] = (least_squares(lengths, [resistance[index] for index in select])[0],
                       least_squares(lengths, [capacitance[index] for index in select])[0])

    # Sign-off's corners differ from each other in capacitance alone, which is all that the
    # written settings can scale.
    scales = []
    for item in args.corner:
        corner, path = item.split("=", 1)
        values = read_spef(path)
        common = [name for name in extracted if name in values]
        res_ratio = sum(values[name][0] for name in common) / sum(extracted[name][0] for name in common)
        cap_ratio = sum(values[name][1] for name in common) / sum(extracted[name][1] for name in common)
        print(f"{corner}: resistance x{res_ratio:.4f}, capacitance x{cap_ratio:.4f}", file=sys.stderr)
        if abs(res_ratio - 1.0) > 0.001:
            sys.exit(f"fit_layer_rc: {corner} scales resistance by {res_ratio:.4f}")
        scales.append((corner, cap_ratio))

    lines = [f"# generated by scripts/fit_layer_rc.py from {args.layout} and sign-off's SPEF files of it", ""]
    lines.append("# Sign-off extracts once and scales capacitance to each corner in the SPEF header, with")
    lines.append("# resistance unchanged. Estimates take the same scale.")
    pairs = " ".join(f"{corner} {cap:.3f}" for corner, cap in scales)
    lines.append(f"set ::corner_capacitance {{{pairs}}}")
    lines.append("")
    lines.append("# routing layers at the typical corner, kohm and pF per um")
    lines.append("set layer_rc {")
    for index, layer in enumerate(used_layers):
        lines.append(f"    {layer} {layer_res[index] / 1e3:.4e} {layer_cap[index]:.4e}")
    lines.append("}")
    lines.append("")
    lines.append("# wires before routing, with their vias spread over the length")
    lines.append("set wire_rc {")
    lines.append(f"    signal {wire[False][0] / 1e3:.4e} {wire[False][1]:.4e}")
    lines.append(f"    clock {wire[True][0] / 1e3:.4e} {wire[True][1]:.4e}")
    lines.append("}")
    lines.append("")
    lines.append("# vias, ohm per cut")
    pairs = " ".join(f"{cut} {layer_res[count + index]:.2f}" for index, cut in enumerate(used_cuts))
    lines.append(f"set via_resistance {{{pairs}}}")
    lines.append("")
    lines.append("# cuts that no routed net uses, as the technology LEF gives them")
    other = {layer: ohms for layer, ohms in cut_resistance(args.lef).items() if layer not in used_cuts}
    pairs = " ".join(f"{layer} {ohms:g}" for layer, ohms in other.items())
    lines.append(f"set other_cut_resistance {{{pairs}}}")
    lines.append("")
    lines.append(CORNER_LOOP)
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
