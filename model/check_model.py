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


def tagged_sample(index, tag):
    if index is None:
        return 3 << 17 | (tag & 0x7F) << 8
    phase, rest = divmod(index, 6)
    antenna, carrier = divmod(rest, 3)
    return antenna << 19 | carrier << 17 | phase << 16 | (tag & 0x7F) << 8 | index


# tag of samples that belong to no chip
ADDED = 127


def play_queue(samples, frames, cuts=()):
    """Chip taken by each frame, and the model's counters, for samples given as
    (clk_fe cycle, index, tag) and index None for carrier code 3. Each sample's Q carries
    its tag, so a taken chip shows where it came from, or -1 if its samples carry different
    tags."""
    events = [(time, tagged_sample(index, tag)) for time, index, tag in samples]
    events += [(time, None) for time in cuts]
    events.sort(key=lambda event: event[0])
    model = rm.RakeModel()
    model.reset(frames)
    taken = []
    position = 0
    for frame in range(frames):
        take = rm.CHIP_FE_CYCLES * (frame + 1) + rm.TAKE_CYCLE
        while position < len(events) and events[position][0] < take:
            time, sample = events[position]
            position += 1
            if sample is None:
                model.clear_assembler()
            else:
                model.assemble(sample, frame, time % rm.CHIP_FE_CYCLES, time)
        chip = model.take_chip(frame, take)
        if chip is None:
            taken.append(None)
        else:
            tags = set(chip[1].ravel().tolist())
            taken.append(tags.pop() if len(tags) == 1 else -1)
    return taken, model.counters


def run_queue(chips, frames, cuts=()):
    """Chip taken by each frame, MISSED_CHIP_COUNT and SLIP_COUNT for a stream given as
    {chip: [(cycle, index), ...]}, with cycles counted from the start of the chip's own
    period. A sample's tag is its chip modulo 128."""
    samples = [(rm.CHIP_FE_CYCLES * chip + cycle, index, chip % 128)
               for chip, placed in chips.items() for cycle, index in placed]
    taken, counters = play_queue(samples, frames, cuts)
    return taken, counters[rm.REG_MISSED], counters[rm.REG_SLIP]


def on_cycles(first, count=12):
    return [(first + j, j) for j in range(count)]


def queue_stream(placement, frames):
    # the first two chips on the cycles of chip lines, so that frames start as in the cases
    chips = {chip: [(2 * j + 1, j) for j in range(12)] for chip in (0, 1)}
    for chip in range(2, frames + 2):
        samples = placement(chip)
        if samples is not None:
            chips[chip] = samples
    return chips


