#!/usr/bin/env python3
"""Generate the model cases: stimulus.txt and expected.txt of each case."""

import argparse
import io
import os
import sys
import time

import numpy as np

import rake_model as rm
from channel import Path, Transmitter, chip_samples, receive

GENERATOR = "make cases (python3 model/gen_cases.py)"

PILOT = 24
DATA = 4
NOISE = 4.0

# end of the first pilot burst that a finger assigned at the first chance trains on
TRAINED_CHIP = rm.HALF_SLOT + rm.PILOT_LAST + 1

# register settings shared by the cases, written before the first apply frame
BASE_WRITES = {
    rm.REG_DWELL: 1,
    rm.REG_THRESH_LOW: 0x8000,
    rm.REG_THRESH_HIGH: 0x10000,
    rm.REG_SPACING: 4,
    rm.REG_DROP_COUNT: 2,
    rm.REG_MU_SHIFT: 3,
    rm.REG_PILOT_AMP: 64,
    rm.REG_TRACK_THRESH: 0x8000,
    rm.REG_SCALE: 4,
}


def gains(rng, *magnitudes):
    """Per-antenna complex gains of the given magnitudes and random phases."""
    phases = rng.uniform(0, 2 * np.pi, size=len(magnitudes))
    return np.asarray(magnitudes) * np.exp(1j * phases)


class Hold:
    """A tail in which every sample of every stream is value_i + j*value_q.

    It replaces the channel from period first and runs the case on to period end, with
    its own register writes, given as (period, address, value).
    """

    def __init__(self, first, end, value_i, value_q, writes=()):
        self.first = first
        self.end = end
        self.value_i = value_i
        self.value_q = value_q
        self.writes = list(writes)

    def apply(self, real, imag):
        if not 0 < self.first <= len(real) <= self.end:
            raise SystemExit(f"a held tail from period {self.first} to {self.end} does not "
                             f"follow a channel of {len(real)} periods")
        extra = ((0, self.end - len(real)),) + ((0, 0),) * (real.ndim - 1)
        real = np.pad(real, extra)
        imag = np.pad(imag, extra)
        real[self.first:] = self.value_i
        imag[self.first:] = self.value_q
        return real, imag


class Case:
    def __init__(self, name, seed, chips, paths, offsets=None, writes=(), reads=(),
                 corrupt=(), bursts=(), settings=None, hold=None, comment=""):
        self.name = name
        self.seed = seed
        self.chips = chips
        self.paths = paths
        self.offsets = offsets or [[(-4096, 0)]] * 3
        self.settings = dict(BASE_WRITES)
        self.settings.update(settings or {})
        self.writes = list(writes)
        self.reads = list(reads)
        self.corrupt = dict(corrupt)
        self.bursts = list(bursts)
        self.hold = hold
        self.comment = comment

    @property
    def periods(self):
        return self.chips if self.hold is None else self.hold.end


def workload():
    rng = np.random.default_rng(11)
    paths = [
        Path(150, gains(rng, 1.0, 0.9)),
        Path(165, gains(rng, 0.6, 0.7)),
        Path(201, gains(rng, 0.5, 0.45), moves=[(2300, 202)]),
    ]
    fingers = [rm.REG_FINGER + 4 * f for f in range(3)]
    return Case("workload", 101, 3500, paths,
                reads=[(1700, a) for a in fingers] + [(3300, a) for a in fingers]
                + [(3300, rm.REG_SAVED_VALID)],
                comment="three paths, PN offsets 0, the third path moves by a half-chip")


