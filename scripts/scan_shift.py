#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist and check each chain against its record."""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import CheckError, Netlist, simulate, simulator_command, verilog_name, write_sources  # noqa: E402

CHAINS = 16
SNAPSHOTS = 16
SEQUENCE_PERIOD = 65535
CHAIN_SPACING = 4096


def read_record(path):
    chains = {}
    clocks = {}
    seen = set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"chain record: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: expected 'CHAIN CLOCKPORT INSTANCE', found '{line}'")
        chain, clock, name = int(fields[0]), fields[1], fields[2]
        if clocks.setdefault(chain, clock) != clock:
            raise CheckError(f"{path}:{number}: chain {chain} is in {clocks[chain]} and {clock}")
        if name in seen:
            raise CheckError(f"{path}:{number}: {name} is recorded twice")
        seen.add(name)
        chains.setdefault(chain, []).append(name)
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)} recorded, expected 0 to {CHAINS - 1}")
    return chains, clocks


def m_sequence():
    # x^16 + x^14 + x^13 + x^11 + 1. Two shifts of this sequence differ within any 16 consecutive bits,
    # so a flip-flop one or more places out of order fails in one of the 16 snapshots.
    state = 0xACE1
    bits = []
    for _ in range(SEQUENCE_PERIOD):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def make_cut(netlist, chain, out_path):
    """a copy in which one flip-flop's scan data comes from two places up the chain, so one flip-flop drops out"""
    position = len(chain) // 2
    victim = netlist.instance(chain[position])
    skipped = netlist.instance(chain[position - 1])
    netlist.write_with(out_path, [(victim, "SCD", skipped.net("SCD"))])
    return f"{victim.name} (position {position}) takes its scan data from ahead of {skipped.name}"


