#!/usr/bin/env python3
"""Bit-exact frame-level model of rake_rx.

Reads a case stimulus file and writes the beats that the block delivers for it,
one per line as ten hexadecimal digits.
"""

import argparse
import sys

import numpy as np

PN_PERIOD = 32768
HALF_SLOT = 1024
PILOT_FIRST = 464
PILOT_LAST = 559
TRACK_CHIP = 600
DECIDE_CHIP = 1008
LATENCY = 511
DELAY_MIN = 4
DELAY_MAX = 1018
TAP_SETS = 10
PEAK_ENTRIES = 8
HISTORY_PAD = 1024

# clk_fe cycles of a chip period that carry samples
# frames take their chip just after sample 5 of a chip line, in cycle 11 of a period; the block
# can see a sample of cycle 11 or 12 on either side of the take
TAKE_CYCLE = 11
CHIP_CYCLES = [2 * j + 1 for j in range(12)]
BURST_CYCLES = [8 + j for j in range(24)]
CHIP_FE_CYCLES = 32
# largest distance of two anchors of one chip period, in clk_fe cycles
ANCHOR_SPAN = 20
# a clk_fe reset after sample J clears the assembler about this many cycles after sample J
CUT_DELAY = 2

# x^15 term included
POLY_I = (1 << 15) | (1 << 13) | (1 << 9) | (1 << 8) | (1 << 7) | (1 << 5) | 1
POLY_Q = ((1 << 15) | (1 << 12) | (1 << 11) | (1 << 10) | (1 << 6) | (1 << 5)
          | (1 << 4) | (1 << 3) | 1)


def pn_bits(poly):
    bits = np.zeros(PN_PERIOD, dtype=np.int64)
    state = 1
    for i in range(PN_PERIOD - 1):
        bits[i] = (state >> 14) & 1
        state <<= 1
        if state & (1 << 15):
            state ^= poly
    return bits


PN_I = pn_bits(POLY_I)
PN_Q = pn_bits(POLY_Q)
PN_SIGN_I = 1 - 2 * PN_I
PN_SIGN_Q = 1 - 2 * PN_Q


def pn_chip(chip, offset):
    """PN of combiner chip(s) for a carrier at PN offset, as +1/-1 pairs."""
    index = (np.asarray(chip) - 64 * offset) % PN_PERIOD
    return PN_SIGN_I[index], PN_SIGN_Q[index]


def asr(value, shift):
    return value >> shift


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def walsh_signs():
    signs = np.zeros((16, 16), dtype=np.int64)
    for code in range(16):
        for chip in range(16):
            signs[code, chip] = -1 if bin(code & chip).count("1") & 1 else 1
    return signs


WALSH = walsh_signs()

# registers
REG_ID = 0x000
REG_CONFIG = 0x004
REG_CTRL = 0x008
REG_STATUS = 0x00C
REG_CHIP_COUNT = 0x010
REG_W0 = 0x014
REG_PN_OFFSET = (0x018, 0x01C, 0x020)
REG_SLEW = 0x024
REG_DWELL = 0x028
REG_THRESH_LOW = 0x02C
REG_THRESH_HIGH = 0x030
REG_SPACING = 0x034
REG_DROP_COUNT = 0x038
REG_MU_SHIFT = 0x03C
REG_PILOT_AMP = 0x040
REG_TRACK_THRESH = 0x044
REG_SCALE = 0x048
REG_BAD_TAG = 0x050
REG_MISSED = 0x054
REG_SLIP = 0x058
REG_OVERFLOW = 0x05C
REG_SAVED_VALID = 0x060
REG_FINGER = 0x080
ID_VALUE = 0x52414B45

# address: (reset, mask)
CONFIG_REGS = {
    REG_CTRL: (0x7, 0x7),
    REG_W0: (0, 0x1FF),
    REG_PN_OFFSET[0]: (0, 0x1FF),
    REG_PN_OFFSET[1]: (0, 0x1FF),
    REG_PN_OFFSET[2]: (0, 0x1FF),
    REG_SLEW: (0, 0x3FF),
    REG_DWELL: (2, 0xF),
    REG_THRESH_LOW: (0x00010000, 0xFFFFFFFF),
    REG_THRESH_HIGH: (0x00040000, 0xFFFFFFFF),
    REG_SPACING: (4, 0x3F),
    REG_DROP_COUNT: (2, 0xF),
    REG_MU_SHIFT: (4, 0xF),
    REG_PILOT_AMP: (64, 0xFF),
    REG_TRACK_THRESH: (256, 0xFFFF),
    REG_SCALE: (4, 0xF),
}
COUNTER_REGS = (REG_BAD_TAG, REG_MISSED, REG_SLIP, REG_OVERFLOW)
REG_NAMES = {
    REG_CTRL: "CTRL", REG_W0: "W0", REG_PN_OFFSET[0]: "PN_OFFSET0",
    REG_PN_OFFSET[1]: "PN_OFFSET1", REG_PN_OFFSET[2]: "PN_OFFSET2", REG_SLEW: "SLEW",
    REG_DWELL: "DWELL", REG_THRESH_LOW: "THRESH_LOW", REG_THRESH_HIGH: "THRESH_HIGH",
    REG_SPACING: "SPACING", REG_DROP_COUNT: "DROP_COUNT", REG_MU_SHIFT: "MU_SHIFT",
    REG_PILOT_AMP: "PILOT_AMP", REG_TRACK_THRESH: "TRACK_THRESH", REG_SCALE: "SCALE",
}
COUNTER_NAMES = {REG_BAD_TAG: "BAD_TAG_COUNT", REG_MISSED: "MISSED_CHIP_COUNT",
                 REG_SLIP: "SLIP_COUNT", REG_OVERFLOW: "OVERFLOW_COUNT"}