def check_queue():
    frames = 200
    rng = random.Random(30)

    def random_cycles(period):
        while True:
            cycles = sorted(rng.sample(range(rm.CHIP_FE_CYCLES), 12))
            if cycles[0] not in (rm.TAKE_CYCLE, rm.TAKE_CYCLE + 1):
                return list(zip(cycles, range(12)))

    def extra(period, sample):
        samples = on_cycles(0)
        if period == 100:
            samples = samples + [(20, sample)]
        return samples

    def cut_chip(period):
        if period == 99:
            return on_cycles(2)
        if period == 100:
            return on_cycles(0, 6) + [(23 + j, 6 + j) for j in range(6)]
        return on_cycles(20 if period == 101 else 0)

    def lost_end(period):
        if period == 99:
            return on_cycles(20)
        if period == 100:
            return on_cycles(0, 8)
        if period == 101:
            return [(j, 9 if j == 5 else j) for j in range(12)]
        return on_cycles(0)

    def silent(before, later):
        def placement(chip):
            if chip == 100:
                return None
            return on_cycles(before) if chip < 100 else later
        return placement

    def ahead(chip):
        # two chips in period 100, and from chip 102 on every chip a period early
        if chip < 100:
            return on_cycles(0)
        if chip == 100:
            return on_cycles(8)
        return on_cycles(-12 if chip == 101 else -32)

    def expect(missed, shift_from=None):
        taken = [None if k in missed else k for k in range(frames)]
        if shift_from is not None:
            taken[shift_from:] = [k + 1 for k in range(shift_from, frames)]
        return [None if k is None else k % 128 for k in taken], len(missed)

    runs = [
        ("chips from 100 on cycles 20 to 31",
         lambda p: on_cycles(20 if p >= 100 else 0), (), expect(())),
        ("every other chip from 100 on cycles 20 to 31",
         lambda p: on_cycles(20 if p >= 100 and p % 2 else 0), (), expect(())),
        ("every chip on random cycles", random_cycles, (), expect(())),
        ("carrier code 3 between two chips", lambda p: extra(p, None), (), expect(())),
        ("second index 0 between two chips", lambda p: extra(p, 0), (), expect(())),
        ("clk_fe reset in a chip", cut_chip, (32 * 100 + 11,), expect((100,))),
        ("broken chip after a discarded one", lost_end, (), expect((100, 101))),
        ("silent period, next chip 11 cycles earlier",
         silent(20, on_cycles(9)), (), expect((100,))),
        ("silent period, next chip 20 cycles earlier and moved",
         silent(20, on_cycles(0, 11) + [(13, 11)]), (), expect((100,))),
        ("silent period, then chips sent 11 cycles early",
         silent(0, on_cycles(-11)), (), expect((100,))),
        ("silent period, then chips sent 12 cycles early",
         silent(0, on_cycles(-12)), (), expect((), 100)),
    ]
    runs.append(("chips ahead of their periods", ahead, (), expect((), 102)))
    for title, placement, cuts, (want, missed) in runs:
        slipped = int(placement is ahead)
        try:
            taken, got_missed, slips = run_queue(queue_stream(placement, frames), frames, cuts)
        except rm.StimulusError as error:
            return f"{title}: {error}"
        if (taken, got_missed, slips) != (want, missed, slipped):
            wrong = next(k for k in range(frames) if taken[k] != want[k])
            return (f"{title}: frame {wrong} takes {taken[wrong]}, MISSED_CHIP_COUNT "
                    f"{got_missed}, SLIP_COUNT {slips}")
    return None


# frames take about two clk_fe cycles after sample 5 of chip 1 at the ports
TAKE_LAG = 2


def port_stream(placement, chips, added=()):
    """Samples (clk_fe cycle, index, tag) at the ports of chips 0 to chips - 1, each placed
    by placement(chip) in cycles of its own chip period, and of added samples given as
    (clk_fe cycle, index)."""
    samples = [(rm.CHIP_FE_CYCLES * chip + cycle, index, chip % 128)
               for chip in range(chips) for cycle, index in placement(chip) or ()]
    samples += [(time, index, ADDED) for time, index in added]
    return sorted(samples, key=lambda sample: sample[0])


def port_take(samples):
    sample_5 = next(time for time, index, tag in samples if tag == 1 and index == 5)
    return sample_5 - rm.CHIP_FE_CYCLES + TAKE_LAG


def to_model(samples, cuts=()):
    # the model takes at TAKE_CYCLE, so every cycle moves by the same amount to keep its
    # place against the takes
    shift = rm.TAKE_CYCLE - port_take(samples)
    return ([(time + shift, index, tag) for time, index, tag in samples],
            [time + shift for time in cuts])


def own_chips(frames, zeros=(), moved_from=None, step=0):
    taken = [None if k in zeros else k for k in range(frames)]
    if moved_from is not None:
        taken[moved_from:] = [k + step for k in range(moved_from, frames)]
    return [None if k is None else k % 128 for k in taken]


def same_samples(first, second, end):
    # the streams number their chips apart, so the end of the shorter one ends the comparison
    return ([(time, index) for time, index, _ in to_model(first)[0] if time < end]
            == [(time, index) for time, index, _ in to_model(second)[0] if time < end])


