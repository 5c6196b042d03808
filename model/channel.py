# -----------------------------------------------------------------------------
# channel.py: PCS-64QAM traffic and channel impairments
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from cpr_model import BEAT_SYMBOLS, Stimulus

GRID        = 8       # LSB per unit of LEVELS, coordinates -56 to 56
LEVELS      = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
SHAPING     = 0.04
PILOT_POINT = complex(56, 56)


def shaped_points(rng, count, shaping=SHAPING):
    i, q = np.meshgrid(LEVELS, LEVELS)
    weight = np.exp(-shaping * (i * i + q * q)).ravel()
    points = (i + 1j * q).ravel() * GRID
    return rng.choice(points, size=count, p=weight / weight.sum())


def pilot_point(quadrant):
    return PILOT_POINT * (1j ** quadrant)


# -----------------------------------------------------------------------------
# Impairments
# -----------------------------------------------------------------------------

@dataclass
class Impairments:
    frequency:  float = 0.0   # degrees per symbol
    linewidth:  float = 0.0   # Wiener step deviation, degrees per symbol
    noise:      float = 0.0   # AWGN deviation per dimension, in LSB
    phase:      float = 0.0   # degrees at symbol 0
    alternate:  float = 0.0   # degrees, added on even beats and removed on odd
    steps:      tuple = ()    # (symbol index, degrees) phase steps
    bursts:     tuple = ()    # (symbol index, symbols, LSB) added noise
    pattern:    tuple = ()    # degrees added at each symbol of every lane


# -----------------------------------------------------------------------------
# Cycle schedule
# -----------------------------------------------------------------------------

class Schedule:
    def __init__(self, cycles, reset_cycles=8):
        self.cycles = cycles
        self.rst_n = np.ones(cycles, dtype=np.int64)
        self.valid = np.zeros(cycles, dtype=np.int64)
        self.pilot = np.zeros(cycles, dtype=np.int64)
        self.rst_n[:reset_cycles] = 0

    def traffic(self, start, stop):
        self.valid[start:stop] = 1

    def gap(self, start, length):
        self.valid[start:start + length] = 0
        self.pilot[start:start + length] = 0

    def reset(self, start, length):
        self.rst_n[start:start + length] = 0

    def pilots(self, spacing, first=None, start=None, stop=None):
        beats = np.flatnonzero(self.valid)
        if start is not None:
            beats = beats[beats >= start]
        if stop is not None:
            beats = beats[beats < stop]
        offset = 0 if first is None else first
        for index in range(offset, len(beats), spacing):
            self.pilot[beats[index]] = 1

    def beat_cycles(self):
        return np.flatnonzero(self.valid)

    @classmethod
    def joined(cls, schedules):
        joined = cls(sum(s.cycles for s in schedules), reset_cycles=0)
        for name in ("rst_n", "valid", "pilot"):
            setattr(joined, name, np.concatenate([getattr(s, name) for s in schedules]))
        return joined


# -----------------------------------------------------------------------------
# Stream
# -----------------------------------------------------------------------------

@dataclass
class Stream:
    stimulus:    Stimulus
    transmitted: np.ndarray   # ideal points per cycle and symbol
    phase:       np.ndarray   # channel phase in degrees per cycle and symbol


def build_stream(schedule, impairments, seed, pilot_symbol=0, shaping=SHAPING):
    rng = np.random.default_rng(seed)
    cycles = schedule.cycles
    beats = schedule.beat_cycles()
    count = len(beats) * BEAT_SYMBOLS

    points = shaped_points(rng, count, shaping).reshape(len(beats), BEAT_SYMBOLS)
    pilots = schedule.pilot[beats] == 1
    points[pilots, 0] = pilot_point(pilot_symbol)

    imp = impairments
    index = np.arange(count, dtype=np.float64)
    phase = imp.phase + imp.frequency * index
    if imp.linewidth:
        phase = phase + np.cumsum(rng.normal(0.0, imp.linewidth, count))
    for at, degrees in imp.steps:
        phase[at:] += degrees
    if imp.pattern:
        phase = phase + np.resize(np.array(imp.pattern, dtype=np.float64), count)
    phase = phase.reshape(len(beats), BEAT_SYMBOLS)
    if imp.alternate:
        sign = np.where(np.arange(len(beats)) % 2 == 0, 1.0, -1.0)
        phase = phase + imp.alternate * sign[:, None]

    received = points * np.exp(1j * np.deg2rad(phase))
    if imp.noise:
        received = received + rng.normal(0.0, imp.noise, received.shape) \
            + 1j * rng.normal(0.0, imp.noise, received.shape)
    flat = received.reshape(-1)
    for at, length, deviation in imp.bursts:
        flat[at:at + length] += rng.normal(0.0, deviation, length) \
            + 1j * rng.normal(0.0, deviation, length)
    eq_i = np.clip(np.round(received.real), -128, 127).astype(np.int64)
    eq_q = np.clip(np.round(received.imag), -128, 127).astype(np.int64)

    stim = Stimulus.idle(cycles)
    stim.dsp_rst_n[:] = schedule.rst_n
    stim.eq_valid[:] = schedule.valid
    stim.eq_pilot[:] = schedule.pilot

    # idle cycles carry noise on the bus so that a missing valid gate shows
    stim.eq_i[:] = rng.integers(-128, 128, (cycles, BEAT_SYMBOLS))
    stim.eq_q[:] = rng.integers(-128, 128, (cycles, BEAT_SYMBOLS))
    stim.eq_i[beats] = eq_i
    stim.eq_q[beats] = eq_q

    transmitted = np.zeros((cycles, BEAT_SYMBOLS), dtype=np.complex128)
    transmitted[beats] = points
    channel_phase = np.zeros((cycles, BEAT_SYMBOLS))
    channel_phase[beats] = phase
    return Stream(stimulus=stim, transmitted=transmitted, phase=channel_phase)


def join_streams(streams):
    parts = [s.stimulus for s in streams]
    stim = Stimulus(**{name: np.concatenate([getattr(p, name) for p in parts])
                       for name in ("dsp_rst_n", "eq_valid", "eq_pilot", "eq_i", "eq_q")})
    return Stream(stimulus=stim,
                  transmitted=np.concatenate([s.transmitted for s in streams]),
                  phase=np.concatenate([s.phase for s in streams]))
