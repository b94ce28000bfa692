#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict
from pathlib import Path

UNITS = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e3, "FF": 1.0, "NF": 1e6}
LAYER = re.compile(r"\$(?:layer|lvl)=(\S+)")


def plain(name):
    return name.replace("\\", "")


def read_nets(path, wanted):
    names = {}
    r_scale = 1.0
    c_scale = 1e3
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]

            # header
            if key == "*R_UNIT":
                r_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*C_UNIT":
                c_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = plain(fields[1])

            # nets
            elif key == "*D_NET":
                name = names.get(fields[1], plain(fields[1]))
                net = None
                if name in wanted:
                    net = nets[name] = {"r": 0.0, "count": 0, "ground": 0.0, "coupling": 0.0,
                                        "total": float(fields[2]) * c_scale, "layers": defaultdict(float)}
            elif key == "*END":
                net = None
            elif key.startswith("*") and not key[1:].isdigit():
                section = key
            elif net is None or not key[0].isdigit():
                continue
            elif section == "*CAP" and len(fields) >= 4 and not fields[3].startswith("//"):
                net["coupling"] += float(fields[3]) * c_scale
            elif section == "*CAP":
                net["ground"] += float(fields[2]) * c_scale
            elif section == "*RES":
                ohms = float(fields[3]) * r_scale
                net["r"] += ohms
                net["count"] += 1
                layer = LAYER.search(line)
                if layer:
                    net["layers"][layer.group(1)] += ohms
    return nets


def main():
    parser = argparse.ArgumentParser(description="per-net parasitics of two SPEF files",
                                     fromfile_prefix_chars="@")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("nets", nargs="+", help="net names, or @FILE with one a line")
    args = parser.parse_args()

    wanted = [plain(name) for name in args.nets]
    labels = [Path(path).name for path in (args.first, args.second)]
    if labels[0] == labels[1]:
        labels = [f"{Path(path).parent.name}/{Path(path).name}" for path in (args.first, args.second)]
    sides = [(label, read_nets(path, set(wanted))) for label, path in zip(labels, (args.first, args.second))]
    width = max(len(name) for name in wanted)

    # per-net table
    print(f"{'net':<{width}}  {'spef':<28} {'R ohm':>9} {'res':>4} {'Cg fF':>8} {'Cc fF':>8} {'Ctot fF':>8}")
    for name in wanted:
        for label, nets in sides:
            net = nets.get(name)
            if net is None:
                print(f"{name:<{width}}  {label:<28} {'missing':>9}")
                continue
            print(f"{name:<{width}}  {label:<28} {net['r']:9.2f} {net['count']:4d} "
                  f"{net['ground']:8.2f} {net['coupling']:8.2f} {net['total']:8.2f}")
            for layer, ohms in sorted(net["layers"].items()):
                print(f"{'':<{width}}  {'  ' + layer:<28} {ohms:9.2f}")

    # totals over the listed nets
    for label, nets in sides:
        found = [nets[name] for name in wanted if name in nets]
        print(f"sum of {len(found)} nets, {label}: R {sum(n['r'] for n in found):.2f} ohm, "
              f"Cg {sum(n['ground'] for n in found):.2f} fF, Cc {sum(n['coupling'] for n in found):.2f} fF")
    if not any(net["layers"] for _, nets in sides for net in nets.values()):
        print("neither file names the layer of a resistor")


if __name__ == "__main__":
    main()
