#!/usr/bin/env python3
"""Reads each hand-off SDC into a plain timing session of its own and fails on any warning that it causes."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

TCL = pathlib.Path(__file__).with_name("check_sdc.tcl")

# commands that a timing tool reads from an SDC file
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_clock_gating_check", "set_units", "set_operating_conditions",
    "set_wire_load_model", "set_ideal_network", "set_sense", "group_path",
}
MESSAGE = re.compile(r"^(Warning|Error|\[WARNING|\[ERROR)")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rake_rx")
    parser.add_argument("--liberty", action="append", required=True, help="a cell or macro Liberty file")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the session's script log")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def commands(path):
    """Yields (line number, command) for every command of an SDC file, joining continued lines."""
    text = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not text:
            start = number
        text += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        words = text.split()
        text = ""
        if words and not words[0].startswith("#"):
            yield start, words[0]


def read_in_session(args, sdc, log):
    """Failures of one SDC read into a timing session of its own."""
    environment = {"CHECK_LIBS": " ".join(args.liberty), "CHECK_NETLIST": args.netlist, "TOP": args.top,
                   "CHECK_SDC": sdc}
    command = [args.sta, "-no_init", "-threads", "1", "-exit", str(TCL)]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return [f"{sdc}: the session ran past {args.timeout} s ({log})"]
    except OSError as error:
        return [f"{sdc}: {error}"]

    failures = []
    inside = False
    read = False
    lines = log.read_text().splitlines()
    for line in lines:
        if line == f"begin sdc {sdc}":
            inside = True
        elif line == f"end sdc {sdc}":
            inside = False
            read = True
        elif MESSAGE.match(line) and (inside or "Creating black box" in line):
            failures.append(f"{sdc}: {line}")
    if status != 0 or "session complete" not in lines:
        failures.append(f"{sdc}: the session stopped (exit {status}); see {log}")
    if not read:
        failures.append(f"{sdc}: not read to its end")
    return failures


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    for sdc in map(pathlib.Path, args.sdc):
        if not sdc.is_file():
            failures.append(f"{sdc}: missing")
            continue
        count = 0
        for number, command in commands(sdc):
            count += 1
            if command not in SDC_COMMANDS:
                failures.append(f"{sdc}:{number}: '{command}' is no SDC command")
        if count == 0:
            failures.append(f"{sdc}: no commands")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    for index, sdc in enumerate(args.sdc):
        log = out / f"session_{index}_{pathlib.Path(sdc).stem}.log"
        failures += read_in_session(args, sdc, log)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    for sdc in args.sdc:
        print(f"pass {sdc}: {sum(1 for _ in commands(pathlib.Path(sdc)))} commands read with no warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