def check_queue_rules():
    frames = 140
    chips = frames + 2

    def partial_then_silent(later, events=(99,)):
        def placement(chip):
            if chip < 2:
                return on_cycles(20)
            if chip in events:
                return on_cycles(later, 6)
            if chip - 1 in events:
                return None
            return on_cycles(later)
        return placement

    def partial_at(later):
        def placement(chip):
            if chip == 99:
                return on_cycles(15, 6)
            if chip == 100:
                return None
            return on_cycles(later if chip > 100 else 20)
        return placement

    def lone_index_0(cycle, later):
        return port_stream(lambda chip: on_cycles(later if chip >= 100 else 0), chips,
                           [(rm.CHIP_FE_CYCLES * 99 + cycle, 0)])

    def index_0_alone(cycle):
        def placement(chip):
            if chip == 100:
                return [(cycle - 12, 0)]
            return on_cycles(8 if chip > 100 else 20)
        return port_stream(placement, chips)

    def partial_then_earlier(count, whole=True):
        def placement(chip):
            if chip == 99:
                return on_cycles(20, count)
            if chip == 100 and not whole:
                return on_cycles(0)[1:]
            return on_cycles(0 if chip > 99 else 20)
        return port_stream(placement, chips)

    def added_run(count):
        return port_stream(lambda chip: on_cycles(20 if chip >= 99 else 8), chips,
                           [(rm.CHIP_FE_CYCLES * 99 + 8 + j, j) for j in range(count)])

    cut = [rm.CHIP_FE_CYCLES * 99 + 27 + rm.CUT_DELAY]
    runs = [
        ("chip 99 sends samples 0 to 5 on cycles 0 to 5, period 100 silent",
         port_stream(partial_then_silent(0), chips), (), own_chips(frames, (99, 100)), 2, 1),
        ("the same on cycles 5 to 16",
         port_stream(partial_then_silent(5), chips), (), own_chips(frames, (99, 100)), 2, 1),
        ("the same at chips 99 and 119",
         port_stream(partial_then_silent(0, (99, 119)), chips), (),
         own_chips(frames, (99, 100, 119, 120)), 4, 2),
        ("chip 99 sends samples 0 to 5 on cycles 15 to 20, period 100 silent, then chips "
         "11 cycles earlier", port_stream(partial_at(4), chips), (),
         own_chips(frames, (99, 100)), 2, 1),
        ("chip 99 on cycles 0 to 5 cut by rst_fe_n from cycle 27",
         port_stream(partial_then_silent(0), chips), cut, own_chips(frames, (99, 100)), 2, None),
        ("chip 99 on cycles 15 to 20 cut by rst_fe_n from cycle 27",
         port_stream(partial_at(4), chips), cut, own_chips(frames, (99, 100)), 2, None),
        ("chip 99 sends samples 0 to 5 on cycles 15 to 20, period 100 silent, then chips "
         "12 cycles earlier", port_stream(partial_at(3), chips), (),
         own_chips(frames, (99,), 100, 1), 1, 1),
        ("an added index 0 on cycle 24, then chips 12 cycles later",
         lone_index_0(24, 12), (), own_chips(frames), 0, 1),
        ("an added index 0 on cycle 24, then chips 13 cycles later",
         lone_index_0(24, 13), (), own_chips(frames, (100,), 101, -1), 1, 1),
    ]
    for cycle in range(12, 32):
        runs.append((f"an added index 0 on cycle {cycle}, then chips 20 cycles later",
                     lone_index_0(cycle, 20), (), own_chips(frames, (100,), 101, -1), 1, 1))
        runs.append((f"chip 100 sends only its index 0 on cycle {cycle - 12}, then chips 12 "
                     "cycles earlier", index_0_alone(cycle), (), own_chips(frames, (100,)),
                     1, 1))
    for count in (6, 8):
        runs.append((f"chip 99 sends samples 0 to {count - 1}, then chips 20 cycles earlier",
                     partial_then_earlier(count), (), own_chips(frames, (), 99, 1), 0, 1))
        runs.append((f"chip 99 sends samples 0 to {count - 1}, then chips 20 cycles earlier, "
                     "the first without its index 0", partial_then_earlier(count, False), (),
                     own_chips(frames, (99,), 100, 1), 1, 1))
        runs.append((f"{count} added samples from cycle 8, then chips 12 cycles later",
                     added_run(count), (), own_chips(frames), 0, 1))

    end = rm.CHIP_FE_CYCLES * frames
    for cycle in range(12, 32):
        if not same_samples(lone_index_0(cycle, 20), index_0_alone(cycle), end):
            return f"the two streams with an index 0 on cycle {cycle} differ in the model"
    for count in (6, 8):
        if not same_samples(partial_then_earlier(count), added_run(count), end):
            return f"the two streams with {count} samples before a move differ in the model"

    for title, samples, cuts, want, missed, bad_tags in runs:
        try:
            moved, moved_cuts = to_model(samples, cuts)
            taken, counters = play_queue(moved, frames, moved_cuts)
        except rm.StimulusError as error:
            return f"{title}: {error}"
        got = (counters[rm.REG_MISSED], counters[rm.REG_SLIP], counters[rm.REG_BAD_TAG])
        if taken != want or got[:2] != (missed, 0) or bad_tags not in (None, got[2]):
            wrong = next((k for k in range(frames) if taken[k] != want[k]), None)
            where = "" if wrong is None else f"frame {wrong} takes {taken[wrong]}, "
            return (f"{title}: {where}MISSED_CHIP_COUNT {got[0]}, SLIP_COUNT {got[1]}, "
                    f"BAD_TAG_COUNT {got[2]}")
    return None