COUNTER_MAX = 0xFFFF

# margin in frames that the case generator keeps around timing-sensitive events
APB_MARGIN = 16


class StimulusError(Exception):
    pass


def widen(span, value):
    if span is None:
        return (value, value)
    return (min(span[0], value), max(span[1], value))


def write_error(addr, value):
    if addr == REG_W0:
        return value > 383
    if addr == REG_DWELL:
        return not 1 <= value <= 8
    if addr in (REG_SPACING, REG_DROP_COUNT):
        return value == 0
    return False


class Finger:
    def __init__(self):
        self.active = False
        self.delay = 0
        self.fill = 0
        self.miss = 0
        self.included = False
        self.pending = 0
        self.tap_i = np.zeros((2, 3, 8), dtype=np.int64)
        self.tap_q = np.zeros((2, 3, 8), dtype=np.int64)

    def default_taps(self):
        self.tap_i[:] = 0
        self.tap_q[:] = 0
        self.tap_i[:, :, 4] = 8192


class SavedSet:
    def __init__(self):
        self.valid = False
        self.tag = 0
        self.tap_i = np.zeros((2, 3, 8), dtype=np.int64)
        self.tap_q = np.zeros((2, 3, 8), dtype=np.int64)


class Search:
    def __init__(self, frame, chip, config, last):
        self.frame = frame
        self.chip = chip
        self.w0 = config[REG_W0]
        self.offsets = tuple(config[a] for a in REG_PN_OFFSET)
        self.last = last


class Period:
    def __init__(self, first_chip, last_frame, symbols, clips, beats, min_included):
        self.first_chip = first_chip
        self.last_frame = last_frame
        self.symbols = symbols
        self.clips = clips
        self.beats = beats
        self.min_included = min_included


def parse_stimulus(text):
    """Split a stimulus file into segments (core resets) of chip periods."""
    segments = [[]]
    apb = []
    fereset = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        kind = words[0]
        if kind == "chip":
            if len(words) != 13:
                raise StimulusError(f"line {number}: a chip line needs 12 samples")
            samples = [None if w == "-" else int(w, 16) for w in words[1:]]
            segments[-1].append({"samples": samples, "cycles": CHIP_CYCLES, "apb": apb,
                                 "fereset": fereset, "line": number})
            apb = []
            fereset = None
        elif kind == "burst":
            if len(words) != 25:
                raise StimulusError(f"line {number}: a burst line needs 24 samples")
            if fereset is not None:
                raise StimulusError(f"line {number}: fereset before a burst line")
            if len(segments[-1]) < 2:
                raise StimulusError(f"line {number}: a burst line among the first two periods")
            samples = [None if w == "-" else int(w, 16) for w in words[1:]]
            segments[-1].append({"samples": samples, "cycles": BURST_CYCLES, "apb": apb,
                                 "fereset": None, "line": number})
            apb = []
        elif kind == "idle":
            for _ in range(int(words[1])):
                segments[-1].append({"samples": None, "apb": apb, "fereset": fereset,
                                     "line": number})
                apb = []
                fereset = None
        elif kind in ("write", "read"):
            data = None if words[2] == "?" else int(words[2], 16)
            apb.append((kind, int(words[1], 16), data, number))
        elif kind == "fereset":
            fereset = int(words[1])
        elif kind == "corereset":
            if apb or fereset is not None:
                raise StimulusError(f"line {number}: APB or fereset before corereset")
            segments.append([])
        else:
            raise StimulusError(f"line {number}: unknown line '{kind}'")
    if apb or fereset is not None:
        raise StimulusError("APB or fereset lines after the last chip period")
    return segments


class Trace:
    def __init__(self, stream):
        self.stream = stream
        self.kept = []

    def event(self, frame, n, c, text, keep=False):
        if keep:
            self.kept.append((frame, c, text))
        if self.stream is not None:
            self.stream.write(f"{frame:6d} n={n:5d} c={c:5d} {text}\n")