def write_testbench(path, netlist, flops, macros, cycles, period, pattern_path, stream_path, state_path):
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module tb_scan_shift;",
        "",
        f"    localparam int CYCLES = {cycles};",
        f"    localparam int SNAPSHOTS = {SNAPSHOTS};",
        f"    localparam real HALF_PERIOD = {period / 2};",
        "",
        "    logic clk = 1'b0;",
        "    logic [15:0] scan_in = '0;",
        "    logic [15:0] pattern [0:CYCLES-1];",
        "    wire [15:0] scan_out;",
        "    wire sym_valid, pready, pslverr;",
        "    wire [39:0] sym_data;",
        "    wire [31:0] prdata;",
        f"    wire [{len(flops) - 1}:0] state;",
        "    int stream_file, state_file;",
        "",
        "    // test_mode takes the reset ports straight to the flip-flops, so they are held high through the shift",
        f"    {netlist.top} u_dut (",
        "        .clk_core(clk), .clk_fe(clk), .pclk(clk),",
        "        .rst_core_n(1'b1), .rst_fe_n(1'b1), .presetn(1'b1),",
        "        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "        .samp_valid(1'b0), .samp_data(20'd0), .sym_valid(sym_valid), .sym_data(sym_data), .sym_ready(1'b0),",
        "        .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),",
        "        .prdata(prdata), .pready(pready), .pslverr(pslverr)",
        "    );",
        "",
    ]
    lines += [f"    defparam u_dut.{verilog_name(macro.name)}.VERBOSE = 0;" for macro in macros]
    lines.append("")
    lines += [f"    assign state[{index}] = u_dut.{verilog_name(name)}.Q;" for index, name in enumerate(flops)]
    lines += [
        "",
        "    initial begin",
        f'        $readmemb("{pattern_path}", pattern);',
        f'        stream_file = $fopen("{stream_path}", "w");',
        f'        state_file = $fopen("{state_path}", "w");',
        "        for (int n = 0; n <= CYCLES; n++) begin",
        '            $fwrite(stream_file, "%b\\n", scan_out);',
        "            if (n > CYCLES - SNAPSHOTS)",
        '                $fwrite(state_file, "%0d %b\\n", n, state);',
        "            if (n < CYCLES)",
        "                scan_in = pattern[n];",
        "            #(HALF_PERIOD) clk = 1'b1;",
        "            #(HALF_PERIOD) clk = 1'b0;",
        "        end",
        "        $fclose(stream_file);",
        "        $fclose(state_file);",
        '        $display("shift complete after %0d cycles", CYCLES);',
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def delay_seen(stream, expected_input, cycles):
    """the shift delay that explains the scan_out stream, or None"""
    for delay in range(1, cycles + 1):
        if all(stream[n] == str(expected_input[n - delay]) for n in range(delay, cycles + 1)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain record: CHAIN CLOCKPORT INSTANCE in shift order")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", help="simulator command line with {top} and {sources} (default: $SIMULATOR)")
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--period", type=float, default=40.0, help="shift period (ns)")
    parser.add_argument("--fault", choices=["cut", "swap"],
                        help="cut (a scan data connection moved in a copy of the netlist) "
                        "or swap (two flip-flops exchanged in a copy of the record)")
    parser.add_argument("--fault-chain", type=int, default=5)
    args = parser.parse_args()

    start = time.monotonic()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        command = simulator_command(args.simulator)
        chains, clocks = read_record(args.chains)
        netlist = Netlist(args.netlist)
        netlist_path = Path(args.netlist).resolve()
        print(f"netlist {args.netlist}, {len(netlist.instances)} instances, parsed in {time.monotonic() - start:.0f} s")

        # every scan flip-flop on exactly one recorded chain
        scan_flops = {inst.name for inst in netlist.instances.values() if "SCD" in inst.pins}
        recorded = set()
        for chain in chains.values():
            for name in chain:
                inst = netlist.instance(name)
                for pin in ("SCD", "SCE", "Q", "CLK"):
                    inst.net(pin)
                recorded.add(inst.name)
        unrecorded = sorted(scan_flops - recorded)
        if unrecorded:
            raise CheckError(f"{len(unrecorded)} scan flip-flops are on no recorded chain, first {unrecorded[0]}")

        if args.fault == "cut":
            netlist_path = out / "netlist_cut.v"
            print("fault: " + make_cut(netlist, chains[args.fault_chain], netlist_path))
        elif args.fault == "swap":
            chain = chains[args.fault_chain]
            first, second = len(chain) // 4, len(chain) // 2
            chain[first], chain[second] = chain[second], chain[first]
            print(f"fault: positions {first} and {second} of chain {args.fault_chain} exchanged in the record")

        lengths = {number: len(chains[number]) for number in range(CHAINS)}
        longest = max(lengths.values())
        cycles = longest + args.margin
        if args.margin < SNAPSHOTS + 1:
            raise CheckError(f"margin must be at least {SNAPSHOTS + 1} cycles")

        # one phase of the sequence a chain, far enough apart that no chain can echo another
        sequence = m_sequence()
        offsets = {number: number * CHAIN_SPACING for number in range(CHAINS)}
        if len({(offsets[number] - lengths[number]) % SEQUENCE_PERIOD for number in range(CHAINS)}) != CHAINS:
            raise CheckError("two chains would see the same delayed pattern")
        inputs = {number: [sequence[(n + offsets[number]) % SEQUENCE_PERIOD] for n in range(cycles)]
                  for number in range(CHAINS)}

        pattern_path = out / "pattern.bin"
        pattern_path.write_text("".join(
            "".join(str(inputs[number][n]) for number in reversed(range(CHAINS))) + "\n" for n in range(cycles)))

        flops = []
        position_of = {}
        for number in range(CHAINS):
            for position, name in enumerate(chains[number]):
                position_of[len(flops)] = (number, position)
                flops.append(netlist.instance(name).name)

        testbench = out / "tb_scan_shift.sv"
        stream_path = out / "scan_out.txt"
        state_path = out / "state.txt"
        for stale in (stream_path, state_path):
            stale.unlink(missing_ok=True)
        write_testbench(testbench, netlist, flops, netlist.macros(), cycles, args.period,
                        pattern_path, stream_path, state_path)
        listing = write_sources(out, netlist_path, [testbench])
        del netlist

        log_path = out / "simulation.log"
        returncode, seconds = simulate(command, "tb_scan_shift", listing, log_path)
        print(f"simulation: {cycles} shift cycles at {args.period:g} ns, {seconds:.0f} s, log {log_path}")
        if returncode != 0:
            raise CheckError(f"simulator exited {returncode}")
        if "shift complete" not in log_path.read_text():
            raise CheckError("the testbench did not finish")

        # scan_out stream, a row a cycle, scan_out[15] first
        stream_rows = stream_path.read_text().split()
        if len(stream_rows) != cycles + 1 or any(len(row) != CHAINS for row in stream_rows):
            raise CheckError(f"{stream_path}: expected {cycles + 1} rows of {CHAINS} bits")
        states = {}
        for row in state_path.read_text().splitlines():
            cycle, bits = row.split()
            if len(bits) != len(flops):
                raise CheckError(f"{state_path}: cycle {cycle} holds {len(bits)} bits, expected {len(flops)}")
            states[int(cycle)] = bits[::-1]
        if len(states) != SNAPSHOTS:
            raise CheckError(f"{state_path}: {len(states)} snapshots, expected {SNAPSHOTS}")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    # states[n] is the chain content after rising edge n - 1; scan_out in row n shows it
    failures = 0
    mismatches = {number: [] for number in range(CHAINS)}
    for index, (number, position) in position_of.items():
        for cycle, bits in states.items():
            if bits[index] != str(inputs[number][cycle - 1 - position]):
                mismatches[number].append((position, flops[index], cycle, bits[index]))
                break

    for number in range(CHAINS):
        length = lengths[number]
        stream = [row[CHAINS - 1 - number] for row in stream_rows]
        shift_ok = all(stream[n] == str(inputs[number][n - length]) for n in range(length, cycles + 1))
        load_ok = not mismatches[number]
        notes = []
        if not shift_ok:
            delay = delay_seen(stream, inputs[number], cycles)
            notes.append(f"scan_out matches a delay of {delay} cycles" if delay
                         else "scan_out matches no delay of scan_in")
        if not load_ok:
            position, name, cycle, bit = mismatches[number][0]
            notes.append(f"{len(mismatches[number])} flip-flops hold the wrong bit, first at position {position} "
                         f"({name} holds {bit} after edge {cycle - 1}, {inputs[number][cycle - 1 - position]} expected)")
        result = "PASS" if shift_ok and load_ok else "FAIL"
        failures += result == "FAIL"
        print(f"{result} chain {number:2d} {clocks[number]:8s} length {length:5d}  shift {'ok' if shift_ok else 'wrong'}"
              f"  load {'ok' if load_ok else 'wrong'}" + "".join(f"; {note}" for note in notes))

    print(f"{CHAINS - failures} of {CHAINS} chains pass, {time.monotonic() - start:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