def offsets():
    rng = np.random.default_rng(12)
    paths = [
        Path(130, gains(rng, 0.9, 1.0)),
        Path(151, gains(rng, 0.7, 0.5)),
        Path(188, gains(rng, 0.6, 0.6), envelope=[(0, 1), (1480, 1), (1520, 0.15),
                                                  (1720, 0.15), (1760, 1)]),
    ]
    pn = [0, 5, 11]
    fingers = [rm.REG_FINGER + 4 * f for f in range(3)]
    # A window of 16 samples of 127 has a power just below 2**18, so with MU_SHIFT 0 the
    # normalized step is 1.97. In the pilot burst from c = 2512 the taps then swing across
    # their range, and chip estimates and pilot errors pass both 12-bit limits.
    hold = Hold(2560, 3072, 127, 0, writes=[(2500, rm.REG_MU_SHIFT, 0),
                                            (2500, rm.REG_PILOT_AMP, 255)])
    return Case("offsets", 102, 2700, paths, offsets=[[(-4096, p)] for p in pn],
                settings={rm.REG_W0: 40, rm.REG_PN_OFFSET[0]: pn[0],
                          rm.REG_PN_OFFSET[1]: pn[1], rm.REG_PN_OFFSET[2]: pn[2]},
                reads=[(1700, a) for a in fingers] + [(2600, a) for a in fingers],
                hold=hold,
                comment="carrier PN offsets 0, 5 and 11, W0 40, the third path fades "
                        "through one pilot burst, then every sample is 127 and NLMS "
                        "runs at its largest step")


def reassign():
    rng = np.random.default_rng(13)
    paths = [
        Path(180, gains(rng, 1.0, 0.9), envelope=[(0, 1), (1440, 1), (1480, 0.3),
                                                  (1720, 0.3), (1760, 1)]),
        Path(121, gains(rng, 0.55, 0.5)),
        Path(236, gains(rng, 0.5, 0.5)),
    ]
    fingers = [rm.REG_FINGER + 4 * f for f in range(3)]
    # At c = 1624 finger 1's early metric is within this margin of its late metric, but not
    # of the late metric without carrier 2, so only a late metric that leaves out a carrier
    # moves it.
    return Case("reassign", 103, 3750, paths,
                settings={rm.REG_DROP_COUNT: 1, rm.REG_THRESH_LOW: 0x10000,
                          rm.REG_THRESH_HIGH: 0x14000, rm.REG_TRACK_THRESH: 24000},
                reads=[(1700, a) for a in fingers]
                + [(2620, a) for a in fingers[1:]] + [(2620, rm.REG_SAVED_VALID)]
                + [(3640, a) for a in fingers] + [(3640, rm.REG_SAVED_VALID)],
                comment="the strongest path fades through one pilot burst, its finger is "
                        "dropped and saves its taps, and loads them when the path returns")


def config():
    rng = np.random.default_rng(14)
    # two paths leave a free finger for a false peak at every NUM_FINGERS
    paths = [
        Path(160, gains(rng, 1.0, 0.8)),
        Path(70, gains(rng, 0.6, 0.7)),
    ]
    fingers = [rm.REG_FINGER + 4 * f for f in range(4)]
    slew = -67
    return Case("config", 104, 4750, paths,
                settings={rm.REG_THRESH_LOW: 0x10000, rm.REG_THRESH_HIGH: 0x18000},
                offsets=[[(-4096, 0)], [(-4096, 0), (4096, 7)], [(-4096, 0)]],
                writes=[(1000, rm.REG_DWELL, 2), (2000, rm.REG_W0, 24),
                        (4000, rm.REG_SLEW, slew & 0x3FF), (4626, rm.REG_PN_OFFSET[1], 7)],
                reads=[(1700, a) for a in fingers] + [(3630, a) for a in fingers]
                + [(4100, rm.REG_SLEW)] + [(4630, rm.REG_SLEW)]
                + [(4650, fingers[0])],
                comment="W0 changes in mid-dwell, then a slew of -67 chips, then a PN "
                        "offset change of carrier 1")


def tag_errors():
    # small gain phases, as in the short case, because the case ends before training
    paths = [
        Path(140, [1.0 * np.exp(0.2j), 0.8 * np.exp(-0.1j)]),
        Path(163, [0.6 * np.exp(0.4j), 0.6 * np.exp(0.1j)]),
    ]

    def carrier3(words, lines):
        value = int(words[4], 16) | 3 << 17
        return words[:4] + [f"{value:05x}"] + words[5:]

    def swap(words, lines):
        return words[:3] + [words[4], words[3]] + words[5:]

    def missing(position):
        def change(words, lines):
            return words[:position] + ["-"] + words[position + 1:]
        return change

    def fe_reset(words, lines):
        lines.append("fereset 8")
        return words

    return Case("tagerr", 105, 2100, paths, settings={rm.REG_SCALE: 3},
                corrupt={1600: carrier3, 1650: swap, 1700: missing(7), 1750: missing(11),
                         1900: fe_reset},
                bursts=[1300, 1304, 1308],
                writes=[(1820, rm.REG_BAD_TAG, 0)],
                reads=[(1800, rm.REG_BAD_TAG), (1800, rm.REG_MISSED), (1800, rm.REG_SLIP),
                       (1950, rm.REG_MISSED), (1950, rm.REG_SLIP), (1950, rm.REG_ID)],
                comment="chips ahead of the frames, a carrier code 3, two swapped samples, "
                        "two missing samples and a clk_fe reset in mid-chip, all in traffic")


