#!/usr/bin/env python3
"""Runs the testbench on the IHP and sky130 netlists and compares their output beats cycle for cycle."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")


# the runs that the design's bench entry lists
with open(os.path.join(ROOT, "designs", "rake_rx.json")) as design:
    TESTS = [re.match(r"\+test=(\w+)", entry).group(1) for entry in json.load(design)["bench"]["plusargs"]]
BENCH = ["tb/tb_apb_monitor.sv", "tb/tb_symbol_monitor.sv", "tb/tb_rake_rx.sv", "tb/tb_netlist_trace.sv"]


def ihp_models(netlist, out):
    ref = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
    cells = os.path.join(ref, "sg13g2_stdcell", "verilog")
    srams = os.path.join(ref, "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist, re.M)))
    files += [os.path.join(srams, macro + ".v") for macro in macros]
    if any("_1P_" in macro for macro in macros):
        files.append(os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in macro for macro in macros):
        files.append(os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return ["+define+FUNCTIONAL"], files


def sky130_models(netlist, out):
    ref = os.path.join(PDK_ROOT, "sky130A", "libs.ref")
    cells = os.path.join(ref, "sky130_fd_sc_hd", "verilog")
    files = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]

    # the SRAM models print every access, so a quiet copy is made for the run
    for macro in sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s", netlist, re.M))):
        source = os.path.join(ref, "sky130_sram_macros", "verilog", macro + ".v")
        text = open(source).read()
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
        if count != 1:
            sys.exit(f"compare_beats: no VERBOSE parameter in {source}")
        copy = os.path.join(out, macro + ".v")
        with open(copy, "w") as handle:
            handle.write(text)
        files.append(copy)
    return ["+define+FUNCTIONAL", "+define+UNIT_DELAY="], files


KITS = {"ihp": ihp_models, "sky130": sky130_models}


def insert_fault(netlist, port_bit):
    """Inverts one output bit at the port of the top, ahead of everything that reads it inside."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port_bit)
    if not match:
        sys.exit(f"compare_beats: --fault takes a port bit such as sym_data[0], not {port_bit}")
    port = match.group(1)
    module = re.search(r"^module\s+rake_rx\b.*?^endmodule", netlist, re.M | re.S)
    if not module or not re.search(rf"^\s*output\s+(\[[^\]]+\]\s*)?{port}\s*;", module.group(0), re.M):
        sys.exit(f"compare_beats: {port} is no output of rake_rx")

    # a bit select of the port, not part of an escaped name or of a longer identifier
    pattern = rf"(?<![\w\\.$]){re.escape(port)}\s*\[\s*{match.group(2)}\s*\](?![\w$])"
    inner = f"fault_{port}_{match.group(2)}"
    body, count = re.subn(pattern, inner, module.group(0))
    if count == 0:
        sys.exit(f"compare_beats: {port_bit} is not connected in rake_rx")
    body = re.sub(r"^endmodule", f"  wire {inner};\n  assign {port_bit} = ~{inner};\nendmodule", body,
                  flags=re.M)
    return netlist[:module.start()] + body + netlist[module.end():], count


def run_bench(kit, netlist_path, test, out, simulator, random_start, fault):
    netlist = open(netlist_path).read()
    folder = os.path.join(out, kit)
    os.makedirs(folder, exist_ok=True)
    if fault:
        netlist, count = insert_fault(netlist, fault)
        netlist_path = os.path.join(folder, "fault_netlist.v")
        with open(netlist_path, "w") as handle:
            handle.write(netlist)
        print(f"{kit}: {fault} inverted at the port in {netlist_path} ({count} references moved)")
    defines, models = KITS[kit](netlist, folder)

    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(defines + BENCH + [os.path.abspath(netlist_path)] + models) + "\n")

    trace = os.path.join(folder, f"{test}.trace")
    log = os.path.join(folder, f"{test}.log")
    if os.path.exists(trace):
        os.remove(trace)
    command = simulator + ["-f", listing, f"+test={test}", f"+trace={trace}"]
    if test == "random_start":
        command += random_start
    start = time.time()
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n")
        handle.flush()
        code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start

    text = open(log).read()
    passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    figure = re.search(r"^FIGURE symbol_cycles (\d+)", text, re.M)
    note = f", symbol_cycles {figure.group(1)}" if figure else ""
    print(f"{kit} {test}: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s{note} ({log})")
    if not passed:
        lines = [line for line in text.splitlines() if line.strip()]
        for line in lines[-6:]:
            print(f"    {line}")
    return passed, trace


