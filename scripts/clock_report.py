#!/usr/bin/env python3
"""Measures clock insertion delay, skew and port register arrival at every corner, and holds clk_core to its limits."""
import argparse
import concurrent.futures
import fnmatch
import os
import pathlib
import statistics
import subprocess
import sys
import time
import traceback

# limits of the specification (ns)
INSERTION_MAX = {"clk_core": 4.5}
SKEW_MAX = {"clk_core": 0.7}
PORT_OFFSET_MAX = 0.3
CLOCKS = ["clk_core", "clk_fe", "pclk"]

TCL = pathlib.Path(__file__).with_name("clock_report.tcl")
SHOWN = 5


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the report, logs and data")
    parser.add_argument("--netlist", help="routed netlist (Verilog)")
    parser.add_argument("--top", default="rake_rx")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--driver-cell", required=True)
    parser.add_argument("--typical-only-macros", default="")
    parser.add_argument("--liberty", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"),
                        help="a corner and its Liberty files, separated by spaces")
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"))
    parser.add_argument("--estimate", action="store_true",
                        help="parasitics estimated from placement, for a layout without SPEF (needs --def, --lef, --set-rc)")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--set-rc")
    parser.add_argument("--fault", metavar="PIN=PF",
                        help="measure copies of the SPEF files with PF picofarads added to the net on PIN (glob)")
    parser.add_argument("--jobs", type=int, default=2, help="corners measured at once, one thread each")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    return parser.parse_args()


def add_capacitance(source, target, pin_pattern, picofarads):
    """Copies a SPEF, adding a ground capacitance to the first node of the net that reaches pin_pattern.
    Returns the net's name, or None where no net reaches it."""
    instance_pattern, _, pin_name = pin_pattern.rpartition("/")
    names = {}
    found = None

    def unmapped(token):
        return names.get(token, token).replace("\\", "")

    def reaches(section):
        for line in section:
            if line.startswith("*I "):
                instance, _, pin = line.split()[1].rpartition(":")
                if pin == pin_name and fnmatch.fnmatchcase(unmapped(instance), instance_pattern):
                    return True
        return False

    def load(section):
        _, name, total = section[0].split()[:3]
        section[0] = f"*D_NET {name} {float(total) + picofarads:g}\n"
        at = section.index("*CAP\n") + 1
        while len(section[at].split()) != 3:
            at += 1
        number, node, value = section[at].split()
        section[at] = f"{number} {node} {float(value) + picofarads:g}\n"
        return unmapped(name)

    with open(source) as reader, open(target, "w") as writer:
        section = []
        for line in reader:
            if line.startswith("*D_NET"):
                section = [line]
            elif section:
                section.append(line)
                if line.startswith("*END"):
                    if found is None and reaches(section):
                        found = load(section)
                    writer.writelines(section)
                    section = []
            else:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                writer.write(line)
        writer.writelines(section)
    return found


def measure(corner, settings, out):
    data = out / f"{corner}.tsv"
    log = out / f"{corner}.log"
    for stale in (data, data.with_name(data.name + ".part")):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ, CLOCK_DATA=str(data), CLOCK_LIBS=settings["libs"], TOP=settings["top"],
                       SDC_FUNC=settings["sdc"], DRIVER_CELL=settings["driver_cell"],
                       TYPICAL_ONLY_MACROS=settings["typical_only_macros"])
    for name in ("CLOCK_DEF", "CLOCK_LEFS", "CLOCK_NETLIST", "CLOCK_SPEF", "SET_RC"):
        environment.pop(name, None)
    if settings["estimate"]:
        environment.update(CLOCK_DEF=settings["def"], CLOCK_LEFS=" ".join(settings["lefs"]), SET_RC=settings["set_rc"])
        command = [settings["openroad"], "-no_init", "-threads", "1", "-exit", str(TCL)]
    else:
        environment.update(CLOCK_NETLIST=settings["netlist"], CLOCK_SPEF=settings["spef"])
        command = [settings["sta"], "-no_init", "-threads", "1", "-exit", str(TCL)]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"{error}\n")
            status = -1
    return corner, status, time.time() - start, data, log


def read_data(path):
    found = {"sinks": {}, "unclocked": [], "ports": {}, "limits": [], "skews": {}, "tree": None, "unannotated": [],
             "branches": {}, "complete": False}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sink":
            clock, sink_kind, arrival, sense, pin = fields[1:6]
            found["sinks"].setdefault(clock, []).append((pin, sink_kind, float(arrival), sense))
        elif kind == "unclocked":
            found["unclocked"].append(fields[2])
        elif kind == "port":
            found["ports"].setdefault(fields[3], set()).add(fields[2])
        elif kind == "limit":
            found["limits"].append(fields[2])
        elif kind == "skew":
            clock, skew, launch, capture = fields[1:5]
            found["skews"][clock] = (abs(float(skew)), launch, capture)
        elif kind == "tree":
            found["tree"] = (int(fields[1]), fields[2])
        elif kind == "branch":
            clock, level, cell, pin, arrival = fields[1:6]
            found["branches"].setdefault(clock, []).append((int(level), cell, pin, arrival))
        elif kind == "unannotated":
            found["unannotated"].append(fields[1])
        elif kind == "end":
            found["complete"] = True
    return found