class RakeModel:
    """One core-reset segment of the block, stepped a frame at a time."""

    def __init__(self, num_fingers=6, trace=None, faults=()):
        self.num_fingers = num_fingers
        self.trace = trace if trace is not None else Trace(None)
        self.faults = set(faults)

    # state after a core reset
    def reset(self, total_frames):
        self.hist_i = np.zeros((total_frames + HISTORY_PAD + 1, 6, 2), dtype=np.int64)
        self.hist_q = np.zeros_like(self.hist_i)
        self.written = {a: r for a, (r, _) in CONFIG_REGS.items()}
        self.applied = dict(self.written)
        self.counters = {a: 0 for a in COUNTER_REGS}
        self.counter_known = {a: True for a in COUNTER_REGS}
        self.counter_events = {a: [] for a in COUNTER_REGS}
        self.pending_writes = []

        self.clear_assembler()
        self.started = False
        self.first_entry = None
        self.entries = {}
        self.next_take = 0
        self.reference = None
        self.last_period = None
        self.last_complete = False

        self.frame = -1
        self.n = 0
        self.c = (-LATENCY) % PN_PERIOD
        self.first_apply = None
        self.fingers = [Finger() for _ in range(self.num_fingers)]
        self.saved = [SavedSet() for _ in range(TAP_SETS)]
        self.round_robin = 0

        self.dwell_count = 0
        self.dwell_length = 0
        self.dwell_searches = []
        self.search = None
        self.decision = None

        self.acc = np.zeros((3, 16, 2), dtype=np.int64)
        self.period_ok = False
        self.half_slot_open = False
        self.period_first = self.c - self.c % 16
        self.period_min_included = 0
        self.periods = []
        self.volatile = []
        self.apply_frames = []
        self.writes = []

    # chip assembly
    def count(self, addr, frame):
        self.counters[addr] = min(COUNTER_MAX, self.counters[addr] + 1)
        self.counter_events[addr].append(frame)
        self.trace.event(frame, self.n, self.c, f"count {COUNTER_NAMES[addr]} "
                         f"{self.counters[addr]}")

    def within(self, anchor):
        if self.reference is None:
            return True
        low, high = self.reference
        return max(high, anchor) - min(low, anchor) <= ANCHOR_SPAN

    def join(self, anchor):
        if self.within(anchor):
            self.reference = widen(self.reference, anchor)
            self.own = widen(self.own, anchor)

    def place(self, anchor):
        first = max(self.next_take, self.last_period + int(self.last_complete))
        periods = range(first, self.next_take + 2)
        if not periods:
            return
        fits = [p for p in periods if self.within(anchor - CHIP_FE_CYCLES * p)]
        if fits:
            self.chip_period = fits[0]
        else:
            self.chip_period = periods[0]
            self.reference = None
        self.last_period = self.chip_period
        self.last_complete = False
        self.join(anchor - CHIP_FE_CYCLES * self.chip_period)

    def store(self, index, time, cycle):
        if not self.started:
            return
        if self.held == 1 and cycle in (TAKE_CYCLE, TAKE_CYCLE + 1):
            raise StimulusError("a chip starts in cycle 11 or 12 of a chip period, next to "
                                "the frame's take point")
        anchor = time - index
        if self.chip_period is None and self.held == 1:
            self.place(anchor)
        elif self.chip_period is not None:
            self.join(anchor - CHIP_FE_CYCLES * self.chip_period)

    def complete(self, frame):
        chip = (self.chip_i, self.chip_q)
        if not self.started:
            if not self.broken:
                self.first_entry = chip
        elif self.chip_period is not None:
            self.last_complete = True
            if not self.broken:
                self.entries[self.chip_period] = chip
                self.reference = self.own
        elif not self.broken:
            self.count(REG_SLIP, frame)
            self.trace.event(frame, self.n, self.c, "complete chip placed in no period")

    def assemble(self, sample, frame, cycle, time):
        antenna = (sample >> 19) & 1
        carrier = (sample >> 17) & 3
        phase = (sample >> 16) & 1
        value_q = ((sample >> 8) & 0xFF) - (((sample >> 8) & 0x80) << 1)
        value_i = (sample & 0xFF) - ((sample & 0x80) << 1)
        if carrier == 3:
            self.count(REG_BAD_TAG, frame)
            self.broken = True
            self.expected += 1
            return
        index = phase * 6 + antenna * 3 + carrier
        if self.moved_time is not None and time - self.moved_time <= 1:
            raise StimulusError("a chip that a take moves gets a sample in cycle 11 or 12 of "
                                "a chip period, next to the frame's take point")
        if index == 0:
            if self.held:
                self.count(REG_BAD_TAG, frame)
            self.clear_assembler()
        if index == self.expected:
            stream = antenna * 3 + carrier
            self.chip_i[stream, phase] = value_i
            self.chip_q[stream, phase] = value_q
            self.held += 1
            self.expected += 1
            self.store(index, time, cycle)
        else:
            self.count(REG_BAD_TAG, frame)
            self.broken = True
            self.expected = index + 1
        if index == 11:
            self.complete(frame)
            self.clear_assembler()

    def clear_assembler(self):
        self.chip_i = np.zeros((6, 2), dtype=np.int64)
        self.chip_q = np.zeros((6, 2), dtype=np.int64)
        self.broken = False
        self.held = 0
        self.expected = 0
        self.chip_period = None
        self.own = None
        self.moved_time = None

    def take_chip(self, frame, time):
        if self.started:
            chip = self.entries.pop(frame, None)
        else:
            # frames start with the sixth sample of the chip after the first entry's, which
            # places that chip in the second take's period and alone starts the reference
            self.started = True
            chip = self.first_entry
            self.chip_period = 1
            self.last_period = 1
            self.reference = None
            self.own = None
        self.next_take = frame + 1
        if self.chip_period == frame:
            self.chip_period = frame + 1
            self.last_period = frame + 1
            self.own = None
            self.moved_time = time
            self.trace.event(frame, self.n, self.c, "chip in assembly moves to the next period")
        if set(self.entries) - {frame + 1, frame + 2}:
            raise AssertionError(f"frame {frame}: entries for periods {sorted(self.entries)}")
        if chip is None:
            self.count(REG_MISSED, frame)
        return chip

    # registers
    def apb_write(self, addr, value, period):
        addr &= 0xFFC
        if addr in COUNTER_REGS:
            self.counters[addr] = 0
            self.counter_known[addr] = True
            return True
        if addr not in CONFIG_REGS:
            return False
        value &= CONFIG_REGS[addr][1]
        if write_error(addr, value):
            return False
        self.pending_writes.append((period, addr, value))
        return True

    def land_writes(self, upto):
        keep = []
        for period, addr, value in self.pending_writes:
            if period + 3 <= upto:
                self.written[addr] = value
            else:
                keep.append((period, addr, value))
        self.pending_writes = keep

    def read_value(self, addr):
        addr &= 0xFFC
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CONFIG:
            return self.num_fingers
        if addr == REG_STATUS:
            active = sum(1 << f for f, g in enumerate(self.fingers) if g.active)
            included = sum(1 << f for f, g in enumerate(self.fingers) if g.included)
            return 1 | (active << 8) | (included << 16)
        if addr == REG_CHIP_COUNT:
            return self.n
        if addr in CONFIG_REGS:
            return self.written[addr]
        if addr in COUNTER_REGS:
            return self.counters[addr]
        if addr == REG_SAVED_VALID:
            return sum(1 << m for m, s in enumerate(self.saved) if s.valid)
        if REG_FINGER <= addr < REG_FINGER + 32:
            index = (addr - REG_FINGER) >> 2
            if index >= self.num_fingers:
                return 0
            finger = self.fingers[index]
            return ((finger.delay & 0x3FF) | (finger.miss << 16) | (int(finger.included) << 30)
                    | (int(finger.active) << 31))
        return 0

    # fingers
    def window(self, finger):
        """Filter inputs x[a][k][t] = W[t], read from the chip history."""
        offsets = finger.delay - 4 + np.arange(10)
        frames = self.frame - LATENCY + (offsets >> 1) + HISTORY_PAD
        phases = offsets & 1
        win_i = self.hist_i[frames, :, phases]
        win_q = self.hist_q[frames, :, phases]
        # x[a][k][t] = W[t] of stream a*3 + k
        x_i = win_i[:8].T.reshape(2, 3, 8)
        x_q = win_q[:8].T.reshape(2, 3, 8)
        return x_i, x_q

    def limit12(self, value):
        limited = sat(value, 12)
        if "positive_limit_2046" in self.faults:
            limited = np.where(value > 2047, 2046, limited)
        return limited

    def finger_frame(self, finger, pilot, pn_i, pn_q):
        x_i, x_q = self.window(finger)
        acc_i = (finger.tap_i * x_i - finger.tap_q * x_q).sum(axis=(0, 2))
        acc_q = (finger.tap_i * x_q + finger.tap_q * x_i).sum(axis=(0, 2))
        y_i = self.limit12(rnd(acc_i, 14))
        y_q = self.limit12(rnd(acc_q, 14))
        if pilot and self.applied[REG_CTRL] & 2:
            amp = self.applied[REG_PILOT_AMP]
            err_i = self.limit12(amp * pn_i - y_i)
            err_q = self.limit12(amp * pn_q - y_q)
            power = (x_i * x_i + x_q * x_q).sum(axis=(0, 2))
            for k in range(3):
                lead = int(power[k]).bit_length() - 1 if power[k] > 0 else 0
                shift = max(0, lead + self.applied[REG_MU_SHIFT] - 14)
                u_i = err_i[k] * x_i[:, k] + err_q[k] * x_q[:, k]
                u_q = err_q[k] * x_i[:, k] - err_i[k] * x_q[:, k]
                finger.tap_i[:, k] = sat(finger.tap_i[:, k] + rnd(u_i, shift), 16)
                finger.tap_q[:, k] = sat(finger.tap_q[:, k] + rnd(u_q, shift), 16)
        return y_i, y_q

    def track(self, index, finger):
        early = int(np.abs(finger.tap_i[:, :, 3]).sum() + np.abs(finger.tap_q[:, :, 3]).sum())
        late = int(np.abs(finger.tap_i[:, :, 5]).sum() + np.abs(finger.tap_q[:, :, 5]).sum())
        if "late_no_carrier2" in self.faults:
            late -= int(np.abs(finger.tap_i[:, 2, 5]).sum() + np.abs(finger.tap_q[:, 2, 5]).sum())
        margin = self.applied[REG_TRACK_THRESH]
        step = 0
        if late > early + margin:
            step = 1
        elif early > late + margin:
            step = -1
        new_delay = finger.delay + step
        moved = step != 0 and DELAY_MIN <= new_delay <= DELAY_MAX
        self.trace.event(self.frame, self.n, self.c,
                         f"track finger {index} d={finger.delay} early={early} late={late}"
                         + (f" move {step:+d}" if moved else ""), keep=moved)
        if moved:
            finger.pending = step

    def land_move(self, index, finger):
        """A timing move lands in the first frame of the next Walsh period."""
        step, finger.pending = finger.pending, 0
        finger.delay += step
        finger.fill = 0
        finger.included = False
        self.trace.event(self.frame, self.n, self.c, f"move finger {index} to d={finger.delay}")
        if step > 0:
            finger.tap_i[:, :, :7] = finger.tap_i[:, :, 1:].copy()
            finger.tap_q[:, :, :7] = finger.tap_q[:, :, 1:].copy()
            finger.tap_i[:, :, 7] = 0
            finger.tap_q[:, :, 7] = 0
        else:
            finger.tap_i[:, :, 1:] = finger.tap_i[:, :, :7].copy()
            finger.tap_q[:, :, 1:] = finger.tap_q[:, :, :7].copy()
            finger.tap_i[:, :, 0] = 0
            finger.tap_q[:, :, 0] = 0

    # searcher
    def search_energy(self, search):
        h = np.arange(HALF_SLOT)
        i = np.arange(PILOT_LAST - PILOT_FIRST + 1)
        frames = (search.frame - 47 + search.w0 + (h >> 1))[:, None] + i[None, :] + HISTORY_PAD
        phases = np.broadcast_to((h & 1)[:, None], frames.shape)
        energy = np.zeros(HALF_SLOT, dtype=np.int64)
        for stream in range(6):
            carrier = stream % 3
            p_i, p_q = pn_chip(search.chip + PILOT_FIRST + i, search.offsets[carrier])
            x_i = self.hist_i[frames, stream, phases]
            x_q = self.hist_q[frames, stream, phases]
            corr_i = (x_i * p_i + x_q * p_q).sum(axis=1)
            corr_q = (x_q * p_i - x_i * p_q).sum(axis=1)
            energy += asr(corr_i, 4) ** 2 + asr(corr_q, 4) ** 2
        return energy

    def peak_list(self, energy):
        low = self.applied[REG_THRESH_LOW]
        spacing = self.applied[REG_SPACING]
        entries = [None] * PEAK_ENTRIES
        for h in np.nonzero(energy >= low)[0]:
            h = int(h)
            value = int(energy[h])
            near = [e for e in range(PEAK_ENTRIES)
                    if entries[e] is not None and h - entries[e][0] < spacing]
            if any(entries[e][1] >= value for e in near):
                continue
            for e in near:
                entries[e] = None
            free = [e for e in range(PEAK_ENTRIES) if entries[e] is None]
            if free:
                entries[free[0]] = (h, value)
                continue
            lowest = min(range(PEAK_ENTRIES), key=lambda e: (entries[e][1], e))
            if value > entries[lowest][1]:
                entries[lowest] = (h, value)
        return [e for e in entries if e is not None]

    def decide(self):
        """Assignment decision at the frame with c mod 1024 = 1008."""
        energy = sum(self.search_energy(s) for s in self.dwell_searches)
        w0 = self.dwell_searches[-1].w0
        self.trace.event(self.frame, self.n, self.c,
                         f"dwell end, {len(self.dwell_searches)} half-slots, w0={w0}")
        entries = self.peak_list(energy)
        low = self.applied[REG_THRESH_LOW]
        for h in np.nonzero(energy >= low)[0]:
            self.trace.event(self.frame, self.n, self.c,
                             f"energy h={int(h)} d={2 * w0 + int(h)} E={int(energy[h])}")
        self.trace.event(self.frame, self.n, self.c, "peaks " + " ".join(
            f"h={h}:E={e}" for h, e in entries), keep=True)

        spacing = self.applied[REG_SPACING]
        candidates = [(2 * w0 + h, e, h) for h, e in entries
                      if DELAY_MIN <= 2 * w0 + h <= DELAY_MAX]
        used = [False] * len(candidates)
        miss = [g.miss for g in self.fingers]
        active = [g.active for g in self.fingers]
        drops = []
        for f, finger in enumerate(self.fingers):
            if not finger.active:
                continue
            near = [e for e, (d, _, _) in enumerate(candidates)
                    if not used[e] and abs(d - finger.delay) < spacing]
            if near:
                miss[f] = 0
                for e in near:
                    used[e] = True
                continue
            miss[f] += 1
            if miss[f] >= self.applied[REG_DROP_COUNT]:
                active[f] = False
                drops.append(f)

        high = self.applied[REG_THRESH_HIGH]
        fresh = sorted((c for e, c in enumerate(candidates) if not used[e] and c[1] >= high),
                       key=lambda c: (-c[1], c[2]))
        free = [f for f in range(self.num_fingers) if not active[f]]
        assigns = [(f, c[0]) for f, c in zip(free, fresh)]
        self.decision = {"miss": miss, "drops": drops, "assigns": assigns, "spacing": spacing}
        self.trace.event(self.frame, self.n, self.c,
                         f"decide drops={drops} assigns={assigns} miss={miss}")

    def carry_out(self, decision):
        spacing = decision["spacing"]
        for f in decision["drops"]:
            finger = self.fingers[f]
            target = None
            for m, tap_set in enumerate(self.saved):
                if tap_set.valid and abs(tap_set.tag - finger.delay) < spacing:
                    target = m
                    break
            if target is None:
                invalid = [m for m, s in enumerate(self.saved) if not s.valid]
                if invalid:
                    target = invalid[0]
                else:
                    target = self.round_robin
                    self.round_robin = (self.round_robin + 1) % TAP_SETS
            tap_set = self.saved[target]
            tap_set.valid = True
            tap_set.tag = finger.delay
            tap_set.tap_i = finger.tap_i.copy()
            tap_set.tap_q = finger.tap_q.copy()
            finger.active = False
            finger.included = False
            self.trace.event(self.frame, self.n, self.c,
                             f"drop finger {f} d={finger.delay} save set {target}", keep=True)
        for f, miss in enumerate(decision["miss"]):
            self.fingers[f].miss = miss
        for f, delay in decision["assigns"]:
            finger = self.fingers[f]
            finger.active = True
            finger.delay = delay
            finger.fill = -3
            finger.included = False
            finger.miss = 0
            source = None
            if "load_default" not in self.faults:
                for m, tap_set in enumerate(self.saved):
                    if tap_set.valid and abs(tap_set.tag - delay) < spacing:
                        source = m
                        break
            if source is None:
                finger.default_taps()
            else:
                finger.tap_i = self.saved[source].tap_i.copy()
                finger.tap_q = self.saved[source].tap_q.copy()
                self.saved[source].valid = False
            self.trace.event(self.frame, self.n, self.c,
                             f"assign finger {f} d={delay} "
                             + ("default taps" if source is None else f"load set {source}"),
                             keep=True)

    # frames
    def apply_frame(self):
        previous = dict(self.applied)
        self.applied = dict(self.written)
        slew = self.written[REG_SLEW]
        slew = slew - 1024 if slew & 0x200 else slew
        self.written[REG_SLEW] = 0
        self.applied[REG_SLEW] = 0
        pn_change = any(previous[a] != self.applied[a] for a in REG_PN_OFFSET)
        w0_change = previous[REG_W0] != self.applied[REG_W0]
        if slew:
            self.n = (self.n + slew) % PN_PERIOD
            self.c = (self.n - LATENCY) % PN_PERIOD
        if self.first_apply is None:
            self.first_apply = self.frame
        self.half_slot_open = True
        self.trace.event(self.frame, self.n, self.c,
                         f"apply slew={slew} pn_change={int(pn_change)} w0_change={int(w0_change)} "
                         + " ".join(f"{REG_NAMES[a]}={v:#x}" for a, v in sorted(self.applied.items())
                                    if a != REG_SLEW))

        decision, self.decision = self.decision, None
        if decision is not None:
            if slew or pn_change:
                self.trace.event(self.frame, self.n, self.c, "decision discarded", keep=True)
            else:
                self.carry_out(decision)

        if slew and not pn_change:
            for f, finger in enumerate(self.fingers):
                if not finger.active:
                    continue
                moved = finger.delay + 2 * slew
                finger.fill = 0
                finger.included = False
                if not DELAY_MIN <= moved <= DELAY_MAX:
                    finger.active = False
                    self.trace.event(self.frame, self.n, self.c,
                                     f"slew drops finger {f} d={finger.delay}", keep=True)
                else:
                    finger.delay = moved
                    self.trace.event(self.frame, self.n, self.c,
                                     f"slew moves finger {f} to d={finger.delay}", keep=True)
        if pn_change:
            for f, finger in enumerate(self.fingers):
                if finger.active:
                    self.trace.event(self.frame, self.n, self.c,
                                     f"pn change drops finger {f} d={finger.delay}", keep=True)
                finger.active = False
                finger.included = False
        if slew or pn_change:
            for tap_set in self.saved:
                tap_set.valid = False
            if slew and self.c % 16:
                self.period_ok = False

        restart = slew or pn_change or not self.applied[REG_CTRL] & 1
        if w0_change and "dwell_no_restart" not in self.faults:
            restart = True
        if restart:
            self.dwell_count = 0
            self.dwell_searches = []
        self.search = None
        if slew or not self.applied[REG_CTRL] & 1:
            self.trace.event(self.frame, self.n, self.c, "no search")
            return
        if self.dwell_count == 0:
            self.dwell_searches = []
            self.dwell_length = self.applied[REG_DWELL]
            self.trace.event(self.frame, self.n, self.c, "dwell start")
        self.dwell_count += 1
        last = self.dwell_count >= self.dwell_length
        self.search = Search(self.frame, self.c, self.applied, last)
        self.dwell_searches.append(self.search)
        self.trace.event(self.frame, self.n, self.c,
                         f"search half-slot {self.c // HALF_SLOT} w0={self.search.w0} "
                         f"offsets={self.search.offsets} {self.dwell_count}/"
                         f"{self.dwell_length}" + (" last" if last else ""))
        if last:
            self.dwell_count = 0

    def run_frame(self, chip):
        self.frame += 1
        frame = self.frame
        if chip is not None:
            self.hist_i[frame + HISTORY_PAD] = chip[0]
            self.hist_q[frame + HISTORY_PAD] = chip[1]
        self.land_writes(frame)

        apply = False
        if frame > 0:
            self.n = (self.n + 1) % PN_PERIOD
            self.c = (self.n - LATENCY) % PN_PERIOD
            apply = self.c % HALF_SLOT == 0
        volatile = apply
        if apply:
            self.apply_frames.append(frame)
            self.apply_frame()
        c = self.c
        phase = c % HALF_SLOT

        # fingers
        pn = [pn_chip(c, self.applied[a]) for a in REG_PN_OFFSET]
        pn_i = np.array([p[0] for p in pn])
        pn_q = np.array([p[1] for p in pn])
        pilot = PILOT_FIRST <= phase <= PILOT_LAST
        z_i = np.zeros(3, dtype=np.int64)
        z_q = np.zeros(3, dtype=np.int64)
        chip_in_period = c % 16
        included = 0
        for f, finger in enumerate(self.fingers):
            if finger.pending and chip_in_period == 0:
                volatile = True
                self.land_move(f, finger)
            if not finger.active:
                finger.included = False
                continue
            finger.fill = min(finger.fill + 1, 5)
            if chip_in_period == 0:
                finger.included = finger.fill == 5
            if not finger.included:
                if self.trace.stream is not None:
                    self.trace.event(frame, self.n, c, f"finger {f} d={finger.delay} "
                                     f"fill={finger.fill} excluded")
                continue
            included += 1
            y_i, y_q = self.finger_frame(finger, pilot, pn_i, pn_q)
            z_i += y_i
            z_q += y_q
            if self.trace.stream is not None:
                self.trace.event(frame, self.n, c,
                                 f"finger {f} d={finger.delay} y=" + " ".join(
                                     f"({y_i[k]},{y_q[k]})" for k in range(3)))

        # combiner
        v_i = z_i * pn_i + z_q * pn_q
        v_q = z_q * pn_i - z_i * pn_q
        if chip_in_period == 0:
            self.acc[:] = 0
            self.period_ok = self.first_apply is not None
            self.period_first = c
            self.period_min_included = included
        self.period_min_included = min(self.period_min_included, included)
        signs = WALSH[:, chip_in_period]
        self.acc[:, :, 0] += signs[None, :] * v_i[:, None]
        self.acc[:, :, 1] += signs[None, :] * v_q[:, None]
        if chip_in_period == 15:
            self.finish_period()

        # manager
        if phase == TRACK_CHIP and self.applied[REG_CTRL] & 4:
            volatile = True
            for f, finger in enumerate(self.fingers):
                if finger.included:
                    self.track(f, finger)
        if phase == TRACK_CHIP + 1:
            volatile = True
        if phase == DECIDE_CHIP and self.search is not None:
            volatile = True
            if self.search.last:
                self.decide()
            self.search = None
        self.volatile.append(volatile)

    def finish_period(self):
        if not self.period_ok:
            self.trace.event(self.frame, self.n, self.c,
                             f"period c={self.period_first} discarded")
            return
        scale = self.applied[REG_SCALE]
        rounded = rnd(self.acc, scale)
        symbols = sat(rounded, 8)
        clipped = (rounded != symbols).any(axis=2)
        first = int(self.half_slot_open)
        self.half_slot_open = False
        beats = []
        for carrier in range(3):
            for k in range(8):
                low = symbols[carrier, 2 * k]
                high = symbols[carrier, 2 * k + 1]
                beat = ((int(low[0]) & 0xFF) | (int(low[1]) & 0xFF) << 8
                        | (int(high[0]) & 0xFF) << 16 | (int(high[1]) & 0xFF) << 24
                        | int(clipped[carrier, 2 * k]) << 32
                        | int(clipped[carrier, 2 * k + 1]) << 33
                        | first << 34 | k << 35 | carrier << 38)
                beats.append(beat)
        self.periods.append(Period(self.period_first, self.frame, symbols.copy(),
                                   clipped.copy(), beats, self.period_min_included))
        self.trace.event(self.frame, self.n, self.c,
                         f"period c={self.period_first} first={first} beats " + " ".join(
                             f"{b:010x}" for b in beats))


