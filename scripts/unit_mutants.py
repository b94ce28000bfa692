#!/usr/bin/env python3
"""Plants the mutants of scripts/unit_mutants.toml in copies of the RTL and runs the testbench on each."""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KINDS = ("datapath", "control")
MINIMUM_PER_UNIT = 10


class SetupError(Exception):
    pass


def read_design():
    with open(os.path.join(ROOT, "designs", "rake_rx.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        match = re.fullmatch(r"\+test=(\w+)", words[0])
        if not match:
            raise SetupError(f"bench entry without +test= first: {entry}")
        runs.append((match.group(1), words))
    period = design["clocks"][0]["period_ns"]
    return design["files"], bench["files"], runs, period


def read_mutants(path, only):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    mutants = table.get("mutant", [])
    fields = {"id", "file", "line", "original", "replacement", "kind", "change"}
    seen = set()
    for mutant in mutants:
        if set(mutant) != fields:
            raise SetupError(f"{mutant.get('id', '?')}: fields {sorted(set(mutant) ^ fields)} missing or unknown")
        if mutant["id"] in seen:
            raise SetupError(f"{mutant['id']}: listed twice")
        seen.add(mutant["id"])
        if mutant["kind"] not in KINDS:
            raise SetupError(f"{mutant['id']}: kind {mutant['kind']} is neither datapath nor control")
        if mutant["original"] == mutant["replacement"]:
            raise SetupError(f"{mutant['id']}: the replacement equals the original")
        mutant["unit"] = os.path.splitext(os.path.basename(mutant["file"]))[0]

    # each unit needs its minimum and both kinds
    for unit in sorted({mutant["unit"] for mutant in mutants}):
        kinds = [mutant["kind"] for mutant in mutants if mutant["unit"] == unit]
        if len(kinds) < MINIMUM_PER_UNIT or not all(kind in kinds for kind in KINDS):
            raise SetupError(f"{unit}: {len(kinds)} mutants, at least {MINIMUM_PER_UNIT} of both kinds are needed")
    if not mutants:
        raise SetupError(f"no mutants in {path}")

    if only:
        unknown = set(only) - seen
        if unknown:
            raise SetupError(f"unknown mutant {', '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant["id"] in only]
    return mutants


def mutate(text, mutant):
    """the file's text with the mutant in place; its line and original text must each be found exactly once"""
    lines = text.split("\n")
    hits = [index for index, line in enumerate(lines) if mutant["line"] in line]
    if len(hits) != 1:
        raise SetupError(f"{mutant['id']}: line pattern '{mutant['line']}' is on {len(hits)} lines of {mutant['file']}")
    index = hits[0]
    count = lines[index].count(mutant["original"])
    if count != 1:
        raise SetupError(f"{mutant['id']}: '{mutant['original']}' occurs {count} times on line {index + 1} "
                         f"of {mutant['file']}")
    lines[index] = lines[index].replace(mutant["original"], mutant["replacement"])
    return "\n".join(lines), index + 1


def kit_models(out):
    ref = os.path.join(PDK_ROOT, "sky130A", "libs.ref")
    cells = os.path.join(ref, "sky130_fd_sc_hd", "verilog")
    files = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    for path in files:
        if not os.path.isfile(path):
            raise SetupError(f"no cell model {path}")

    # the SRAM models print every access, so quiet copies are made for the runs
    folder = os.path.join(out, "models")
    os.makedirs(folder, exist_ok=True)
    for macro in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        source = os.path.join(ref, "sky130_sram_macros", "verilog", macro + ".v")
        if not os.path.isfile(source):
            raise SetupError(f"no SRAM model {source}")
        text, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", open(source).read())
        if count != 1:
            raise SetupError(f"no VERBOSE parameter in {source}")
        copy = os.path.join(folder, macro + ".v")
        with open(copy, "w") as handle:
            handle.write(text)
        files.append(copy)
    return ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + files


def prepare(folder, rtl_globs, bench_files, models, mutant=None):
    """copies rtl/ into the folder, plants the mutant and writes the source list"""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    where = ""
    if mutant:
        path = os.path.join(folder, mutant["file"])
        if not os.path.isfile(path):
            raise SetupError(f"{mutant['id']}: no file {mutant['file']}")
        text, line = mutate(open(path).read(), mutant)
        with open(path, "w") as handle:
            handle.write(text)
        where = f"{mutant['file']}:{line}"

    sources = []
    for pattern in rtl_globs:
        if not pattern.startswith("rtl/"):
            raise SetupError(f"design file {pattern} is not under rtl/")
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            raise SetupError(f"design files {pattern} match nothing")
        sources += found
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(models + sources + [os.path.join(ROOT, name) for name in bench_files]) + "\n")
    return listing, where


def run_bench(command, log, timeout):
    """one bench run: pass, fail, or error when it did not run to a verdict"""
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n" if isinstance(command, list) else command + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   shell=isinstance(command, str), start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "error", f"time-out after {timeout:.0f} s", time.monotonic() - start
    seconds = time.monotonic() - start

    lines = open(log, errors="replace").read().splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failed = any(line.strip() == "BENCH FAIL" for line in lines)
    started = any(re.match(r"test \w+, clk_core ", line) for line in lines)
    if failed:
        return "fail", "BENCH FAIL", seconds
    if code == 0 and passed:
        return "pass", "", seconds
    if code == 1 and started:
        return "fail", "exit 1", seconds
    if code < 0:
        return "error", f"killed by signal {-code}", seconds
    if not started and code != 0:
        return "error", f"exit {code} before the bench started", seconds
    return "error", f"exit {code} without a verdict", seconds


def bench_command(args, listing, words, period):
    if args.bench_command:
        return args.bench_command
    command = shlex.split(args.simulator) + ["-f", listing] + words + [f"+period_ns={period}"]
    if "+verilator+rand+reset+2" in words:
        command += shlex.split(args.random_start)
    return command


def read_pending(path, known):
    """the mutant ids that the unit-mutants row of signoff/pending names"""
    ids = set()
    for line in open(path):
        key, _, reason = line.strip().partition(" ")
        if key == "unit-mutants":
            ids |= set(re.findall(r"\b[A-Z][0-9]{2}\b", reason))
    unknown = sorted(ids - known)
    if unknown:
        raise SetupError(f"{path} names mutants that the table does not hold: {', '.join(unknown)}")
    return ids


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", default=os.path.join(ROOT, "scripts", "unit_mutants.toml"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit-mutants"))
    parser.add_argument("--threads", type=int, default=4, help="bench runs at a time, one thread each")
    parser.add_argument("--simulator", default=os.environ.get("RTL_SIM"),
                        help="simulator command that takes -f LIST and plusargs (default $RTL_SIM)")
    parser.add_argument("--random-start", default=os.environ.get("GATE_SIM_RANDOM_START"),
                        help="simulator options for the random start run (default $GATE_SIM_RANDOM_START)")
    parser.add_argument("--bench-command",
                        help="shell command run in place of every bench run, for the fault target")
    parser.add_argument("--timeout", type=float, default=120.0,
                        help="least time-out of one run in seconds; five times its time with no mutant if longer")
    parser.add_argument("--only", action="append", help="run this mutant alone, repeatable")
    parser.add_argument("--pending", help="signoff/pending: survivors named in its unit-mutants row do not fail")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    report_path = os.path.join(out, "report.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    started = time.monotonic()

    try:
        if not args.bench_command and not args.simulator:
            raise SetupError("no simulator command (--simulator or RTL_SIM)")
        if not args.bench_command and not args.random_start:
            raise SetupError("no random start options (--random-start or GATE_SIM_RANDOM_START)")
        rtl_globs, bench_files, runs, period = read_design()
        mutants = read_mutants(args.mutants, args.only)
        listed = read_pending(args.pending, {mutant["id"] for mutant in read_mutants(args.mutants, None)}) if args.pending else set()
        models = kit_models(out)

        # every mutant is planted before anything runs, so a stale table fails at once
        folders = {}
        baseline_listing, _ = prepare(os.path.join(out, "work", "none"), rtl_globs, bench_files, models)
        for mutant in mutants:
            folder = os.path.join(out, "work", mutant["id"])
            listing, where = prepare(folder, rtl_globs, bench_files, models, mutant)
            mutant["where"] = where
            folders[mutant["id"]] = (folder, listing)
    except (SetupError, OSError, KeyError, tomllib.TOMLDecodeError) as problem:
        print(f"unit_mutants: {problem}")
        print("result: not run")
        with open(report_path, "w") as handle:
            handle.write(f"unit_mutants: {problem}\nresult: not run\n")
        sys.exit(1)

    revision = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests", "scripts/unit_mutants.toml"],
                             cwd=ROOT, capture_output=True, text=True).stdout.strip()
    source = f"commit {revision}" + (" with local changes to rtl, tb, tests or the table" if changed else "")
    simulator = "forced pass: " + args.bench_command if args.bench_command else "RTL_SIM"
    header = [f"unit mutants on {source}",
              f"bench: {len(runs)} runs of designs/rake_rx.json, {simulator}, {args.threads} at a time"]
    for line in header:
        print(line)

    # no mutant: every run must pass
    baseline_folder = os.path.join(out, "work", "none")
    timeouts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = {name: pool.submit(run_bench, bench_command(args, baseline_listing, words, period),
                                  os.path.join(baseline_folder, f"{name}.log"), max(args.timeout, 600.0))
                for name, words in runs}
        results = {name: job.result() for name, job in jobs.items()}
    failures = []
    for name, _ in runs:
        verdict, note, seconds = results[name]
        timeouts[name] = max(args.timeout, 5 * seconds)
        if verdict != "pass":
            failures.append(f"{name} {verdict}{': ' + note if note else ''}")
    total = sum(result[2] for result in results.values())
    baseline = f"no mutant: {len(runs) - len(failures)} of {len(runs)} runs pass, {total:.0f} s of run time"
    print(baseline)
    if failures:
        for failure in failures:
            print(f"    {failure} ({baseline_folder})")
        print("result: not run, the bench fails with no mutant")
        with open(report_path, "w") as handle:
            handle.write("\n".join(header + [baseline] + failures + ["result: not run"]) + "\n")
        sys.exit(1)

    def run_mutant(mutant):
        folder, listing = folders[mutant["id"]]
        start = time.monotonic()
        for name, words in runs:
            verdict, note, _ = run_bench(bench_command(args, listing, words, period),
                                         os.path.join(folder, f"{name}.log"), timeouts[name])
            if verdict == "fail":
                return "caught", name, time.monotonic() - start
            if verdict == "error":
                return "not run", f"{name}: {note}", time.monotonic() - start
        return "survived", "", time.monotonic() - start

    table = [f"{'id':4s} {'unit':16s} {'kind':9s} {'result':9s} {'run':14s} {'seconds':>7s}  change"]
    print(table[0])
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [(mutant, pool.submit(run_mutant, mutant)) for mutant in mutants]
        for mutant, job in jobs:
            verdict, run, seconds = job.result()
            mutant["verdict"] = verdict
            line = (f"{mutant['id']:4s} {mutant['unit']:16s} {mutant['kind']:9s} {verdict:9s} {run or '-':14s} "
                    f"{seconds:7.0f}  {mutant['change']} ({mutant['where']})")
            table.append(line)
            print(line, flush=True)

    caught = sum(mutant["verdict"] == "caught" for mutant in mutants)
    survived = sum(mutant["verdict"] == "survived" for mutant in mutants)
    not_run = len(mutants) - caught - survived
    excused = sorted(mutant["id"] for mutant in mutants if mutant["verdict"] == "survived" and mutant["id"] in listed)
    unlisted = sorted(mutant["id"] for mutant in mutants if mutant["verdict"] == "survived" and mutant["id"] not in listed)
    units = []
    for unit in sorted({mutant["unit"] for mutant in mutants}):
        for kind in KINDS:
            group = [mutant for mutant in mutants if mutant["unit"] == unit and mutant["kind"] == kind]
            if group:
                units.append(f"{unit} {kind} {sum(mutant['verdict'] == 'caught' for mutant in group)} of {len(group)}")
    summary = [f"caught: {', '.join(units)}",
               f"time: {time.monotonic() - started:.0f} s",
               f"result: {caught} caught, {survived} survived, {not_run} not run, of {len(mutants)} mutants"]
    if args.pending:
        summary.append(f"pending: {', '.join(excused) or 'none'} survived under the unit-mutants row of "
                       f"{args.pending}; not listed: {', '.join(unlisted) or 'none'}")
    for line in summary:
        print(line)
    with open(report_path, "w") as handle:
        handle.write("\n".join(header + [baseline, ""] + table + [""] + summary) + "\n")
    sys.exit(0 if not_run == 0 and not unlisted else 1)


if __name__ == "__main__":
    main()