class Verdict:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.errors = 0

    def item(self, passed, text):
        self.failed += not passed
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {text}")

    def error(self, text):
        self.errors += 1
        self.lines.append(f"ERROR {text}")


def summarize(corner, found, verdict, port_lines):
    rows = []
    for clock in CLOCKS:
        sinks = found["sinks"].get(clock, [])
        registers = [sink for sink in sinks if sink[1] == "register"]
        if not registers:
            verdict.error(f"{clock} {corner}: no register clock pin is reached")
            continue
        arrivals = [sink[2] for sink in sinks]
        earliest = min(sinks, key=lambda sink: sink[2])
        latest = max(sinks, key=lambda sink: sink[2])
        insertion_mean = statistics.fmean(arrivals)
        skew = latest[2] - earliest[2]
        memories = [sink[2] for sink in sinks if sink[1] == "memory"]
        inverted = sum(sink[3] == "inverted" for sink in sinks)

        if clock in INSERTION_MAX:
            verdict.item(latest[2] <= INSERTION_MAX[clock],
                         f"insertion {clock} {corner}: {latest[2]:.3f} ns at {latest[0]} (limit {INSERTION_MAX[clock]})")
        if clock in SKEW_MAX:
            verdict.item(skew <= SKEW_MAX[clock],
                         f"skew {clock} {corner}: {skew:.3f} ns from {earliest[0]} to {latest[0]} (limit {SKEW_MAX[clock]})")

        # port registers against the mean of the clock's registers
        register_mean = statistics.fmean(sink[2] for sink in registers)
        offsets = []
        for pin, kind, arrival, sense in registers:
            if pin in found["ports"]:
                offsets.append((arrival - register_mean, pin))
        outside = sorted((offset for offset in offsets if abs(offset[0]) > PORT_OFFSET_MAX), key=lambda o: -abs(o[0]))
        worst = max(offsets, key=lambda o: abs(o[0])) if offsets else None
        for offset, pin in sorted(offsets, key=lambda o: -abs(o[0])):
            status = "outside" if abs(offset) > PORT_OFFSET_MAX else "within"
            ports = " ".join(sorted(found["ports"][pin]))
            port_lines.append(f"{corner:6} {clock:9} {offset:+8.3f} {status:8} {pin}  {ports}")
        if offsets:
            shown = ", ".join(f"{pin} {offset:+.3f}" for offset, pin in outside[:SHOWN])
            more = f" and {len(outside) - SHOWN} more" if len(outside) > SHOWN else ""
            detail = f"{len(outside)} of {len(offsets)} outside: {shown}{more}" if outside else \
                f"{len(offsets)} within, worst {worst[0]:+.3f} ns at {worst[1]}"
            verdict.item(not outside, f"port registers {clock} {corner}: mean {register_mean:.3f} ns, {detail} "
                                      f"(limit {PORT_OFFSET_MAX})")
        else:
            verdict.error(f"port registers {clock} {corner}: no register on a port path was found")

        path_skew = found["skews"].get(clock)
        if path_skew:
            verdict.lines.append(f"NOTE path skew {clock} {corner}: {path_skew[0]:.3f} ns, "
                                 f"launch {path_skew[1]}, capture {path_skew[2]}")
        rows.append([clock, corner, f"{len(registers)}", f"{len(memories)}", f"{min(arrivals):.3f}",
                     f"{insertion_mean:.3f}", f"{latest[2]:.3f}", f"{skew:.3f}",
                     f"{max(memories) - min(memories):.3f}" if memories else "-",
                     f"{path_skew[0]:.3f}" if path_skew else "-",
                     f"{len(offsets)}", f"{worst[0]:+.3f}" if worst else "-", f"{inverted}"])
    return rows


def table(rows):
    heading = ["clock", "corner", "registers", "SRAMs", "earliest", "mean", "insertion", "skew", "SRAM spread",
               "path skew", "port regs", "port worst", "inverted"]
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + rows]
    text.insert(1, "  ".join("-" * width for width in widths))
    return text


