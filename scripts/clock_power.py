#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

STAGES = [
    ("trunk", r"^clkinv_trunk_"),
    ("H-tree and taps", r"^clkinv_h_"),
    ("gate collectors", r"^clkbuf_collector_"),
    ("gates", None),
    ("gate buffers", r"^clkbuf_gate_"),
    ("pads", r"^clkbuf_pad_"),
    ("ungated collectors", r"^clkbuf_ungated_collector_"),
    ("leaves, gated", None),
    ("leaves, ungated", None),
]


def leaf_drivers(netlist):
    text = open(netlist).read()
    drivers = {}
    for match in re.finditer(r"(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        if name.startswith("clkbuf_leaf_core_"):
            net = re.search(r"\.A\(([^)]*)\)", body)
            if net is None:
                sys.exit(f"clock_power: leaf {name} has no input in {netlist}")
            drivers[name] = net.group(1).strip().lstrip("\\")
    return drivers


def stage_of(name, cell, drivers):
    if "lclkp" in cell:
        return "gates"
    if name.startswith("clkbuf_leaf_core_"):
        driver = drivers.get(name)
        if driver is None:
            sys.exit(f"clock_power: leaf {name} is not in the netlist")
        if "collector" in driver or "pad" in driver:
            return "leaves, ungated"
        return "leaves, gated"
    for stage, pattern in STAGES:
        if pattern and re.match(pattern, name):
            return stage
    return None


def main():
    parser = argparse.ArgumentParser(description="clk_core clock power by stage of the designed tree")
    parser.add_argument("table", help="per-instance power, as the sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the routed netlist, which tells gated from ungated leaves")
    args = parser.parse_args()

    drivers = leaf_drivers(args.netlist)
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    with open(args.table) as table:
        header = table.readline().split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"clock_power: {args.table} is not an instance power table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"clock_power: unparsed line in {args.table}: {line.strip()}")
            stage = stage_of(fields[0], fields[1], drivers)
            if stage is None:
                continue
            entry = sums[stage]
            entry[0] += 1
            entry[1] += float(fields[2])
            entry[2] += float(fields[3])
            entry[3] += float(fields[5])

    print(f"{'stage':<20} {'cells':>6} {'internal':>9} {'switching':>10} {'total mW':>9}")
    total = 0.0
    for stage, _ in STAGES:
        count, internal, switching, power = sums.get(stage, [0, 0.0, 0.0, 0.0])
        total += power
        print(f"{stage:<20} {count:6d} {internal * 1e3:9.2f} {switching * 1e3:10.2f} {power * 1e3:9.2f}")
    print(f"{'designed tree':<20} {sum(s[0] for s in sums.values()):6d} {'':>9} {'':>10} {total * 1e3:9.2f}")


if __name__ == "__main__":
    main()
