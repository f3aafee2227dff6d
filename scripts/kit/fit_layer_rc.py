#!/usr/bin/env python3
"""Per-layer wire RC of a routed level, read from its DEF and the kit's extraction (SPEF).

Writes set_layer_rc commands for the flow's estimates before detailed routing. Each layer takes the
given percentile of resistance and capacitance per um over the nets that run mostly on it, so that
bundled buses with their coupling read no better than extracted.

    fit_layer_rc.py --def final.def --spef final.spef --out flow/top/layer_rc.tcl --source "run D"
"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def def_lengths(path):
    """Routed length per layer (um) of each net in a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if units is None or start < 0 or end < 0:
        sys.exit(f"fit_layer_rc: {path} has no units or no NETS section")
    units = int(units.group(1))
    lengths = {}
    for entry in text[start:end].split(";\n")[1:]:
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head is None:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            previous = None
            for xs, ys in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                if previous is None:
                    previous = (int(xs), int(ys))
                    continue
                x = previous[0] if xs == "*" else int(xs)
                y = previous[1] if ys == "*" else int(ys)
                if layer in per_layer:
                    per_layer[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
        lengths[head.group(1).replace("\\", "")] = per_layer
    return lengths


def spef_totals(path):
    """Total wire capacitance (fF) and summed resistance (ohm) of each net in a SPEF."""
    names, cap, res = {}, {}, {}
    section, net = None, None
    c_scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT") and line.split()[2].upper() != "OHM":
                sys.exit(f"fit_layer_rc: {path}: resistance unit {line.split()[2]} is not read")
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key.replace("\\", ""))
                cap[net] = float(total) * c_scale
                res[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section, net = None, None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    res[net] += float(words[3])
    if c_scale is None or not cap:
        sys.exit(f"fit_layer_rc: {path} has no capacitance unit or no nets")
    return cap, res


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="run that made the DEF and SPEF")
    parser.add_argument("--percentile", type=float, default=90.0)
    parser.add_argument("--share", type=float, default=0.8, help="share of a net's length on its layer")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net counted (um)")
    args = parser.parse_args()

    lengths = def_lengths(args.def_file)
    cap, res = spef_totals(args.spef)
    lines = []
    for layer in LAYERS:
        c_per_um, r_per_um = [], []
        for net, per_layer in lengths.items():
            total = sum(per_layer.values())
            if net not in cap or total < args.min_length or per_layer[layer] < args.share * total:
                continue
            c_per_um.append(cap[net] / total)
            r_per_um.append(res[net] / total)
        if len(c_per_um) < 50:
            sys.exit(f"fit_layer_rc: {len(c_per_um)} nets on {layer}, too few to fit")
        c = np.percentile(c_per_um, args.percentile)
        r = np.percentile(r_per_um, args.percentile)
        median_c, median_r = np.median(c_per_um), np.median(r_per_um)
        lines.append((layer, len(c_per_um), r, c, median_r, median_c))
        print(f"{layer}: {len(c_per_um)} nets, r {r:.2f} ohm/um (median {median_r:.2f}), "
              f"c {c:.4f} fF/um (median {median_c:.4f})")

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/kit/fit_layer_rc.py from {args.source}; do not edit.\n")
        out.write(f"# Percentile {args.percentile:.0f} of R and C per um over nets of {args.min_length:.0f} um "
                  f"and more with {args.share:.0%} of their length on the layer.\n")
        out.write("# Units: kohm/um and fF/um.\n")
        for layer, count, r, c, median_r, median_c in lines:
            out.write(f"\n# {count} nets; medians {median_r / 1000:.5f} kohm/um, {median_c:.4f} fF/um\n")
            out.write(f"set_layer_rc -layer {layer} -resistance {r / 1000:.5f} -capacitance {c:.4f}\n")


if __name__ == "__main__":
    main()