class CaseResult:
    def __init__(self):
        self.lines = []
        self.periods = []
        self.reads = []
        self.frames = []
        self.segments = []
        self.timing = []


def run_segment(segment, num_fingers, trace, faults, result):
    first_chip = next((p for p, period in enumerate(segment) if period["samples"] is not None),
                      None)
    if first_chip is not None:
        # frames start once a chip and six samples of the next one are in
        following = segment[first_chip + 1]["samples"] if first_chip + 1 < len(segment) else None
        if following is None or any(
                s is None or (s >> 16 & 1) * 6 + (s >> 19 & 1) * 3 + (s >> 17 & 3) != j
                for j, s in enumerate(following[:6])):
            raise StimulusError(f"line {segment[first_chip]['line']}: the chip after the "
                                "first must start with samples 0 to 5 in order")
    model = RakeModel(num_fingers, trace, faults)
    total = len(segment) - (first_chip or 0)
    model.reset(total)
    if first_chip is None:
        return model
    snapshots = {addr & 0xFFC: [] for period in segment
                 for kind, addr, _, _ in period["apb"] if kind == "read"}
    # samples and clk_fe resets in clk_fe cycles from the start of the first chip's period,
    # which is taken by frame 0
    items = []
    for p, period in enumerate(segment):
        samples = period["samples"]
        reset = period["fereset"]
        if reset is not None and not 8 <= reset <= 10:
            raise StimulusError(f"line {period['line']}: fereset must follow sample 8, 9 "
                                "or 10 of a chip line")
        if samples is None:
            continue
        frame = max(p - first_chip, 0)
        if reset is not None:
            # which of the samples around the reset reach the assembler depends on the
            # crossing, so the bad tag count is unknown from the reset on
            time = CHIP_FE_CYCLES * (p - first_chip) + period["cycles"][reset] + CUT_DELAY
            items.append((time, None, frame, period["line"]))
        for j, sample in enumerate(samples):
            if reset is not None and j in (reset + 1, reset + 2):
                continue
            if sample is not None:
                items.append((CHIP_FE_CYCLES * (p - first_chip) + period["cycles"][j], sample,
                              frame, period["line"]))
    items.sort(key=lambda item: item[0])

    reads = []
    position = 0
    for p, period in enumerate(segment):
        k = p - first_chip
        for kind, addr, data, number in period["apb"]:
            if kind == "write":
                if not model.apb_write(addr, data, k):
                    raise StimulusError(f"line {number}: write to {addr:03x} is refused")
                model.writes.append((k, addr & 0xFFC, number))
            else:
                reads.append((k, addr, data, number))
        if k < 0:
            continue
        # frame k takes its chip just after sample 5 of the next chip period, and sees
        # the queue as it stands before what that cycle completes
        take_time = CHIP_FE_CYCLES * (k + 1) + TAKE_CYCLE
        while position < len(items) and items[position][0] < take_time:
            time, sample, frame, line = items[position]
            position += 1
            if sample is None:
                model.clear_assembler()
                model.counter_known[REG_BAD_TAG] = False
                continue
            try:
                model.assemble(sample, frame, time % CHIP_FE_CYCLES, time)
            except StimulusError as error:
                raise StimulusError(f"line {line}: {error}") from None
        chip = model.take_chip(k, take_time)
        if k == 0 and chip is None:
            raise StimulusError(f"line {period['line']}: the first chip of a segment "
                                "must be complete")
        model.run_frame(chip)
        for addr in snapshots:
            known = (model.counter_known[addr] if addr in COUNTER_REGS else True)
            snapshots[addr].append((model.read_value(addr), known))
    last_frame = model.frame
    for k, addr, data, number in reads:
        addr &= 0xFFC
        values = snapshots[addr]
        at = min(max(k + 1, 0), len(values) - 1)
        value, known = values[at]
        low = max(0, k - APB_MARGIN)
        high = min(len(values) - 1, k + APB_MARGIN)
        stable = all(v == values[low] for v in values[low:high + 1])
        if addr in COUNTER_REGS:
            stable = stable and not any(abs(e - k) <= APB_MARGIN
                                        for e in model.counter_events[addr])
        if addr == REG_SAVED_VALID or addr == REG_STATUS or REG_FINGER <= addr < REG_FINGER + 32:
            stable = stable and not any(model.volatile[low:high + 1])
        result.reads.append({"period": k, "addr": addr, "value": value, "stable": stable,
                             "data": data, "line": number})
    for k, addr, number in model.writes:
        near = [f for f in model.apply_frames if abs(f - k) < APB_MARGIN]
        if addr in COUNTER_REGS:
            near = [f for f in model.counter_events[addr] if abs(f - k) <= APB_MARGIN]
        if near:
            result.timing.append(f"line {number}: write of {addr:03x} at chip {k} is within "
                                 f"{APB_MARGIN} chips of frame {near[0]}")
    for period in model.periods:
        if period.last_frame <= last_frame:
            result.periods.append(period)
            result.lines.extend(f"{b:010x}" for b in period.beats)
    return model