def main():
    args = parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    verdict = Verdict()
    libraries = {corner: files.split() for corner, files in args.liberty}
    spefs = dict(args.spef)

    # inputs: every file must be there before any session starts
    settings = {"top": args.top, "sdc": args.sdc, "driver_cell": args.driver_cell,
                "typical_only_macros": args.typical_only_macros, "estimate": args.estimate, "sta": args.sta,
                "openroad": args.openroad, "netlist": args.netlist, "def": args.def_file, "lefs": args.lef,
                "set_rc": args.set_rc}
    needed = [args.sdc, str(TCL)]
    if args.estimate:
        if args.fault:
            verdict.error("--fault needs SPEF files, not --estimate")
        needed += [args.def_file, args.set_rc] + args.lef
        if not args.lef:
            verdict.error("--estimate needs --lef")
    else:
        needed.append(args.netlist)
        for corner in libraries:
            if corner not in spefs:
                verdict.error(f"{corner}: no SPEF given")
        for corner in spefs:
            if corner not in libraries:
                verdict.error(f"{corner}: SPEF given but no Liberty")
        needed += [spef for corner, spef in spefs.items()]
    for corner, files in libraries.items():
        if not files:
            verdict.error(f"{corner}: no Liberty files")
        needed += files
    for path in needed:
        if not path or not os.path.isfile(path):
            verdict.error(f"cannot read {path or 'a required input (missing option)'}")

    # fault: a copy of each SPEF with one clock net loaded
    if args.fault and not verdict.errors:
        pin, _, picofarads = args.fault.partition("=")
        for corner in list(spefs):
            copy = out / f"fault_{corner}.spef"
            net = add_capacitance(pathlib.Path(spefs[corner]), copy, pin, float(picofarads))
            if net is None:
                verdict.error(f"fault {corner}: no net in {spefs[corner]} reaches {pin}")
                continue
            verdict.lines.append(f"NOTE fault {corner}: {picofarads} pF added to net {net} ({pin}) in {copy}")
            spefs[corner] = str(copy)

    rows = []
    port_lines = []
    branch_lines = []
    header = [f"clock insertion delay and skew of {args.top}, functional constraints", ""]
    if args.estimate:
        header.append(f"layout {args.def_file}, parasitics estimated from placement (not a sign-off figure)")
    else:
        header.append(f"netlist {args.netlist}")
    for corner, files in libraries.items():
        parasitics = "estimated" if args.estimate else spefs.get(corner, "-")
        header.append(f"{corner}: {pathlib.Path(files[0]).stem if files else '-'}, parasitics {parasitics}")

    if not verdict.errors:
        jobs = max(1, min(args.jobs, len(libraries)))
        with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
            futures = [pool.submit(measure, corner, dict(settings, libs=" ".join(files), spef=spefs.get(corner)), out)
                       for corner, files in libraries.items()]
            results = [future.result() for future in futures]
        for corner, status, seconds, data, log in results:
            header.append(f"{corner}: measured in {seconds:.0f} s, log {log}")
            if status != 0 or not data.exists():
                verdict.error(f"{corner}: the timing session failed (exit {status}), see {log}")
                continue
            found = read_data(data)
            if not found["complete"]:
                verdict.error(f"{corner}: {data} is incomplete")
                continue
            if found["unclocked"]:
                verdict.error(f"{corner}: {len(found['unclocked'])} registers reached by no clock, "
                              f"such as {found['unclocked'][0]}")
            for port in found["limits"]:
                verdict.error(f"{corner}: too many paths to {port} to list its registers")
            if found["tree"] is None:
                verdict.error(f"{corner}: the clock nets were not traced")
            elif found["tree"][1] != "-" and found["unannotated"]:
                shown = ", ".join(found["unannotated"][:SHOWN])
                verdict.error(f"{corner}: {len(found['unannotated'])} of {found['tree'][0]} clock nets have no "
                              f"parasitics in the SPEF: {shown}")
            rows += summarize(corner, found, verdict, port_lines)
            for clock, stages in found["branches"].items():
                branch_lines.append(f"{corner} {clock}: latest sink's branch, port first")
                branch_lines.append("  level  arrival  stage    cell                          pin")
                previous = 0.0
                for level, cell, pin, arrival in sorted(stages, reverse=True):
                    if arrival == "-":
                        verdict.error(f"{corner}: no arrival at {pin} on the latest {clock} branch")
                        continue
                    value = float(arrival)
                    branch_lines.append(f"  {level:5d}  {value:7.3f}  {value - previous:+6.3f}   {cell:28s}  {pin}")
                    previous = value
                branch_lines.append("")

    notes = [
        "",
        "Arrivals count from the clock port, at nominal delay with the OCV derates and clock uncertainty",
        "removed. Insertion is the latest arrival and skew the latest minus the earliest, over every register",
        "and SRAM clock pin of the clock (global skew). SRAM spread is the skew among SRAM clock pins alone.",
        "Path skew is the largest launch to capture skew over timed paths, whose capture pin may be a clock",
        "gate. Port registers capture from an input port or launch to an output port, and port worst is the",
        "largest offset of one from the mean arrival of the clock's registers. Inverted counts sinks that see",
        "the clock inverted.",
        "",
    ]
    report = header + notes + (table(rows) + [""] if rows else []) + branch_lines + verdict.lines
    if verdict.errors:
        report.append("CLOCK REPORT ERROR")
    else:
        report.append("CLOCK REPORT " + ("FAIL" if verdict.failed else "PASS"))
    (out / "clock_report.txt").write_text("\n".join(report) + "\n")
    (out / "port_registers.txt").write_text(
        "corner clock     offset  status   register clock pin  ports\n" + "\n".join(port_lines) + "\n")
    print("\n".join(report))
    return 2 if verdict.errors else 1 if verdict.failed else 0


if __name__ == "__main__":
    # a crash is an error of the check, never a miss of the layout
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("CLOCK REPORT ERROR")
        sys.exit(2)