def short():
    # small gain phases let the default taps give the right symbol signs before training
    paths = [Path(110, [1.0 * np.exp(0.3j), 0.9 * np.exp(-0.2j)])]
    return Case("short", 106, 1800, paths, settings={rm.REG_SCALE: 2},
                comment="one path, first assignment at frame 1535")


CASES = [workload, offsets, reassign, config, tag_errors, short]


def case_named(name):
    for make in CASES:
        case = make()
        if case.name == name:
            return case
    raise KeyError(name)


def build_signal(case, noise=NOISE, codes=None, held=True):
    rng = np.random.default_rng(case.seed)
    tx = Transmitter(rng, -1100, case.chips + 16, PILOT, DATA, case.offsets, codes)
    real, imag = receive(tx, case.paths, case.chips, noise, rng)
    if held and case.hold is not None:
        real, imag = case.hold.apply(real, imag)
    return tx, real, imag


def burst_lines(case, real, imag):
    """Lines of the periods that carry chips ahead of the frames, by period.

    The old chip of each group starts after the group's first chip has completed and before
    that chip's period is taken, so it takes the second chip's period, and the second and
    fourth chips are dropped.
    The idle period after each group leaves its frame without a chip, and the stream is back
    on its own periods after it.
    """
    lines = {}
    for first in case.bursts:
        old = chip_samples(real, imag, first - 300)
        chips = [chip_samples(real, imag, first + j) for j in range(4)]
        for period, words in ((first, chips[0] + old), (first + 1, chips[1] + chips[2])):
            lines[period] = "burst " + " ".join(f"{w:05x}" for w in words)
        lines[first + 2] = "chip " + " ".join(f"{w:05x}" for w in chips[3])
        lines[first + 3] = "idle 1"
    if set(lines) & set(case.corrupt):
        raise SystemExit(f"{case.name}: a burst period is also corrupted")
    return lines


def stimulus_text(case, real, imag, read_values=None, held=True):
    lines = [f"# generated by {GENERATOR}, case {case.name}; do not edit"]
    if case.comment:
        lines.append(f"# {case.comment}")
    apb = {}
    for addr, value in case.settings.items():
        apb.setdefault(0, []).append(f"write {addr:03x} {value:08x}")
    writes = list(case.writes)
    if held and case.hold is not None:
        writes += case.hold.writes
    for period, addr, value in writes:
        apb.setdefault(period, []).append(f"write {addr:03x} {value:08x}")
    for number, (period, addr) in enumerate(case.reads):
        value = "?" if read_values is None else f"{read_values[number]:08x}"
        apb.setdefault(period, []).append(f"read {addr:03x} {value}")
    bursts = burst_lines(case, real, imag)
    for frame in range(len(real)):
        lines.extend(apb.get(frame, []))
        if frame in bursts:
            lines.append(bursts[frame])
            continue
        chip = frame
        words = [f"{w:05x}" for w in chip_samples(real, imag, chip)]
        change = case.corrupt.get(chip)
        if change is not None:
            words = change(words, lines)
        lines.append("chip " + " ".join(words))
    return "\n".join(lines) + "\n"


