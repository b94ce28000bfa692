#!/usr/bin/env python3
"""Run the netlist from unknown state through each reset and fail on any unknown control output."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, Netlist, simulate, simulator_command, verilog_name, write_sources  # noqa: E402

BENCH = Path(__file__).resolve().parent.parent / "tb" / "tb_reset_unknowns.sv"
TOP = "tb_reset_unknowns_run"
PHASES = 5
PHASE_LINE = re.compile(r"^phase (\d) (.*?) +window ([\d.]+) ns, (\d+) core cycles, (\d+) beats, unknown sym_valid (\d+) sym_data (\d+) "
                        r"pready (\d+) pslverr (\d+) prdata (\d+), reads ID (\d+) refused (\d+) wrong (\d+) unanswered (\d+)$")
PASS_THROUGH = ("buf", "clkbuf", "dlygate", "dlymetal")


def output_register(netlist, port):
    """the flip-flop behind an output port, through buffers and pairs of inverters"""
    drivers = netlist.drivers()
    net = port
    inverted = False
    for _ in range(64):
        if net not in drivers:
            raise CheckError(f"nothing drives {net}")
        inst, _ = drivers[net]
        kind = inst.cell.split("__")[-1].rsplit("_", 1)[0]
        if "RESET_B" in inst.pins or "SET_B" in inst.pins:
            if inverted:
                raise CheckError(f"{port} is the inverse of {inst.name}")
            return inst
        if kind in PASS_THROUGH:
            net = inst.net("A")
        elif kind in ("inv", "clkinv", "bufinv"):
            net = inst.net("A")
            inverted = not inverted
        else:
            raise CheckError(f"{port} is driven through {inst.name} ({inst.cell}), not straight from a register")
    raise CheckError(f"no register found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", help="simulator command line with {top} and {sources} (default: $SIMULATOR)")
    parser.add_argument("--fault", choices=["unreset"],
                        help="unreset: a copy of the netlist in which the register behind --fault-port has no reset")
    parser.add_argument("--fault-port", default="pready")
    args = parser.parse_args()

    start = time.monotonic()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        command = simulator_command(args.simulator)
        if not BENCH.is_file():
            raise CheckError(f"{BENCH} not found")
        netlist = Netlist(args.netlist)
        netlist_path = Path(args.netlist).resolve()

        if args.fault == "unreset":
            register = output_register(netlist, args.fault_port)
            pin = "RESET_B" if "RESET_B" in register.pins else "SET_B"
            netlist_path = out / "netlist_unreset.v"
            netlist.write_with(netlist_path, [(register, pin, "1'b1")])
            print(f"fault: {register.name} ({register.cell}) behind {args.fault_port} has {pin} tied off")

        # the kit's SRAM models report every access unless told not to
        wrapper = out / "tb_reset_unknowns_run.sv"
        lines = [f"module {TOP};", "", "    tb_reset_unknowns u_bench ();", ""]
        lines += [f"    defparam u_bench.u_dut.{verilog_name(macro.name)}.VERBOSE = 0;" for macro in netlist.macros()]
        wrapper.write_text("\n".join(lines + ["", "endmodule", ""]))
        listing = write_sources(out, netlist_path, [BENCH, wrapper])
        del netlist

        log_path = out / "simulation.log"
        returncode, seconds = simulate(command, TOP, listing, log_path)
        print(f"simulation: {seconds:.0f} s, log {log_path}")
        log = log_path.read_text().splitlines()
        phases = [PHASE_LINE.match(line) for line in log]
        phases = [match for match in phases if match]
        if not any(line.startswith("reset check complete") for line in log) or len(phases) != PHASES:
            raise CheckError(f"the testbench did not finish (simulator exit {returncode})")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    for line in log:
        if line.startswith(("unknown:", "run stopped")):
            print(line)
    failures = 0
    print(f"{'':6}{'reset':20}{'window':>10}{'cycles':>8}{'beats':>7}{'sym_valid':>11}{'sym_data':>10}{'pready':>8}"
          f"{'pslverr':>9}{'prdata':>8}{'reads':>7}{'refused':>9}{'wrong':>7}{'lost':>6}")
    for match in phases:
        name = match.group(2)
        window = float(match.group(3))
        counts = [int(value) for value in match.groups()[3:]]
        cycles, beats, sym_valid, sym_data, pready, pslverr, prdata, good, refused, wrong, lost = counts
        bad = sym_valid + sym_data + pready + pslverr + prdata + wrong + lost or not good
        failures += bool(bad)
        print(f"{'FAIL' if bad else 'PASS':6}{name:20}{window:8.1f}ns{cycles:8d}{beats:7d}{sym_valid:11d}{sym_data:10d}{pready:8d}"
              f"{pslverr:9d}{prdata:8d}{good:7d}{refused:9d}{wrong:7d}{lost:6d}")
    if returncode != 0 and not failures:
        print(f"FAIL simulator exited {returncode}")
        failures += 1
    print(f"{PHASES - failures if failures <= PHASES else 0} of {PHASES} resets pass, {time.monotonic() - start:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