# streams drawn for the claims of the sample interface
STREAM_CHIPS = 14
LOSSES = ("silent", "tail", "head", "drop", "bad")
ADDITIONS = ("index 0", "run")


def random_placement(rng):
    if rng.random() < 0.5:
        return on_cycles(rng.randint(0, 20))
    cycles = sorted(rng.sample(range(rm.CHIP_FE_CYCLES), 12))
    return list(zip(cycles, range(12)))


def draw_stream(rng, kinds, move_chance):
    take = rng.randint(7, 27)
    moves = [(0, on_cycles(take - TAKE_LAG - 5))]
    for chip in range(2, STREAM_CHIPS + 1):
        if rng.random() < move_chance:
            moves.append((chip, random_placement(rng)))
    changes = []
    for _ in range(rng.randint(1, 3) if kinds else 0):
        kind = rng.choice(kinds)
        chip = rng.randint(3, STREAM_CHIPS - 4)
        if kind in ("tail", "head"):
            detail = rng.randint(1, 11)
        elif kind == "drop":
            detail = tuple(sorted(rng.sample(range(12), rng.randint(1, 3))))
        elif kind == "bad":
            detail = rng.randrange(12)
        elif kind == "run":
            detail = rng.randint(2, 8)
        else:
            detail = None
        changes.append((kind, chip, detail, rng.random()))
    return {"take": take, "moves": moves, "changes": changes}


def stream_samples(stream):
    placed = {}
    current = None
    moves = dict(stream["moves"])
    for chip in range(STREAM_CHIPS + 1):
        current = moves.get(chip, current)
        placed[chip] = list(current)
    for kind, chip, detail, _ in stream["changes"]:
        samples = placed[chip]
        if kind == "silent":
            placed[chip] = []
        elif kind == "tail":
            placed[chip] = [(c, i) for c, i in samples if i is None or i < detail]
        elif kind == "head":
            placed[chip] = [(c, i) for c, i in samples if i is None or i >= detail]
        elif kind == "drop":
            placed[chip] = [(c, i) for c, i in samples if i not in detail]
        elif kind == "bad":
            placed[chip] = [(c, None if i == detail else i) for c, i in samples]
    samples = port_stream(placed.get, STREAM_CHIPS + 1)

    # added samples go on free cycles between two chips
    added = []
    for kind, chip, detail, where in stream["changes"]:
        if kind not in ADDITIONS:
            continue
        before = [t for t, _, tag in samples if tag != ADDED and tag <= chip]
        after = [t for t, _, tag in samples if tag != ADDED and tag > chip]
        busy = {t for t, _ in added}
        free = [t for t in range(max(before) + 1, min(after)) if t not in busy]
        count = 1 if kind == "index 0" else detail
        if len(free) < count:
            return None
        start = int(where * (len(free) - count + 1))
        added += [(t, j) for j, t in enumerate(free[start:start + count])]
    return sorted(samples + [(t, j, ADDED) for t, j in added], key=lambda sample: sample[0])


