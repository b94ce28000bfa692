#!/usr/bin/env python3
"""Self-checks of the reference model that do not need the RTL."""

import os
import random
import sys

import numpy as np

import gen_cases as gc
import rake_model as rm
from channel import Path

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

# short PN polynomials, typed in as lists of exponents
EXPONENTS_I = [15, 13, 9, 8, 7, 5, 0]
EXPONENTS_Q = [15, 12, 11, 10, 6, 5, 4, 3, 0]

SER_BOUND = 0.05


def polynomial(exponents):
    return sum(1 << e for e in exponents)


def multiply_mod(a, b, poly):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> 15:
            a ^= poly
    return product


def x_power_mod(exponent, poly):
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = multiply_mod(result, base, poly)
        base = multiply_mod(base, base, poly)
        exponent >>= 1
    return result


def reference_bit(index, exponents):
    if index == rm.PN_PERIOD - 1:
        return 0
    return (x_power_mod(index, polynomial(exponents)) >> 14) & 1


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def compare(expected, fresh):
    """First beat where two beat lists differ, or None."""
    for number, (want, got) in enumerate(zip(expected, fresh)):
        if want != got:
            return f"line {number + 1}: file {want}, model {got}"
    if len(expected) != len(fresh):
        return f"file has {len(expected)} lines, model {len(fresh)}"
    return None


def check_pn():
    picker = random.Random(5)
    indices = (list(range(20)) + list(range(rm.PN_PERIOD - 20, rm.PN_PERIOD))
               + [picker.randrange(rm.PN_PERIOD) for _ in range(300)])
    for table, exponents in ((rm.PN_I, EXPONENTS_I), (rm.PN_Q, EXPONENTS_Q)):
        for index in indices:
            if table[index] != reference_bit(index, exponents):
                return f"bit {index} differs for the polynomial with x^{exponents[1]}"
        if int(table.sum()) != rm.PN_PERIOD // 2:
            return "the extended sequence is not balanced"
        run = np.concatenate(([table[-1]], table[:14]))
        if run.any() or table[14] != 1:
            return "the run of 15 zeros is not at indices 32767 and 0 to 13"
    return None


def check_walsh():
    # noiseless path of gain 1 on both antennas: the default taps pass the chips unchanged
    codes = np.zeros((3, 16))
    active = (3, 10, 15)
    for carrier, code in enumerate(active):
        codes[carrier, code] = 1
    case = gc.Case("walsh", 201, 1800, [Path(100, [1.0, 1.0])],
                   settings={rm.REG_CTRL: 1, rm.REG_SCALE: 4})
    tx, real, imag = gc.build_signal(case, noise=0.0, codes=codes)
    result = rm.run_case(gc.stimulus_text(case, real, imag))
    checked = 0
    for period in result.periods:
        if period.min_included == 0 or not tx.is_data_period(period.first_chip):
            continue
        sent = tx.period_symbols(period.first_chip)
        for carrier, code in enumerate(active):
            want = np.zeros((16, 2), dtype=np.int64)
            want[code] = [2 * gc.DATA * sent[carrier, code].real,
                          2 * gc.DATA * sent[carrier, code].imag]
            if not np.array_equal(period.symbols[carrier], want):
                return (f"period at c = {period.first_chip}, carrier {carrier}: "
                        f"{period.symbols[carrier].tolist()}")
        checked += 1
    if checked < 10:
        return f"only {checked} periods had the finger"
    return None


def check_workload_ser():
    case = gc.case_named("workload")
    text, result, tx = gc.build_case(case, check_fingers=())
    with open(os.path.join(CASE_DIR, "workload", "stimulus.txt")) as handle:
        if handle.read() != text:
            return "the generator no longer reproduces the committed stimulus"
    errors, total = gc.symbol_errors(tx, result, gc.TRAINED_CHIP)
    if not total or errors / total > SER_BOUND:
        return f"symbol error rate {errors}/{total} above {SER_BOUND}"
    return None


def check_committed(name):
    stimulus = os.path.join(CASE_DIR, name, "stimulus.txt")
    with open(stimulus) as handle:
        result = rm.run_case(handle.read())
    problems = rm.check_reads(result)
    if problems:
        return problems[0]
    return compare(read_lines(os.path.join(CASE_DIR, name, "expected.txt")), result.lines)


def check_corrupted():
    # a changed beat must be caught by the same comparison as the committed cases
    with open(os.path.join(CASE_DIR, "short", "stimulus.txt")) as handle:
        fresh = rm.run_case(handle.read()).lines
    corrupted = read_lines(os.path.join(CASE_DIR, "short", "expected.txt"))
    beat = len(corrupted) - 5
    corrupted[beat] = f"{int(corrupted[beat], 16) ^ 1 << 9:010x}"
    found = compare(corrupted, fresh)
    if found is None:
        return "a corrupted beat was not detected"
    print(f"  corrupted short/expected.txt: {found}")
    return None


def check_core_reset():
    with open(os.path.join(CASE_DIR, "short", "stimulus.txt")) as handle:
        text = handle.read()
    single = rm.run_case(text).lines
    double = rm.run_case(text + "corereset\nidle 8\n" + text).lines
    if double != single + ["reset"] + single:
        return "the beats after a core reset differ from a fresh run"
    return None


def check_fault(name, fault):
    # the case must tell the model from one with a known fault
    with open(os.path.join(CASE_DIR, name, "stimulus.txt")) as handle:
        text = handle.read()
    good = rm.run_case(text)
    bad = rm.run_case(text, faults=[fault])
    if compare(good.lines, bad.lines) is None and not rm.check_reads(bad):
        return f"the case does not detect the fault '{fault}'"
    return None


def main():
    checks = [("PN bits against the polynomials", check_pn),
              ("Walsh despreading of a noiseless path", check_walsh),
              (f"workload symbol error rate below {SER_BOUND}", check_workload_ser),
              ("corrupted expected file detected", check_corrupted),
              ("core reset restarts the model", check_core_reset),
              ("reassign detects default taps on a load",
               lambda: check_fault("reassign", "load_default")),
              ("reassign detects a late metric without carrier 2",
               lambda: check_fault("reassign", "late_no_carrier2")),
              ("config detects a dwell kept across a W0 change",
               lambda: check_fault("config", "dwell_no_restart")),
              ("offsets detects a positive 12-bit finger limit of 2046",
               lambda: check_fault("offsets", "positive_limit_2046"))]
    for name in sorted(os.listdir(CASE_DIR)):
        if os.path.isfile(os.path.join(CASE_DIR, name, "stimulus.txt")):
            checks.append((f"{name} expected beats match the model",
                           lambda name=name: check_committed(name)))
    passed = 0
    failed = 0
    for title, check in checks:
        problem = check()
        if problem is None:
            passed += 1
            print(f"PASS {title}")
        else:
            failed += 1
            print(f"FAIL {title}: {problem}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