def symbol_errors(tx, result, after=None, before_frame=None):
    """Symbol errors against the sent QPSK data, over data periods with a finger."""
    errors = 0
    total = 0
    for period in result.periods:
        if period.min_included == 0:
            continue
        if before_frame is not None and period.last_frame >= before_frame:
            continue
        first = period.first_chip
        chip = first if first < rm.PN_PERIOD // 2 else first - rm.PN_PERIOD
        if not tx.is_data_period(chip) or (after is not None and chip < after):
            continue
        sent = tx.period_symbols(chip)
        got = period.symbols
        sign_i = np.sign(got[..., 0])
        sign_q = np.sign(got[..., 1])
        wrong = (sign_i != np.sign(sent.real)) | (sign_q != np.sign(sent.imag))
        errors += int(wrong.sum())
        total += wrong.size
    return errors, total


def build_case(case, trace=None, check_fingers=(3, 7)):
    """Stimulus text with its read values filled in, and the model run on it."""
    tx, real, imag = build_signal(case)
    draft = rm.run_case(stimulus_text(case, real, imag))
    values = []
    for read in draft.reads:
        if not read["stable"]:
            raise SystemExit(f"{case.name}: read of {read['addr']:03x} at chip "
                             f"{read['period']} is not at a stable point")
        values.append(read["value"])
    text = stimulus_text(case, real, imag, values)

    result = rm.run_case(text, 6, trace)
    problems = rm.check_reads(result)
    if problems:
        raise SystemExit(f"{case.name}: " + "; ".join(problems))

    # the cases use at most three fingers, so their beats hold for every NUM_FINGERS
    for fingers in check_fingers:
        other = rm.run_case(text, fingers)
        if other.lines != result.lines or rm.check_reads(other):
            raise SystemExit(f"{case.name}: the beats differ with {fingers} fingers")

    # a held tail and its writes leave the beats of the channel's own periods as they were
    if case.hold is not None:
        _, plain_real, plain_imag = build_signal(case, held=False)
        plain = rm.run_case(stimulus_text(case, plain_real, plain_imag, held=False))
        if result.lines[:len(plain.lines)] != plain.lines:
            raise SystemExit(f"{case.name}: the held tail changes beats of the first "
                             f"{case.chips} periods")
    return text, result, tx


def summary(case, result, tx):
    errors, total = symbol_errors(tx, result, before_frame=case.chips)
    trained_errors, trained_total = symbol_errors(tx, result, TRAINED_CHIP, case.chips)
    assigned = sorted({(frame, text.split()[2]) for frame, _, text in result.events
                       if text.startswith("assign")})
    first = min((frame for frame, _ in assigned), default=None)
    fingers = len({finger for _, finger in assigned})
    with_finger = sum(1 for p in result.periods if p.min_included)
    rate = f"{trained_errors / trained_total:.4f}" if trained_total else "-"
    return (f"{case.name:9s} {case.periods:5d} chips {len(result.periods):4d} periods "
            f"({with_finger} with a finger), fingers {fingers} from frame {first}, "
            f"SER {errors}/{total} all, {trained_errors}/{trained_total} = {rate} "
            f"from c = {TRAINED_CHIP}")


def main():
    parser = argparse.ArgumentParser(description="generate the rake_rx model cases")
    parser.add_argument("--out", default="tests/cases", help="case folder (default tests/cases)")
    parser.add_argument("--case", action="append", help="generate only this case")
    parser.add_argument("--trace-dir", help="write each case's model trace here")
    parser.add_argument("--verbose", action="store_true",
                        help="list assignments, drops, moves and peak lists")
    args = parser.parse_args()

    start = time.time()
    for make in CASES:
        case = make()
        if args.case and case.name not in args.case:
            continue
        trace = io.StringIO() if args.trace_dir else None
        text, result, tx = build_case(case, trace)

        case_dir = os.path.join(args.out, case.name)
        os.makedirs(case_dir, exist_ok=True)
        with open(os.path.join(case_dir, "stimulus.txt"), "w") as handle:
            handle.write(text)
        with open(os.path.join(case_dir, "expected.txt"), "w") as handle:
            handle.write("\n".join(result.lines) + "\n")
        if args.trace_dir:
            os.makedirs(args.trace_dir, exist_ok=True)
            with open(os.path.join(args.trace_dir, f"{case.name}.trace"), "w") as handle:
                handle.write(trace.getvalue())

        print(summary(case, result, tx))
        if args.verbose:
            for frame, chip, event in result.events:
                print(f"    frame {frame} c={chip}: {event}")
    print(f"done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