def run_case(text, num_fingers=6, trace_stream=None, faults=()):
    segments = parse_stimulus(text)
    trace = Trace(trace_stream)
    result = CaseResult()
    for number, segment in enumerate(segments):
        if number:
            result.lines.append("reset")
        model = run_segment(segment, num_fingers, trace, faults, result)
        result.segments.append(model)
    result.events = trace.kept
    return result


def check_reads(result):
    problems = list(result.timing)
    for read in result.reads:
        if read["data"] is None:
            continue
        if not read["stable"]:
            problems.append(f"line {read['line']}: read of {read['addr']:03x} "
                            "is not at a stable point")
        elif read["data"] != read["value"]:
            problems.append(f"line {read['line']}: read of {read['addr']:03x} gives "
                            f"{read['value']:08x}, file expects {read['data']:08x}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="run the rake_rx model on a stimulus file")
    parser.add_argument("stimulus")
    parser.add_argument("--expected", help="write the beats here (default: standard output)")
    parser.add_argument("--trace", help="write per-frame events to this file")
    parser.add_argument("--fingers", type=int, default=6, help="NUM_FINGERS (default 6)")
    args = parser.parse_args()

    with open(args.stimulus) as handle:
        text = handle.read()
    trace = open(args.trace, "w") if args.trace else None
    try:
        result = run_case(text, args.fingers, trace)
    finally:
        if trace:
            trace.close()
    out = open(args.expected, "w") if args.expected else sys.stdout
    out.write("\n".join(result.lines) + "\n")
    if args.expected:
        out.close()
    for read in result.reads:
        if read["data"] is None:
            note = "" if read["stable"] else ", not at a stable point"
            print(f"line {read['line']}: read of {read['addr']:03x} gives "
                  f"{read['value']:08x}{note}", file=sys.stderr)
    problems = check_reads(result)
    for problem in problems:
        print(problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
