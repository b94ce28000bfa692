#!/usr/bin/env python3
"""Compares the block's timing model with the routed block at one corner, port by port."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys

TCL = pathlib.Path(__file__).with_name("check_liberty.tcl")

# clock, direction and ports of each functional interface
PORTS = [
    ("clk_fe", "in", "samp_valid samp_data[*]"),
    ("clk_core", "in", "sym_ready"),
    ("clk_core", "out", "sym_valid sym_data[*]"),
    ("pclk", "in", "paddr[*] psel penable pwrite pwdata[*]"),
    ("pclk", "out", "prdata[*] pready pslverr"),
]


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, help="timing corner, as the flow names it (slow, typical, fast)")
    parser.add_argument("--model", required=True, help="the block's Liberty model at that corner")
    parser.add_argument("--odb", required=True, help="the block's routed database")
    parser.add_argument("--spef", required=True, help="the block's parasitics at that corner")
    parser.add_argument("--sdc", required=True, help="the block's functional constraints as handed off")
    parser.add_argument("--top", default="rake_rx")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design-session", required=True,
                        help="command that runs a Tcl file in a session that reads the routed database")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--fault", metavar="PIN:TIMING_TYPE:NS",
                        help="check a copy of the model with NS added to the first arc of that type on that pin")
    return parser.parse_args()


def model_ports(text, cell):
    """[[pin or bus, name, direction, bus type]] of the cell, and {bus type: (from, to)}."""
    types = {name: (int(start), int(end)) for name, start, end in re.findall(
        r'type \("?(\w+)"?\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    depth = 0
    in_cell = False
    current = None
    for line in text.splitlines():
        words = line.strip()
        if depth == 1 and re.match(rf'cell \("?{re.escape(cell)}"?\)', words):
            in_cell = True
        if in_cell and depth == 2:
            match = re.match(r'(pin|bus)\("?([^")]+)"?\)', words)
            if match:
                current = [match.group(1), match.group(2), None, None]
                ports.append(current)
        if in_cell and depth == 3 and current is not None:
            if words.startswith("direction"):
                current[2] = words.split(":")[1].strip(" ;")
            elif words.startswith("bus_type"):
                current[3] = words.split(":")[1].strip(' ;"')
        depth += line.count("{") - line.count("}")
        if in_cell and depth <= 1:
            in_cell = False
    if not ports:
        raise ValueError(f"no cell {cell} in the model")
    return ports, types


def write_wrapper(model_text, cell, path):
    ports, types = model_ports(model_text, cell)
    declarations = []
    connections = []
    for kind, name, direction, bus_type in ports:
        if direction not in ("input", "output", "inout"):
            raise ValueError(f"pin {name} of the model has no direction")
        width = ""
        if kind == "bus":
            if bus_type not in types:
                raise ValueError(f"bus {name} of the model has no type")
            width = f" [{types[bus_type][0]}:{types[bus_type][1]}]"
        declarations.append(f"    {direction}{width} {name};")
        connections.append(f"        .{name}({name})")
    top = f"{cell}_model_check"
    path.write_text(f"module {top} ({', '.join(port[1] for port in ports)});\n" + "\n".join(declarations)
                    + f"\n\n    {cell} u_block (\n" + ",\n".join(connections) + "\n    );\nendmodule\n")
    return top


def add_fault(text, fault):
    pin, timing_type, delta = fault.split(":")
    at = text.find(f'pin("{pin}")')
    if at < 0:
        raise ValueError(f"fault: no pin {pin} in the model")
    next_pin = text.find('pin("', at + 1)
    next_pin = len(text) if next_pin < 0 else next_pin
    arc = text.find(f"timing_type : {timing_type};", at, next_pin)
    if arc < 0:
        raise ValueError(f"fault: pin {pin} has no {timing_type} arc")
    end = text.find("timing()", arc, next_pin)
    end = next_pin if end < 0 else end
    body = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + float(delta):.5f}", text[arc:end])
    return text[:arc] + body + text[end:]


def run(kind, command, environment, data, log, timeout):
    data.unlink(missing_ok=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env={**os.environ, **environment, "CHECK_KIND": kind,
                                                  "CHECK_DATA": str(data)},
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return kind, f"ran past {timeout} s"
    except OSError as error:
        return kind, str(error)
    return kind, None if status == 0 else f"exit {status}"


def read_data(path):
    ports = {}
    complete = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            name, direction, clock, setup, hold = fields[1:6]
            ports[name] = (direction, clock, setup, hold)
        elif fields[0] == "end":
            complete = True
        elif fields[0] != "constraint":
            raise ValueError(f"{path}: unread line '{line}'")
    if not complete:
        raise ValueError(f"{path}: cut short")
    return ports


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        model_text = pathlib.Path(args.model).read_text()
        model = pathlib.Path(args.model)
        if args.fault:
            model_text = add_fault(model_text, args.fault)
            model = out / f"fault_{model.name}"
            model.write_text(model_text)
        wrapper = out / "model_wrapper.v"
        wrapper_top = write_wrapper(model_text, args.top, wrapper)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    environment = {"CHECK_ODB": args.odb, "CHECK_SPEF": args.spef, "CHECK_SDC": args.sdc, "CORNER": args.corner,
                   "CHECK_MODEL": str(model), "CHECK_WRAPPER": str(wrapper), "CHECK_WRAPPER_TOP": wrapper_top,
                   "CHECK_PORTS": " ".join(f"{clock} {direction} {{{ports}}}" for clock, direction, ports in PORTS)}
    sessions = {"design": shlex.split(args.design_session) + [str(TCL)],
                "model": [args.sta, "-no_init", "-threads", "1", "-exit", str(TCL)]}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        jobs = [pool.submit(run, kind, command, environment, out / f"{kind}.tsv", out / f"{kind}.log", args.timeout)
                for kind, command in sessions.items()]
        for job in jobs:
            kind, error = job.result()
            if error:
                failures.append(f"{kind} session: {error} (see {out / (kind + '.log')})")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    try:
        design = read_data(out / "design.tsv")
        block = read_data(out / "model.tsv")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not design:
        print("FAIL no port was checked")
        return 1

    print(f"{args.corner}: worst slack through each port at zero delay from its clock (ns), "
          f"block {args.odb} with {args.spef}, model {model}")
    print(f"{'port':16} {'clock':9} {'check':6} {'block':>9} {'model':>9} {'difference':>10}")
    worst = 0.0
    compared = 0
    untimed = []
    for name, (direction, clock, *slacks) in design.items():
        if name not in block:
            failures.append(f"{name}: not in the model's session")
            continue
        for check, mine, theirs in zip(("setup", "hold"), slacks, block[name][2:]):
            if mine == "none" and theirs == "none":
                untimed.append(f"{name} {check}")
                continue
            if mine == "none" or theirs == "none":
                failures.append(f"{name} {check}: a timed path on one side only (block {mine}, model {theirs})")
                continue
            compared += 1
            difference = float(theirs) - float(mine)
            worst = max(worst, abs(difference))
            mark = ""
            if abs(difference) > args.tolerance:
                mark = "  FAIL"
                failures.append(f"{name} {check}: block {mine} ns, model {theirs} ns")
            print(f"{name:16} {clock:9} {check:6} {float(mine):9.3f} {float(theirs):9.3f} {difference:10.3f}{mark}")
    if untimed:
        print(f"note: no timed path in the block nor in the model: {', '.join(untimed)}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if not compared:
        print("FAIL no slack was compared")
        return 1
    print(f"pass {compared} slacks of {len(design)} ports at {args.corner}: the model is within {worst:.3f} ns "
          f"of the block (limit {args.tolerance} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
