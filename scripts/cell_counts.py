#!/usr/bin/env python3
"""Cells of a flat gate netlist by unit.

Registers and named cells carry their unit in the instance name. A gate without one is counted
with the unit whose registers it feeds, following its fan-out through other gates.
"""
import argparse
import collections
import re
import sys

UNITS = ["u_sample_frontend", "u_chip_buffer", "u_searcher", "u_finger_manager", "u_finger",
         "u_combiner", "u_apb_bridge", "u_regfile"]


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(re.sub(r"\[.*", "", pin))
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")):]
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
            connections[pin] = re.findall(r"\\\S+|[\w\[\]']+", net)
        instances.append((cell, name.lstrip("\\"), connections))
    return instances


def unit_of(name):
    for part in name.split("."):
        for unit in UNITS:
            if re.fullmatch(unit + r"(_\d+)?", part):
                return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    outputs = liberty_outputs(args.lib)
    instances = read_netlist(args.netlist)
    readers = collections.defaultdict(list)
    drives = {}
    for index, (cell, name, pins) in enumerate(instances):
        out_pins = outputs.get(cell, set())
        drives[index] = [net for pin, nets in pins.items() if pin in out_pins for net in nets]
        for pin, nets in pins.items():
            if pin not in out_pins:
                for net in nets:
                    readers[net].append(index)

    owner = {}
    for index, (cell, name, pins) in enumerate(instances):
        unit = unit_of(name)
        if unit:
            owner[index] = unit

    # an unnamed gate goes with the unit of most of its nearest readers that have one
    for index in range(len(instances)):
        if index in owner:
            continue
        seen = {index}
        frontier = [index]
        votes = collections.Counter()
        while frontier and not votes and len(seen) < 5000:
            following = []
            for gate in frontier:
                for net in drives[gate]:
                    for reader in readers[net]:
                        if reader in seen:
                            continue
                        seen.add(reader)
                        if reader in owner:
                            votes[owner[reader]] += 1
                        else:
                            following.append(reader)
            frontier = following
        owner[index] = votes.most_common(1)[0][0] if votes else "top"

    counts = collections.Counter()
    copies = collections.defaultdict(set)
    for index, (cell, name, pins) in enumerate(instances):
        counts[owner[index]] += 1
        match = re.search(r"u_(chip_buffer|finger)_(\d+)|g_(chip_buffer|finger)\[(\d+)\]", name)
        if match and owner[index] == "u_" + (match.group(1) or match.group(3)):
            copies[owner[index]].add(match.group(2) or match.group(4))

    total = sum(counts.values())
    print(f"cells by unit {args.title}".rstrip())
    print()
    print(f"{'unit':20s} {'copies':>6s} {'cells':>8s} {'each':>8s}")
    for unit in UNITS + ["top"]:
        if not counts[unit]:
            continue
        number = max(len(copies[unit]), 1)
        print(f"{unit.removeprefix('u_'):20s} {number:6d} {counts[unit]:8d} {counts[unit] // number:8d}")
    print(f"{'total':20s} {'':6s} {total:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
