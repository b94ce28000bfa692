"""Seeded transmitter and two-antenna multipath channel for the model cases."""

import numpy as np

from rake_model import HALF_SLOT, PILOT_FIRST, PILOT_LAST, WALSH, pn_chip


class Path:
    """One propagation path, its delay in half-chips and complex gain per antenna.

    moves: (frame, delay) pairs from which a new delay holds.
    envelope: (frame, factor) points of a piecewise-linear amplitude factor.
    """

    def __init__(self, delay, gains, moves=(), envelope=()):
        self.delay = delay
        self.gains = np.asarray(gains, dtype=complex)
        self.moves = sorted(moves)
        self.envelope = sorted(envelope)

    def delays(self, frames):
        delay = np.full(frames.shape, self.delay, dtype=np.int64)
        for frame, value in self.moves:
            delay[frames >= frame] = value
        return delay

    def factors(self, frames):
        if not self.envelope:
            return np.ones(frames.shape)
        points = np.array([p[0] for p in self.envelope], dtype=float)
        values = np.array([p[1] for p in self.envelope], dtype=float)
        return np.interp(frames, points, values)


class Transmitter:
    """Pilot bursts and 16 QPSK Walsh channels per carrier, scrambled by the carrier's PN.

    offsets[k] lists (first chip, PN offset) pairs, so that a carrier can change its
    offset at a half-slot boundary. codes, when given, is a 3 x 16 mask of the Walsh
    codes that carry data.
    """

    def __init__(self, rng, first_chip, last_chip, pilot, data, offsets, codes=None):
        self.first_chip = first_chip - first_chip % 16
        periods = (last_chip - self.first_chip) // 16 + 2
        bits = rng.integers(0, 2, size=(3, periods, 16, 2))
        self.symbols = (1 - 2 * bits[..., 0]) + 1j * (1 - 2 * bits[..., 1])
        if codes is not None:
            self.symbols *= np.asarray(codes)[:, None, :]
        chips = np.arange(self.first_chip, self.first_chip + 16 * periods)
        self.chips = np.zeros((3, chips.size), dtype=complex)
        position = chips % HALF_SLOT
        pilot_chip = (position >= PILOT_FIRST) & (position <= PILOT_LAST)
        for k in range(3):
            offset = np.zeros(chips.size, dtype=np.int64)
            for start, value in offsets[k]:
                offset[chips >= start] = value
            p_i, p_q = pn_chip(chips, offset)
            pn = p_i + 1j * p_q
            walsh = WALSH[:, chips % 16]
            spread = (self.symbols[k][(chips - self.first_chip) // 16] * walsh.T).sum(axis=1)
            self.chips[k] = np.where(pilot_chip, pilot * pn, data * spread * pn)

    def chip(self, k, chips):
        return self.chips[k][chips - self.first_chip]

    def period_symbols(self, first_chip):
        """Transmitted QPSK symbols of the Walsh period that starts at first_chip."""
        return self.symbols[:, (first_chip - self.first_chip) // 16]

    def is_data_period(self, first_chip):
        position = first_chip % HALF_SLOT
        return not (PILOT_FIRST <= position <= PILOT_LAST)


def receive(tx, paths, frames, noise, rng):
    """Samples (frame, antenna, carrier, phase) as complex integers, 8-bit saturated."""
    frame = np.arange(frames)
    rx = np.zeros((frames, 2, 3, 2), dtype=complex)
    for path in paths:
        delays = path.delays(frame)
        factors = path.factors(frame)
        for phase in range(2):
            half_chip = 2 * frame + phase - delays
            chip = half_chip >> 1
            odd = (half_chip & 1).astype(bool)
            for k in range(3):
                value = tx.chip(k, chip)
                value = np.where(odd, 0.5 * (value + tx.chip(k, chip + 1)), value)
                for antenna in range(2):
                    rx[:, antenna, k, phase] += path.gains[antenna] * factors * value
    rx += noise * (rng.standard_normal(rx.shape) + 1j * rng.standard_normal(rx.shape))
    real = np.clip(np.rint(rx.real), -128, 127).astype(np.int64)
    imag = np.clip(np.rint(rx.imag), -128, 127).astype(np.int64)
    return real, imag


def sample_word(antenna, carrier, phase, value_i, value_q):
    return (antenna << 19 | carrier << 17 | phase << 16 | (value_q & 0xFF) << 8
            | (value_i & 0xFF))


def chip_samples(real, imag, frame):
    """The 12 sample words of one chip in their index order."""
    words = []
    for phase in range(2):
        for antenna in range(2):
            for carrier in range(3):
                words.append(sample_word(antenna, carrier, phase,
                                         int(real[frame, antenna, carrier, phase]),
                                         int(imag[frame, antenna, carrier, phase])))
    return words