def judge_stream(samples, take):
    """Chips stored whole, how far the anchor of each sample that the rules judge lies after
    the earliest and after the latest anchor of the reference, keyed by the sample's cycle,
    the stored samples, and the assemblies stored in order as one chip, by the definitions
    of the sample interface. The rules judge
    every stored added sample, by its anchor in the period in which it is sent, and the
    first stored sample of each chip that follows a lost chip or an added sample."""
    # assembler
    whole = set()
    in_order = set()
    stored = []
    ends = {}
    assembly = 0
    members = []
    expected = 0
    broken = False
    for time, index, tag in samples:
        if index is None:
            broken = True
            expected += 1
            continue
        if index == 0:
            assembly += 1
            members = []
            broken = False
            expected = 0
        if index == expected:
            stored.append((time, index, tag, assembly))
            members.append((index, tag))
            expected += 1
        else:
            broken = True
            expected = index + 1
        if index == 11:
            ends[assembly] = time
            if not broken and [j for j, _ in members] == list(range(12)):
                in_order.add(assembly)
            if not broken and tag != ADDED and members == [(j, tag) for j in range(12)]:
                whole.add(tag)
            assembly += 1
            members = []
            broken = False
            expected = 0

    first_stored = {}
    for time, _, tag, _ in stored:
        if tag != ADDED:
            first_stored.setdefault(tag, time)
    added_times = [time for time, _, tag in samples if tag == ADDED]
    follows = set()
    for chip in [chip for chip in first_stored if chip > 0]:
        sent_before = [time for time, _, tag in samples if tag != ADDED and tag < chip]
        last = max(sent_before) if sent_before else -1
        if (chip - 1 not in whole
                or any(last < time < first_stored[chip] for time in added_times)):
            follows.add(chip)

    # reference
    reference = []
    anchors = {}
    periods = {}
    previous = None
    distances = {}
    for time, index, tag, assembly in stored:
        if tag == ADDED and reference:
            anchor = time - index - rm.CHIP_FE_CYCLES * (time // rm.CHIP_FE_CYCLES)
            distances[time] = (anchor - min(reference), anchor - max(reference))
        if assembly not in periods:
            if tag != ADDED:
                periods[assembly] = tag
            else:
                periods[assembly] = place_added(time - index, take, reference, previous, ends)
            if periods[assembly] is not None:
                previous = (periods[assembly], assembly)
        period = tag if tag != ADDED else periods[assembly]
        if period is None:
            continue
        anchor = time - index - rm.CHIP_FE_CYCLES * period
        if tag in follows and first_stored[tag] == time:
            distances[time] = (anchor - min(reference), anchor - max(reference))
        reference.append(anchor)
        anchors.setdefault(assembly, []).append(anchor)
        if index == 11 and tag in whole and ends.get(assembly) == time:
            reference = list(anchors[assembly])
    return whole, distances, stored, in_order


def mixed_chips(stored, in_order):
    """How many times the assembler stores 12 samples in order as one chip that are sent in
    two chip periods and do not all belong to one chip, which the third rule excludes.
    Added samples belong to no chip."""
    assemblies = {}
    for time, index, tag, assembly in stored:
        if assembly in in_order:
            assemblies.setdefault(assembly, []).append((time, index, tag))
    count = 0
    for members in assemblies.values():
        periods = {time // rm.CHIP_FE_CYCLES for time, _, _ in members}
        tags = {tag for _, _, tag in members}
        count += len(periods) > 1 and len(tags) > 1
    return count


def lossless_reading(samples):
    """The stream's samples tagged with the chips of a stream without lost or added samples
    that looks the same at the ports, or None. Such a stream has 12 samples in order for
    each chip, in consecutive chip periods, and every chip within its own period of one
    32-cycle grid, which may start on any cycle because the ports do not show it."""
    if len(samples) % 12 or any(index is None for _, index, _ in samples):
        return None
    chips = [samples[start:start + 12] for start in range(0, len(samples), 12)]
    if len(chips) < STREAM_CHIPS:
        return None
    if any([index for _, index, _ in chip] != list(range(12)) for chip in chips):
        return None
    first = min(chip[0][0] - rm.CHIP_FE_CYCLES * k for k, chip in enumerate(chips))
    last = max(chip[-1][0] - rm.CHIP_FE_CYCLES * k for k, chip in enumerate(chips))
    if last - first >= rm.CHIP_FE_CYCLES:
        return None
    return [(time, index, k) for k, chip in enumerate(chips) for time, index, _ in chip]


def local_reading(samples):
    """The samples with each run that the assembler stores as 12 samples in order, within
    one chip period and with added samples among them, tagged as the chip of that period,
    and the chips so read."""
    tags = [tag for _, _, tag in samples]
    read = []
    members = []
    expected = 0
    broken = False
    for position, (time, index, tag) in enumerate(samples):
        if index is None:
            broken = True
            expected += 1
            continue
        if index == 0:
            members = []
            broken = False
            expected = 0
        if index == expected:
            members.append(position)
            expected += 1
        else:
            broken = True
            expected = index + 1
        if index != 11:
            continue
        periods = {samples[p][0] // rm.CHIP_FE_CYCLES for p in members}
        chip = periods.pop() if len(periods) == 1 else None
        own = [p for p, (_, _, tag) in enumerate(samples) if tag == chip]
        if (not broken and len(members) == 12 and chip is not None
                and any(samples[p][2] == ADDED for p in members)
                and all(samples[p][2] in (ADDED, chip) for p in members)
                and set(own) <= set(members)):
            for p in members:
                tags[p] = chip
            read.append(chip)
        members = []
        broken = False
        expected = 0
    return [(time, index, tag) for (time, index, _), tag in zip(samples, tags)], read


def place_added(anchor, take, reference, previous, ends):
    """Period of an added sample, placed like the first sample of a chip."""
    next_take = (anchor - take) // rm.CHIP_FE_CYCLES
    lowest = next_take
    if previous is not None:
        period, assembly = previous
        lowest = max(lowest, period + int(assembly in ends))
    options = [p for p in (next_take, next_take + 1) if p >= lowest]
    for p in options:
        moved = anchor - rm.CHIP_FE_CYCLES * p
        if all(abs(moved - r) <= rm.ANCHOR_SPAN for r in reference):
            return p
    return options[0] if options else None


def claim_outcome(stream, claim):
    """None if the stream misses the claim's premises, "refused" if the model refuses it,
    else the reading it is judged by and the list of problems, empty when the claim holds.
    A stream that looks like one without lost or added samples is judged as that one, and
    else every run that looks like a whole chip is judged as that chip."""
    samples = stream_samples(stream)
    if samples is None:
        return None
    lossless = lossless_reading(samples)
    if lossless is not None and claim == "third rule broken":
        return None
    problems = []
    if lossless is not None:
        reading = "lossless"
        samples = lossless
        lost = []
    elif claim == "exact":
        return None
    else:
        added = any(tag == ADDED for _, _, tag in samples)
        samples, read = local_reading(samples)
        reading = "local" if read else "own"
        whole, distances, stored, in_order = judge_stream(samples, stream["take"])
        lost = [k for k in range(STREAM_CHIPS) if k not in whole]
        first_rule = all(earliest > -12 for earliest, _ in distances.values())
        second_rule = all(earliest <= rm.ANCHOR_SPAN and latest >= -rm.ANCHOR_SPAN
                          for earliest, latest in distances.values())
        mixed = mixed_chips(stored, in_order)
        third_rule = not mixed
        if claim == "lost" and (added or not first_rule or not third_rule):
            return None
        if claim == "lost or added" and not (first_rule and second_rule and third_rule):
            return None
        if claim == "third rule broken" and (third_rule or not (first_rule and second_rule)):
            return None
        if claim == "lost" and not second_rule:
            problems.append("the second rule is broken")
    shift = rm.TAKE_CYCLE - stream["take"]
    try:
        taken, counters = play_queue([(t + shift, i, tag) for t, i, tag in samples],
                                     STREAM_CHIPS)
    except rm.StimulusError:
        return "refused"
    want = [None if k in lost else k for k in range(STREAM_CHIPS)]
    missed = len(lost)
    slips = 0

    # frames of lost chips may take the samples stored as one chip in place of zeros
    if claim == "third rule broken":
        merged = [frame for frame in lost if taken[frame] == -1]
        if len(merged) > mixed:
            problems.append(f"{len(merged)} frames of lost chips take a chip of mixed samples, "
                            f"of which {mixed} are stored")
        for frame in merged[:mixed]:
            want[frame] = -1
            missed -= 1
        slips = max(0, mixed - len(merged))

    for frame, (got, expected) in enumerate(zip(taken, want)):
        if got != expected:
            problems.append(f"frame {frame} takes {describe_chip(got)}, expected "
                            f"{describe_chip(expected)}")
    if counters[rm.REG_MISSED] != missed or counters[rm.REG_SLIP] != slips:
        problems.append(f"MISSED_CHIP_COUNT {counters[rm.REG_MISSED]} for {len(lost)} "
                        f"lost chips, SLIP_COUNT {counters[rm.REG_SLIP]}")
    return reading, problems


def describe_chip(tag):
    if tag is None:
        return "zeros"
    if tag == -1:
        return "a chip of mixed samples"
    if tag == ADDED:
        return "added samples"
    return f"chip {tag}"


def describe_samples(samples):
    parts = []
    for cycle, index in samples:
        if index is None:
            parts.append([None, cycle, None, cycle])
        elif (parts and parts[-1][0] is not None and index == parts[-1][2] + 1
              and cycle == parts[-1][3] + 1):
            parts[-1][2:] = [index, cycle]
        else:
            parts.append([index, cycle, index, cycle])
    words = []
    for first, start, last, end in parts:
        if first is None:
            words.append(f"code 3 on {start}")
        elif first == last:
            words.append(f"{first} on {start}")
        else:
            words.append(f"{first}-{last} on {start}-{end}")
    return ", ".join(words) if words else "none"


def stream_listing(stream):
    samples = stream_samples(stream)
    lines = [f"    takes on cycle {stream['take']} of the period after their own"]
    rows = []
    for chip in range(STREAM_CHIPS + 1):
        own = [(t - rm.CHIP_FE_CYCLES * chip, i) for t, i, tag in samples if tag == chip]
        text = describe_samples(own)
        if rows and rows[-1][2] == text:
            rows[-1][1] = chip
        else:
            rows.append([chip, chip, text])
    for first, last, text in rows:
        chips = f"chip {first}" if first == last else f"chips {first} to {last}"
        lines.append(f"    {chips}: samples {text}")
    for time, index, tag in samples:
        if tag == ADDED:
            period, cycle = divmod(time, rm.CHIP_FE_CYCLES)
            lines.append(f"    added index {index} on cycle {cycle} of period {period}")
    return lines


def shrink(stream, fails):
    while True:
        trials = []
        for n in range(len(stream["changes"])):
            trials.append(dict(stream, changes=stream["changes"][:n] + stream["changes"][n + 1:]))
        for n in range(1, len(stream["moves"])):
            trials.append(dict(stream, moves=stream["moves"][:n] + stream["moves"][n + 1:]))
        smaller = next((trial for trial in trials if fails(trial)), None)
        if smaller is None:
            return stream
        stream = smaller


def check_claim(claim, count, kinds, move_chance, seed):
    rng = random.Random(seed)
    kept = {"own": 0, "local": 0, "lossless": 0}
    refused = 0
    found = {}

    def fails(stream):
        outcome = claim_outcome(stream, claim)
        return isinstance(outcome, tuple) and bool(outcome[1])

    for _ in range(count):
        stream = draw_stream(rng, kinds, move_chance)
        outcome = claim_outcome(stream, claim)
        if outcome == "refused":
            refused += 1
        elif outcome is not None:
            reading, problems = outcome
            kept[reading] += 1
            if problems:
                small = shrink(stream, fails)
                key = "\n".join(stream_listing(small))
                found.setdefault(key, (small, 0))
                found[key] = (small, found[key][1] + 1)
    failed = sum(n for _, n in found.values())
    if claim == "exact":
        print(f"  {count} streams drawn, {kept['lossless']} look like streams without lost or "
              f"added samples, {refused} refused by the model for a sample next to a take, "
              f"{failed} failing")
    else:
        print(f"  {count} streams drawn, {kept['own'] + kept['local']} meet the premises "
              f"({kept['local']} with a chip read from added samples), {kept['lossless']} look "
              f"like streams without lost or added samples, {refused} refused by the model for "
              f"a sample next to a take, {failed} failing")
    judged = sum(kept.values())
    if not (kept["lossless"] if claim == "exact" else kept["own"] + kept["local"]):
        return "no stream met the premises"
    for key, (small, times) in sorted(found.items(), key=lambda item: len(item[0])):
        shrunk = f", to which {times} drawn streams shrink" if times > 1 else ""
        print_counterexample(small, claim, shrunk)
    if found:
        return f"failing streams {failed} of {judged}, {len(found)} different after shrinking"
    return None


def print_counterexample(stream, claim, note=""):
    reading, problems = claim_outcome(stream, claim)
    print(f"  counterexample{note}:")
    print("\n".join(stream_listing(stream)))
    if reading == "lossless":
        print("    judged as the stream without lost or added samples that it looks like")
    if reading == "local":
        print("    added samples judged as the chip of their period where 12 are in order")
    for problem in problems[:4]:
        print(f"    {problem}")


# the spread chips keep the first stream from looking like one without lost or added samples
SPREAD = [(0, 0), (5, 1), (10, 2), (12, 3), (14, 4), (16, 5), (17, 6), (18, 7), (19, 8), (21, 9),
          (23, 10), (27, 11)]
INDEX_0_BEFORE = [
    {"take": 7, "moves": [(0, on_cycles(0)), (11, SPREAD)],
     "changes": [("index 0", 5, None, 0.2), ("head", 6, 1, 0.0)]},
    {"take": 7, "moves": [(0, on_cycles(0)), (4, on_cycles(13))],
     "changes": [("silent", 6, None, 0.0), ("head", 7, 1, 0.0), ("index 0", 5, None, 0.25)]},
]

# added runs of 2 and 8 samples that start on the last cycle of period 5, before chip 6 sends
# the rest of its samples
RUN_ACROSS = [
    {"take": 27, "moves": [(0, on_cycles(20)), (2, on_cycles(11))],
     "changes": [("run", 5, count, 0.4), ("head", 6, count, 0.0)]}
    for count in (2, 8)
]


def check_streams(claim, streams):
    failed = 0
    for stream in streams:
        outcome = claim_outcome(stream, claim)
        if outcome is None:
            return "a stream misses the premises"
        if outcome == "refused":
            return "the model refuses a stream"
        if outcome[1]:
            failed += 1
            print_counterexample(stream, claim)
    if failed:
        return f"failing streams {failed} of {len(streams)}"
    return None


def run_sweep(takes):
    # every start of an added run of 2 to 8 samples after chip 5, whose indices chip 6 loses
    for take in takes:
        for placement in range(21):
            for count in range(2, 9):
                for start in range(21):
                    yield {"take": take,
                           "moves": [(0, on_cycles(take - TAKE_LAG - 5)),
                                     (2, on_cycles(placement))],
                           "changes": [("run", 5, count, (start + 0.5) / 21),
                                       ("head", 6, count, 0.0)]}


def check_sweep(takes):
    judged = {"lost or added": 0, "third rule broken": 0}
    lossless = 0
    refused = 0
    failed = []
    streams = 0
    for stream in run_sweep(takes):
        streams += 1
        for claim in judged:
            outcome = claim_outcome(stream, claim)
            if outcome is None:
                continue
            if outcome == "refused":
                refused += 1
                break
            reading, problems = outcome
            if reading == "lossless":
                lossless += 1
            else:
                judged[claim] += 1
            if problems:
                failed.append((stream, claim))
            break
    print(f"  {streams} streams, {judged['lost or added']} keep the three rules, {lossless} look "
          f"like streams without lost or added samples, {judged['third rule broken']} break "
          f"only the third rule, {refused} refused by the model for a sample next to a take, "
          f"{len(failed)} failing")
    if not judged["third rule broken"]:
        return "no stream breaks the third rule"
    for stream, claim in failed[:2]:
        print_counterexample(stream, claim)
    if failed:
        return f"failing streams {len(failed)}"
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
              ("chip queue follows every placement of the stream", check_queue),
              ("chip queue follows the streams at the ends of its rules", check_queue_rules),
              ("lost samples under the first and third rules cost only the lost chips",
               lambda: check_claim("lost", 2000, LOSSES, 0.3, 151)),
              ("lost or added samples under the three rules cost only the lost chips",
               lambda: check_claim("lost or added", 3000, LOSSES + ADDITIONS, 0.3, 152)),
              ("an added index 0 in the period before a chip without its own index 0 breaks "
               "the third rule and is taken with that chip in place of zeros",
               lambda: check_streams("third rule broken", INDEX_0_BEFORE)),
              ("an added run from the last cycle of the period before a chip that loses its "
               "first samples breaks the third rule and is taken with that chip in place of "
               "zeros", lambda: check_streams("third rule broken", RUN_ACROSS)),
              ("added runs before a chip that loses their indices give what their rules "
               "state, takes on cycles 7, 17 and 27",
               lambda: check_sweep((7, 17, 27))),
              ("a stream without lost or added samples is followed exactly",
               lambda: check_claim("exact", 1000, (), 0.6, 153)),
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