def read_trace(path):
    records = {"sym": [], "apb": []}
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.split()
        if words and words[0] in records:
            records[words[0]].append(line.strip())
    return records


def compare(test, traces):
    (first_kit, first_path), (second_kit, second_path) = traces
    first = read_trace(first_path)
    second = read_trace(second_path)
    if first is None or second is None:
        print(f"{test}: a trace is missing, nothing compared")
        return False
    same = True
    for stream, label in (("sym", "beat"), ("apb", "apb response")):
        one, two = first[stream], second[stream]
        for index in range(max(len(one), len(two))):
            left = one[index] if index < len(one) else "(trace ends)"
            right = two[index] if index < len(two) else "(trace ends)"
            if left != right:
                print(f"{test}: first {label} difference at record {index}:")
                print(f"    {first_kit:7s} {left}")
                print(f"    {second_kit:7s} {right}")
                same = False
                break
        else:
            print(f"{test}: {len(one)} {stream} records identical")
    return same


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ihp", help="IHP SG13G2 netlist of rake_rx")
    parser.add_argument("--sky130", help="sky130 netlist of rake_rx")
    parser.add_argument("--test", action="append", help="testbench run, repeatable, or 'all' (default workload)")
    parser.add_argument("--out", default="build/ihpcheck/beats", help="folder of lists, logs and traces")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIM"),
                        help="simulator command that takes -f LIST and plusargs (default $GATE_SIM)")
    parser.add_argument("--random-start", default=os.environ.get("GATE_SIM_RANDOM_START"),
                        help="simulator options for random_start (default $GATE_SIM_RANDOM_START)")
    parser.add_argument("--fault", metavar="PORT[BIT]",
                        help="invert this output bit in a copy of the IHP netlist; the comparison must then fail")
    args = parser.parse_args()

    if not args.simulator:
        sys.exit("compare_beats: no simulator command (--simulator or GATE_SIM)")
    netlists = [(kit, path) for kit, path in (("ihp", args.ihp), ("sky130", args.sky130)) if path]
    if not netlists:
        sys.exit("compare_beats: give --ihp, --sky130 or both")
    for kit, path in netlists:
        if not os.path.isfile(path):
            sys.exit(f"compare_beats: no {kit} netlist {path}")
    if args.fault and not args.ihp:
        sys.exit("compare_beats: --fault is put into the IHP netlist")
    tests = args.test or ["workload"]
    if "all" in tests:
        tests = TESTS
    for test in tests:
        if test not in TESTS:
            sys.exit(f"compare_beats: unknown test {test}")
    if "random_start" in tests and not args.random_start:
        sys.exit("compare_beats: random_start needs the simulator's random start options (--random-start)")

    simulator = shlex.split(args.simulator)
    random_start = shlex.split(args.random_start or "")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    failed = []
    for test in tests:
        traces = []
        for kit, path in netlists:
            fault = args.fault if kit == "ihp" else None
            passed, trace = run_bench(kit, path, test, out, simulator, random_start, fault)
            if not passed:
                failed.append(f"{kit} {test} bench")
            traces.append((kit, trace))
        if len(traces) == 2 and not compare(test, traces):
            failed.append(f"{test} beats")

    if failed:
        print("FAIL: " + ", ".join(failed))
        sys.exit(1)
    what = "beats identical" if len(netlists) == 2 else "testbench passed"
    print(f"PASS: {len(tests)} runs, {what}")


if __name__ == "__main__":
    main()
