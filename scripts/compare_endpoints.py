#!/usr/bin/env python3
"""Checks that the IHP and sky130 netlists are timed at the same endpoints in the same way."""
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODES = {"func": "constraints/rake_rx_func.sdc", "shift": "constraints/rake_rx_shift.sdc"}

# pins of the same role under the two kits' names
PIN_ROLES = {"RESET_B": "async", "SET_B": "async"}


def kit_settings(kit, netlist, views):
    text = open(netlist).read()
    if kit == "ihp":
        ref = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
        libs = [os.path.join(ref, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
        for macro in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M))):
            libs.append(os.path.join(ref, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib"))
        return libs, "sg13g2_buf_4", []
    cells = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    libs = [os.path.join(cells, "sky130_fd_sc_hd__ss_100C_1v60.lib")]

    # the SRAMs have typical views only, and are derated for it in the SDC
    macros = sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s", text, re.M)))
    libs += [os.path.join(views, f"{macro}_TT_1p8V_25C.lib") for macro in macros]
    return libs, "sky130_fd_sc_hd__buf_4", macros


def fault_sdc(sdc, folder):
    """Copies the SDC and the files beside it, and drops the first set_max_delay line found."""
    os.makedirs(folder, exist_ok=True)
    source_folder = os.path.dirname(sdc)
    for name in sorted(os.listdir(source_folder)):
        if name.endswith(".sdc"):
            shutil.copy(os.path.join(source_folder, name), folder)
    copy = os.path.join(folder, os.path.basename(sdc))
    order = [copy] + [os.path.join(folder, name) for name in sorted(os.listdir(folder))
                      if name.endswith(".sdc") and name != os.path.basename(sdc)]
    for path in order:
        lines = open(path).read().splitlines(keepends=True)
        for index, line in enumerate(lines):
            if line.lstrip().startswith("set_max_delay"):
                del lines[index]
                open(path, "w").write("".join(lines))
                print(f"fault: dropped from {path}: {line.strip()}")
                return copy
    sys.exit(f"compare_endpoints: no set_max_delay in the SDC files beside {sdc}")


def start_listing(kit, netlist, sdc, out, sta, views):
    libs, driver_cell, typical_only = kit_settings(kit, netlist, views)
    for path in libs + [netlist, sdc]:
        if not os.path.isfile(path):
            sys.exit(f"compare_endpoints: {path} is missing")
    listing = os.path.join(out, f"{kit}.tsv")
    if os.path.exists(listing):
        os.remove(listing)
    env = dict(os.environ, ENDPOINT_LIBS=" ".join(libs), ENDPOINT_NETLIST=os.path.abspath(netlist),
               ENDPOINT_SDC=os.path.abspath(sdc), ENDPOINT_DRIVER_CELL=driver_cell,
               ENDPOINT_TYPICAL_ONLY_MACROS=" ".join(typical_only), ENDPOINT_OUT=listing)
    log = open(os.path.join(out, f"{kit}.log"), "w")
    script = os.path.join(ROOT, "scripts", "list_endpoints.tcl")
    process = subprocess.Popen([sta, "-no_init", "-exit", script], cwd=ROOT, env=env, stdout=log,
                               stderr=subprocess.STDOUT)
    return process, listing, log.name


# registers match by instance name without the synthesis suffix, SRAMs by instance alone, because their
# pins differ between the kits
def endpoint_key(pin, cell):
    if cell == "port":
        return f"port {pin}"
    instance, _, pin_name = pin.rpartition("/")
    if cell.startswith("RM_IHPSG13_") or cell.startswith("sky130_sram_"):
        return f"sram {instance}"
    instance = re.sub(r"\$_\w+_$", "", instance)
    return f"{instance}/{PIN_ROLES.get(pin_name, pin_name)}"


def read_listing(path):
    """Returns {key: set of constraints} and {key: cell}; a key with an empty set is unconstrained."""
    constraints = collections.defaultdict(set)
    cells = {}
    pins = {}
    complete = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        complete = fields[0] == "end"
        if fields[0] == "endpoint":
            key = endpoint_key(fields[1], fields[2])
            pins[fields[1]] = key
            cells[key] = fields[2]
            constraints[key]
        elif fields[0] == "path":
            pin, launch, min_max, role, kind, target = fields[1:]
            key = pins.get(pin) or endpoint_key(pin, "port" if "/" not in pin else "")
            constraints[key].add((launch, min_max, role, kind, target))

    if not complete or not pins:
        return None

    # a launch timed at max and not at min has had its hold check made false (set_false_path -hold)
    for key, entries in constraints.items():
        launches = {entry[0] for entry in entries}
        for launch in launches:
            if not any(entry[0] == launch and entry[1] == "min" for entry in entries):
                entries.add((launch, "min", "hold", "false_path", "-"))
    return constraints, cells


def describe(entries):
    if not entries:
        return "unconstrained"
    return "; ".join(" ".join(entry) for entry in sorted(entries))


def counts(constraints):
    kinds = collections.Counter()
    for entries in constraints.values():
        for launch, min_max, role, kind, target in entries:
            kinds[f"{role} {kind.split()[0]}"] += 1
    kinds["constrained endpoints"] = sum(1 for entries in constraints.values() if entries)
    kinds["unconstrained endpoints"] = sum(1 for entries in constraints.values() if not entries)
    return kinds


def unconstrained(constraints, cells, path):
    groups = collections.Counter()
    with open(path, "w") as handle:
        for key in sorted(constraints):
            if not constraints[key]:
                handle.write(key + "\n")
                pin = key.split("[")[0] if key.startswith("port ") else f"{cells.get(key)}/{key.rpartition('/')[2]}"
                groups[pin] += 1
    return groups


SCAN_KEYS = re.compile(r"(/SCD|/SCE|^port scan_out\[\d+\])$")

# the sky130 flow copies a clock gate once for each cluster of its registers (flow/clock_gates.tcl), and
# names each copy after the gate with _copyN; the IHP netlist has the gate alone
GATE_COPY = re.compile(r"^(?P<gate>.+)_copy\d+/(?P<pin>[^/]+)$")
GATE_CELLS = re.compile(r"(sdlclkp|dlclkp|slgcp|lgcp)")


def fold_gate_copies(constraints, cells):
    """Takes each clock gate copy's endpoints out of the map. Returns how many were constrained as their
    gate's, and as (copy key, its constraints, gate key, the gate's) those that were not; a copy whose gate
    is missing is one of them."""
    folded, unlike = 0, []
    for key in sorted(constraints):
        match = GATE_COPY.match(key)
        if not match or not GATE_CELLS.search(cells.get(key) or ""):
            continue
        gate = f"{match['gate']}/{match['pin']}"
        entries = constraints.pop(key)
        if gate in constraints and constraints[gate] == entries:
            folded += 1
        else:
            unlike.append((key, entries, gate, constraints.get(gate)))
    return folded, unlike


def compare(mode, first, second, out, set_aside_scan):
    (first_kit, (first_map, first_cells)), (second_kit, (second_map, second_cells)) = first, second
    print(f"{mode}: endpoints, and their constraints by check and kind (one for each launch)")
    first_counts, second_counts = counts(first_map), counts(second_map)
    print(f"  {'':32s} {first_kit:>8s} {second_kit:>8s}")
    for name in sorted(set(first_counts) | set(second_counts)):
        print(f"  {name:32s} {first_counts[name]:8d} {second_counts[name]:8d}")
    for kit, constraints, cells in ((first_kit, first_map, first_cells), (second_kit, second_map, second_cells)):
        groups = unconstrained(constraints, cells, os.path.join(out, f"{kit}_unconstrained.txt"))
        print(f"  unconstrained in {kit}: " + ", ".join(f"{count} {name}" for name, count in sorted(groups.items())))

    differences = []
    for kit, constraints, cells in ((first_kit, first_map, first_cells), (second_kit, second_map, second_cells)):
        folded, unlike = fold_gate_copies(constraints, cells)
        if folded or unlike:
            print(f"  {folded} endpoints of clock gate copies in {kit} constrained as their gate's, and folded onto it")
        for key, entries, gate, gate_entries in unlike:
            gate_entries = "no such gate" if gate_entries is None else describe(gate_entries)
            own, gate_side = f"this copy: {describe(entries)}", f"its gate {gate}: {gate_entries}"
            differences.append((key, own, gate_side) if kit == first_kit else (key, gate_side, own))
    alone = collections.Counter()
    scan = collections.Counter()
    diodes = collections.Counter()
    for key in sorted(set(first_map) | set(second_map)):
        cell = first_cells.get(key) or second_cells.get(key) or ""
        if "__diode_" in cell:
            # an antenna diode's pin carries no timing check, only the exception of the port that drives it
            kit = first_kit if key in first_map else second_kit
            diodes[(kit, bool(first_map.get(key) or second_map.get(key)))] += 1
            continue
        if set_aside_scan and SCAN_KEYS.search(key):
            for kit, constraints in ((first_kit, first_map), (second_kit, second_map)):
                if constraints.get(key):
                    scan[kit] += 1
            continue
        if key in first_map and key in second_map:
            if first_map[key] != second_map[key]:
                differences.append((key, describe(first_map[key]), describe(second_map[key])))
        else:
            kit, entries, cell = ((first_kit, first_map[key], first_cells.get(key)) if key in first_map
                                  else (second_kit, second_map[key], second_cells.get(key)))
            if entries:
                other = second_kit if kit == first_kit else first_kit
                left = describe(entries) if kit == first_kit else f"no such endpoint in {other}"
                right = describe(entries) if kit == second_kit else f"no such endpoint in {other}"
                differences.append((key, left, right))
            else:
                alone[(kit, cell, key.rpartition("/")[2])] += 1

    matched = len(set(first_map) & set(second_map))
    print(f"  {matched} endpoints matched by name")
    if set_aside_scan:
        print(f"  scan pins and scan_out ports set aside, constrained ones: "
              f"{scan[first_kit]} in {first_kit}, {scan[second_kit]} in {second_kit}")
    for (kit, constrained), count in sorted(diodes.items()):
        state = "under a port's exception" if constrained else "unconstrained"
        print(f"  antenna diode pins set aside in {kit}, {state}: {count}")
    for (kit, cell, pin), count in sorted(alone.items()):
        print(f"  only in {kit}, unconstrained: {count} x {cell} pin {pin}")

    report = os.path.join(out, "differences.txt")
    with open(report, "w") as handle:
        for key, left, right in differences:
            handle.write(f"{key}\n  {first_kit}: {left}\n  {second_kit}: {right}\n")
    if differences:
        print(f"  {len(differences)} endpoints constrained differently (all in {report}), the first:")
        for key, left, right in differences[:5]:
            print(f"    {key}")
            print(f"      {first_kit:7s} {left}")
            print(f"      {second_kit:7s} {right}")
        return False
    print(f"  every matched endpoint constrained alike")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ihp", required=True, help="IHP SG13G2 netlist of rake_rx")
    parser.add_argument("--sky130", required=True, help="sky130 netlist of rake_rx")
    parser.add_argument("--mode", action="append", choices=sorted(MODES), help="SDC mode, repeatable (default func)")
    parser.add_argument("--out", default="build/ihpcheck/endpoints", help="folder of listings and reports")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"), help="OpenSTA command (default $STA or sta)")
    parser.add_argument("--views", default="build/flow-views", help="folder of the sky130 SRAM Liberty views")
    parser.add_argument("--set-aside-scan", action="store_true",
                        help="compare no scan data or enable pin and no scan_out port, for a netlist with scan chains")
    parser.add_argument("--fault", action="store_true",
                        help="drop the first set_max_delay from a copy of the IHP side's SDC; the check must then fail")
    args = parser.parse_args()

    failed = []
    for mode in args.mode or ["func"]:
        out = os.path.abspath(os.path.join(args.out, mode))
        os.makedirs(out, exist_ok=True)
        sdc = os.path.join(ROOT, MODES[mode])
        ihp_sdc = fault_sdc(sdc, os.path.join(out, "fault_sdc")) if args.fault else sdc

        start = time.time()
        runs = [("ihp", start_listing("ihp", args.ihp, ihp_sdc, out, args.sta, args.views)),
                ("sky130", start_listing("sky130", args.sky130, sdc, out, args.sta, args.views))]
        listings = []
        for kit, (process, listing, log) in runs:
            code = process.wait()
            if code != 0 or not os.path.isfile(listing):
                print(f"{mode}: the {kit} listing failed (exit {code}), see {log}")
                failed.append(f"{mode} {kit} listing")
                continue
            result = read_listing(listing)
            if result is None or not any(result[0].values()):
                print(f"{mode}: the {kit} listing is cut short or has no constrained endpoint, see {log}")
                failed.append(f"{mode} {kit} listing")
                continue
            listings.append((kit, result))
        print(f"{mode}: listings took {time.time() - start:.0f} s")
        if len(listings) == 2 and not compare(mode, listings[0], listings[1], out, args.set_aside_scan):
            failed.append(f"{mode} endpoints")

    if failed:
        print("FAIL: " + ", ".join(failed))
        sys.exit(1)
    print("PASS: the IHP and sky130 netlists are timed alike at every matched endpoint")


if __name__ == "__main__":
    main()
