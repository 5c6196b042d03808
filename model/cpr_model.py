# -----------------------------------------------------------------------------
# cpr_model.py: bit-exact cycle model of Kemmerer-CPR
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

# B is the RTL package's constant, so that model and RTL never disagree on it
PACKAGE_FILE    = Path(__file__).resolve().parent.parent / "rtl" / "cpr_pkg.sv"
TEST_ROTATIONS  = int(re.search(r"localparam int TEST_ROTATIONS = (\d+);",
                                PACKAGE_FILE.read_text()).group(1))
LANES           = 8
SYMBOLS         = 4
BEAT_SYMBOLS    = LANES * SYMBOLS
WINDOW_DELAY    = 120
PILOT_SPACING   = 16
PILOT_HORIZON   = 64
METRIC_SHIFT    = 2

CORDIC_ANGLES   = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1)
RING_THRESHOLDS = (60, 98, 123, 144, 170, 193, 214, 244)
RING_POINTS     = ((512, 512, 512),
                   (210, 814, 814),
                   (512, 512, 512),
                   (129, 895, 895),
                   (352, 672, 672),
                   (93, 512, 931),
                   (264, 760, 760),
                   (404, 620, 620),
                   (512, 512, 512))

ROTATIONS       = np.array([-512 + (1024 * b) // TEST_ROTATIONS
                            for b in range(TEST_ROTATIONS)], dtype=np.int64)

# top stages (eq port register is stage 0, lane cycle n is stage n + 2)
LANE_OFFSET     = 2
STAGE_DEROTATE  = LANE_OFFSET + 7
STAGE_ADVANCE   = LANE_OFFSET + 3
STAGE_ERROR     = LANE_OFFSET + 14
STAGE_FILTER_A  = LANE_OFFSET + 15
STAGE_RECORD    = LANE_OFFSET + 15
STAGE_SCAN      = LANE_OFFSET + 18
STAGE_QUADRANT  = LANE_OFFSET + 18
STAGE_LANE_OUT  = LANE_OFFSET + 26
STAGE_DECISION  = 30    # places the status change only; status reads allow slack
STAGE_DM        = 32
RESET_DELAY     = 3     # reset copy that clears every register from stage 3 on

# register map
REG_ID          = 0x000
REG_CONTROL     = 0x004
REG_ACQ_GAIN    = 0x008
REG_TRACK_GAIN  = 0x00C
REG_LOCK_CONFIG = 0x010
REG_STATUS      = 0x020
REG_SLIP_COUNT  = 0x024
REG_FREQUENCY   = 0x028
REG_PILOT_COUNT = 0x02C
ID_VALUE        = 0x43505201

RESET_VALUES    = {REG_ID:          ID_VALUE,
                   REG_CONTROL:     0x00000003,
                   REG_ACQ_GAIN:    0x00000E04,
                   REG_TRACK_GAIN:  0x00001105,
                   REG_LOCK_CONFIG: 0x00200800,
                   REG_STATUS:      0,
                   REG_SLIP_COUNT:  0,
                   REG_FREQUENCY:   0,
                   REG_PILOT_COUNT: 0}
WRITE_MASKS     = {REG_CONTROL:     0x00000033,
                   REG_ACQ_GAIN:    0x00001F1F,
                   REG_TRACK_GAIN:  0x00001F1F,
                   REG_LOCK_CONFIG: 0x00FFFFFF}
CONFIG_REGISTERS = (REG_CONTROL, REG_ACQ_GAIN, REG_TRACK_GAIN, REG_LOCK_CONFIG)


# -----------------------------------------------------------------------------
# Angle helpers
# -----------------------------------------------------------------------------

def wrap1024(x):
    return ((x + 512) % 1024) - 512


def wrap4096(x):
    return ((x + 2048) % 4096) - 2048


def step(d):
    return (d >= 512).astype(np.int64) - (d < -512).astype(np.int64) \
        if isinstance(d, np.ndarray) else int(d >= 512) - int(d < -512)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Lane functions
# -----------------------------------------------------------------------------

def lane_polar(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    negative = i < 0
    x = np.where(negative, -16 * i, 16 * i)
    y = np.where(negative, -16 * q, 16 * q)
    z = np.where(negative, 2048, 0)
    for k, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x, y = (np.where(up, x + (y >> k), x - (y >> k)),
                np.where(up, y - (x >> k), y + (x >> k)))
        z = np.where(up, z + angle, z - angle)
    return z % 4096, np.minimum(x >> 3, 511)


def nco_angles(nco_base, nco_freq):
    index = np.arange(SYMBOLS, dtype=np.int64)
    base = np.asarray(nco_base, dtype=np.int64)[..., None]
    return (((base + index * int(nco_freq)) % (1 << 20)) >> 8).reshape(
        base.shape[:-1] + (SYMBOLS,))


def lane_derotate(theta, magnitude, phi):
    theta_d = (theta - phi) % 4096
    ring = np.zeros_like(magnitude)
    for threshold in RING_THRESHOLDS:
        ring += magnitude >= threshold
    return theta_d, ring


def lane_candidates(theta_d, ring):
    alpha = np.array(RING_POINTS, dtype=np.int64)[ring]
    return wrap1024(theta_d[..., None] - alpha)


def lane_phase_error(candidates):
    choice = np.argmin(np.abs(candidates), axis=-1)
    return np.take_along_axis(candidates, choice[..., None], axis=-1)[..., 0]


def lane_scores(candidates):
    distance = np.abs(wrap1024(candidates[..., None, :] - ROTATIONS[:, None]))
    return np.minimum(distance.min(axis=-1) >> 2, 63)


def lane_select(window):
    best = np.argmin(window, axis=-1)
    metric = np.take_along_axis(window, best[..., None], axis=-1)[..., 0]
    return best, metric


def lane_step(c, c_left):
    return step(c - c_left)


def lane_interp(c, c_left, c_right):
    u_left = (c_left - c) + 1024 * step(c - c_left)
    u_right = (c_right - c) - 1024 * step(c_right - c)
    return np.stack([c + ((3 * u_left + 4) >> 3),
                     c + ((u_left + 4) >> 3),
                     c + ((u_right + 4) >> 3),
                     c + ((3 * u_right + 4) >> 3)], axis=-1)


def spine_quadrants(carry, steps):
    quadrants = (carry - np.cumsum(steps)) % 4
    return quadrants, int(quadrants[-1])


def lane_cartesian(magnitude, theta_out):
    x = (np.asarray(magnitude, dtype=np.int64) * 1510) >> 8
    y = np.zeros_like(x)
    z = wrap4096(np.asarray(theta_out, dtype=np.int64))
    fold = (z >= 1024) | (z < -1024)
    x = np.where(fold, -x, x)
    z = np.where(fold, wrap4096(z - 2048), z)
    for k, angle in enumerate(CORDIC_ANGLES):
        up = z >= 0
        x, y = (np.where(up, x - (y >> k), x + (y >> k)),
                np.where(up, y + (x >> k), y - (x >> k)))
        z = np.where(up, z - angle, z + angle)
    return (np.clip((x + 8) >> 4, -127, 127),
            np.clip((y + 8) >> 4, -127, 127))


def received_quadrant(i, q):
    return (int(q < 0) << 1) | (int(i < 0) ^ int(q < 0))


def egress_rotate(i, q, qc):
    return {0: (i, q), 1: (q, -i), 2: (-i, -q), 3: (-q, i)}[qc]


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass
class Config:
    loop_enable:    int = 1
    slip_enable:    int = 1
    pilot_symbol:   int = 0
    kp_acq:         int = RESET_VALUES[REG_ACQ_GAIN] & 31
    ki_acq:         int = (RESET_VALUES[REG_ACQ_GAIN] >> 8) & 31
    kp_trk:         int = RESET_VALUES[REG_TRACK_GAIN] & 31
    ki_trk:         int = (RESET_VALUES[REG_TRACK_GAIN] >> 8) & 31
    lock_threshold: int = RESET_VALUES[REG_LOCK_CONFIG] & 0xFFFF
    lock_count:     int = (RESET_VALUES[REG_LOCK_CONFIG] >> 16) & 0xFF

    def registers(self):
        return {REG_CONTROL:     self.loop_enable | (self.slip_enable << 1)
                                 | (self.pilot_symbol << 4),
                REG_ACQ_GAIN:    self.kp_acq | (self.ki_acq << 8),
                REG_TRACK_GAIN:  self.kp_trk | (self.ki_trk << 8),
                REG_LOCK_CONFIG: self.lock_threshold | (self.lock_count << 16)}

    @classmethod
    def from_registers(cls, values):
        control = values[REG_CONTROL]
        return cls(loop_enable=control & 1,
                   slip_enable=(control >> 1) & 1,
                   pilot_symbol=(control >> 4) & 3,
                   kp_acq=values[REG_ACQ_GAIN] & 31,
                   ki_acq=(values[REG_ACQ_GAIN] >> 8) & 31,
                   kp_trk=values[REG_TRACK_GAIN] & 31,
                   ki_trk=(values[REG_TRACK_GAIN] >> 8) & 31,
                   lock_threshold=values[REG_LOCK_CONFIG] & 0xFFFF,
                   lock_count=(values[REG_LOCK_CONFIG] >> 16) & 0xFF)


# -----------------------------------------------------------------------------
# Stimulus and trace
# -----------------------------------------------------------------------------

@dataclass
class Stimulus:
    dsp_rst_n: np.ndarray
    eq_valid:  np.ndarray
    eq_pilot:  np.ndarray
    eq_i:      np.ndarray
    eq_q:      np.ndarray

    @classmethod
    def idle(cls, cycles):
        return cls(dsp_rst_n=np.ones(cycles, dtype=np.int64),
                   eq_valid=np.zeros(cycles, dtype=np.int64),
                   eq_pilot=np.zeros(cycles, dtype=np.int64),
                   eq_i=np.zeros((cycles, BEAT_SYMBOLS), dtype=np.int64),
                   eq_q=np.zeros((cycles, BEAT_SYMBOLS), dtype=np.int64))

    @property
    def cycles(self):
        return len(self.dsp_rst_n)


@dataclass
class Decision:
    beat:      int
    slot:      int
    cycle:     int
    first:     bool
    received:  int
    error:     int
    qc:        int
    start:     tuple
    positive:  tuple    # (rank, (beat, lane)) of the u >= 0 candidate
    negative:  tuple    # the same for u < 0


@dataclass
class Trace:
    """Values indexed by slot (the cycle a beat enters the eq port register)
    or by cycle (the edge after which a register holds the value)."""
    config:       Config
    stimulus:     Stimulus
    slot:         dict = field(default_factory=dict)
    cycle:        dict = field(default_factory=dict)
    decisions:    list = field(default_factory=list)
    lock_changes: list = field(default_factory=list)
    queues:       dict = field(default_factory=dict)

    def at_stage(self, name, cycle, stage):
        slot = cycle - stage
        if slot < 0 or not self.alive(slot, stage):
            return None
        return self.slot[name][slot]

    def alive(self, slot, stage):
        return bool(self.slot["valid"][slot]) and stage < self.slot["kill"][slot]


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class CprModel:
    def __init__(self, config=None):
        self.config = config or Config()

    def run(self, stimulus):
        trace = Trace(config=self.config, stimulus=stimulus)
        self._ingress(trace)
        self._polar(trace)
        self._loop(trace)
        self._lanes(trace)
        self._slips(trace)
        self._egress(trace)
        self._status(trace)
        return trace

    # ingress and reset distribution

    def _ingress(self, trace):
        stim = trace.stimulus
        cycles = stim.cycles
        rst_n = stim.dsp_rst_n.astype(np.int64)
        valid = (stim.eq_valid & rst_n).astype(np.int64)

        # a low sample at edge e flushes every stage-3-and-later register at
        # e + RESET_DELAY, and a beat also stops where the run ends
        next_low = np.full(cycles + 1, cycles, dtype=np.int64)
        for t in range(cycles - 1, -1, -1):
            next_low[t] = t if rst_n[t] == 0 else next_low[t + 1]
        slots = np.arange(cycles)
        kill = np.minimum(next_low[np.minimum(slots + 1, cycles)] + RESET_DELAY, cycles) - slots

        epoch = np.cumsum(rst_n == 0)
        trace.slot["valid"] = valid
        trace.slot["kill"] = kill
        trace.slot["epoch"] = epoch
        trace.slot["pilot"] = stim.eq_pilot.astype(np.int64) & valid

    def _reset_copy(self, trace, cycle, delay):
        index = cycle - delay
        if index < 0:
            return 0
        return int(trace.stimulus.dsp_rst_n[index])

    # polar conversion

    def _polar(self, trace):
        stim = trace.stimulus
        theta, magnitude = lane_polar(stim.eq_i, stim.eq_q)
        trace.slot["theta"] = theta
        trace.slot["magnitude"] = magnitude

    # frequency loop, one clk_dsp edge at a time

    def _loop(self, trace):
        cfg = self.config
        stim = trace.stimulus
        cycles = stim.cycles
        valid = trace.slot["valid"]
        kill = trace.slot["kill"]

        def alive(slot, stage):
            return slot >= 0 and valid[slot] and stage < kill[slot]

        theta = trace.slot["theta"].reshape(cycles, LANES, SYMBOLS)
        magnitude = trace.slot["magnitude"].reshape(cycles, LANES, SYMBOLS)
        theta_d = np.zeros_like(theta)
        ring = np.zeros_like(theta)
        candidates = np.zeros(theta.shape + (3,), dtype=np.int64)
        pd_sum = np.zeros((cycles, LANES), dtype=np.int64)
        error = np.zeros(cycles, dtype=np.int64)

        names = ("P", "f", "p_a", "i_a", "p_b", "locked", "lock_run",
                 "nco_freq_base", "nco_freq_pipe", "nco_freq")
        regs = {name: np.zeros(cycles, dtype=np.int64) for name in names}
        for name in ("nco_base_base", "nco_base_pipe", "nco_base"):
            regs[name] = np.zeros((cycles, LANES), dtype=np.int64)

        P = f = p_a = i_a = p_b = 0
        locked = lock_run = 0
        base_reg = np.zeros(LANES, dtype=np.int64)
        base_pipe = np.zeros(LANES, dtype=np.int64)
        base_lane = np.zeros(LANES, dtype=np.int64)
        freq_reg = freq_pipe = freq_lane = 0
        lanes4 = 4 * np.arange(LANES, dtype=np.int64)
        mask32 = (1 << 32) - 1

        for t in range(cycles):

            # derotation and phase detector of the beat at lane cycle 7
            slot = t - STAGE_DEROTATE
            if alive(slot, STAGE_DEROTATE):
                phi = nco_angles(base_lane, freq_lane)
                theta_d[slot], ring[slot] = lane_derotate(theta[slot], magnitude[slot], phi)
                candidates[slot] = lane_candidates(theta_d[slot], ring[slot])
                pd_sum[slot] = lane_phase_error(candidates[slot]).sum(axis=-1)
                error[slot] = pd_sum[slot].sum()

            # stage A: gains and lock detector
            slot = t - STAGE_FILTER_A
            if alive(slot, STAGE_FILTER_A):
                e = int(error[slot])
                kp, ki = (cfg.kp_trk, cfg.ki_trk) if locked else (cfg.kp_acq, cfg.ki_acq)
                new_p_a = ((e << 15) >> kp) if cfg.loop_enable else 0
                new_i_a = ((e << 15) >> ki) if cfg.loop_enable else 0
                disagree = (abs(e) >= cfg.lock_threshold) if locked \
                    else (abs(e) < cfg.lock_threshold)
                new_locked = locked
                if not disagree:
                    new_run = 0
                elif lock_run + 1 >= max(cfg.lock_count, 1):
                    new_run = 0
                    new_locked = 1 - locked
                    trace.lock_changes.append((slot, t, new_locked))
                else:
                    new_run = lock_run + 1
            else:
                new_p_a = new_i_a = 0
                new_locked, new_run = locked, lock_run

            # stage B, NCO, base angles and their pipeline
            new_f = signed(f + i_a, 32)
            new_p_b = p_a
            advance = alive(t - 1 - STAGE_ADVANCE, STAGE_ADVANCE)
            new_P = (P + (32 * f if advance else 0) + p_b) & mask32
            new_base = (((P + lanes4 * f) & mask32) >> 12)
            new_freq = (f & mask32) >> 12

            base_lane, freq_lane = base_pipe, freq_pipe
            base_pipe, freq_pipe = base_reg, freq_reg
            base_reg, freq_reg = new_base, new_freq
            P, f, p_a, i_a, p_b = new_P, new_f, new_p_a, new_i_a, new_p_b
            locked, lock_run = new_locked, new_run

            if self._reset_copy(trace, t, RESET_DELAY) == 0:
                P = f = p_a = i_a = p_b = 0
                locked = lock_run = 0
                base_reg = np.zeros(LANES, dtype=np.int64)
                base_pipe = np.zeros(LANES, dtype=np.int64)
                base_lane = np.zeros(LANES, dtype=np.int64)
                freq_reg = freq_pipe = freq_lane = 0

            regs["P"][t], regs["f"][t] = P, f
            regs["p_a"][t], regs["i_a"][t], regs["p_b"][t] = p_a, i_a, p_b
            regs["locked"][t], regs["lock_run"][t] = locked, lock_run
            regs["nco_base_base"][t], regs["nco_freq_base"][t] = base_reg, freq_reg
            regs["nco_base_pipe"][t], regs["nco_freq_pipe"][t] = base_pipe, freq_pipe
            regs["nco_base"][t], regs["nco_freq"][t] = base_lane, freq_lane

        trace.cycle.update(regs)
        trace.slot["theta_d"] = theta_d.reshape(cycles, BEAT_SYMBOLS)
        trace.slot["ring"] = ring.reshape(cycles, BEAT_SYMBOLS)
        trace.slot["candidates"] = candidates
        trace.slot["pd_sum"] = pd_sum
        trace.slot["error"] = error

    # blind phase search, unwrap, interpolation and output

    def _lanes(self, trace):
        cycles = trace.stimulus.cycles
        valid = trace.slot["valid"]
        candidates = trace.slot["candidates"]

        scores = lane_scores(candidates)
        sums = scores.sum(axis=2) * valid[:, None, None]

        left = np.zeros_like(sums)
        right = np.zeros_like(sums)
        left[:, 1:] = sums[:, :-1]
        left[1:, 0] = sums[:-1, LANES - 1]
        right[:, :-1] = sums[:, 1:]
        right[:-1, LANES - 1] = sums[1:, 0]
        window = left + sums + right
        best, metric = lane_select(window)
        estimate = ROTATIONS[best]

        previous_valid = np.concatenate([[0], valid[:-1]])
        next_valid = np.concatenate([valid[1:], [0]])
        c_left = np.zeros_like(estimate)
        c_right = np.zeros_like(estimate)
        c_left[:, 1:] = estimate[:, :-1]
        c_left[1:, 0] = estimate[:-1, LANES - 1]
        c_left[:, 0] = np.where(previous_valid == 1, c_left[:, 0], estimate[:, 0])
        c_right[:, :-1] = estimate[:, 1:]
        c_right[:-1, LANES - 1] = estimate[1:, 0]
        c_right[:, LANES - 1] = np.where(next_valid == 1, c_right[:, LANES - 1],
                                         estimate[:, LANES - 1])

        steps = lane_step(estimate, c_left) * valid[:, None]
        psi = lane_interp(estimate, c_left, c_right)

        # quadrant carry, reset with the loop state
        quadrant = np.zeros((cycles, LANES), dtype=np.int64)
        carry = 0
        epoch = trace.slot["epoch"]
        kill = trace.slot["kill"]
        current_epoch = -1
        for slot in np.flatnonzero(valid):
            if epoch[slot] != current_epoch:
                carry = 0
                current_epoch = epoch[slot]
            if STAGE_QUADRANT >= kill[slot]:
                continue
            quadrant[slot], carry = spine_quadrants(carry, steps[slot])

        theta_d = trace.slot["theta_d"]
        theta_out = (theta_d - psi.reshape(cycles, BEAT_SYMBOLS)
                     - 1024 * np.repeat(quadrant, SYMBOLS, axis=1)) % 4096
        out_i, out_q = lane_cartesian(trace.slot["magnitude"], theta_out)

        trace.slot.update(scores_sum=sums, window=window, best=best, metric=metric,
                          estimate=estimate, c_left=c_left, c_right=c_right,
                          steps=steps, psi=psi.reshape(cycles, BEAT_SYMBOLS),
                          quadrant=quadrant, theta_out=theta_out,
                          out_i=out_i, out_q=out_q,
                          record=(best << 11) | metric)

        # lane ports as seen after each edge
        rec_valid = np.zeros((cycles, LANES), dtype=np.int64)
        rec_data = np.zeros((cycles, LANES), dtype=np.int64)
        for t in range(STAGE_RECORD, cycles):
            slot = t - STAGE_RECORD
            if trace.alive(slot, STAGE_RECORD):
                rec_valid[t] = 1
                rec_data[t] = trace.slot["record"][slot]
        trace.cycle["rec_valid"] = rec_valid
        trace.cycle["rec_data"] = rec_data

    # record scan, pilots and slip decisions

    def _slips(self, trace):
        cfg = self.config
        valid = trace.slot["valid"]
        kill = trace.slot["kill"]
        epoch = trace.slot["epoch"]
        pilot = trace.slot["pilot"]
        rotation = ROTATIONS[trace.slot["best"]]
        metric = trace.slot["metric"]
        lock_loss_slots = {slot for slot, _, state in trace.lock_changes if state == 0}

        beat_number = np.full(len(valid), -1, dtype=np.int64)
        ambiguity = np.zeros((len(valid), LANES), dtype=np.int64)
        rank = np.zeros((len(valid), LANES), dtype=np.int64)
        unwrapped = np.zeros((len(valid), LANES), dtype=np.int64)
        trace.decisions = []
        queues = {}
        current_epoch = -1

        for slot in np.flatnonzero(valid):
            if epoch[slot] != current_epoch:
                current_epoch = epoch[slot]
                number = 0
                previous = int(ROTATIONS[TEST_ROTATIONS // 2])
                candidates = {0: None, 1: None}
                last_pilot = None
                lost_lock = False
                qc = 0
                queue = queues.setdefault(current_epoch, [])
            if STAGE_SCAN >= kill[slot]:
                continue
            beat_number[slot] = number
            if slot in lock_loss_slots:
                lost_lock = True
            accepted = (pilot[slot] and cfg.slip_enable
                        and (last_pilot is None or number - last_pilot >= PILOT_SPACING))

            for lane in range(LANES):
                if lane == 1 and accepted:
                    candidates = {0: None, 1: None}
                d = int(rotation[slot, lane]) - previous
                u = d - 1024 * step(d)
                amb = 512 - abs(u)
                position_rank = amb - (int(metric[slot, lane]) >> METRIC_SHIFT)
                unwrapped[slot, lane] = u
                ambiguity[slot, lane] = amb
                rank[slot, lane] = position_rank
                previous = int(rotation[slot, lane])
                sign = 0 if u >= 0 else 1
                if candidates[sign] is None or position_rank < candidates[sign][0]:
                    candidates[sign] = (position_rank, (number, lane))

                if lane == 0 and accepted and STAGE_DECISION < kill[slot]:
                    decision = self._decide(trace, slot, number, last_pilot, lost_lock,
                                            qc, candidates)
                    trace.decisions.append(decision)
                    if decision.qc != qc or decision.first:
                        queue.append((decision.start, decision.qc))
                    qc = decision.qc
                    last_pilot = number
                    lost_lock = False
            number += 1

        trace.slot["beat"] = beat_number
        trace.slot["ambiguity"] = ambiguity
        trace.slot["rank"] = rank
        trace.slot["unwrapped"] = unwrapped
        trace.queues = queues

    def _decide(self, trace, slot, number, last_pilot, lost_lock, qc, candidates):
        cfg = self.config
        received = received_quadrant(int(trace.slot["out_i"][slot, 0]),
                                     int(trace.slot["out_q"][slot, 0]))
        first = last_pilot is None or number - last_pilot > PILOT_HORIZON or lost_lock
        if first:
            error = 0
            new_qc = (received - cfg.pilot_symbol) % 4
            start = (number, 0)
        else:
            error = (received - cfg.pilot_symbol - qc) % 4
            new_qc = (qc + error) % 4
            if error == 1:
                chosen = candidates[1]
            elif error == 3:
                chosen = candidates[0]
            elif error == 2:
                options = [c for c in (candidates[0], candidates[1]) if c is not None]
                chosen = min(options, key=lambda c: (c[0], c[1])) if options else None
            else:
                chosen = None
            start = chosen[1] if (error and chosen) else (number, 0)
        return Decision(beat=number, slot=int(slot), cycle=int(slot) + STAGE_DECISION,
                        first=first, received=received, error=error, qc=new_qc,
                        start=start, positive=candidates[0], negative=candidates[1])

    # window, egress and dm port

    def _egress(self, trace):
        cycles = trace.stimulus.cycles
        rst_n = trace.stimulus.dsp_rst_n
        beat = trace.slot["beat"]
        epoch = trace.slot["epoch"]
        kill = trace.slot["kill"]

        qc_map = np.zeros((cycles, LANES), dtype=np.int64)
        for slot in np.flatnonzero(beat >= 0):
            queue = trace.queues.get(epoch[slot], [])
            for lane in range(LANES):
                for start, qc in queue:
                    if start <= (int(beat[slot]), lane):
                        qc_map[slot, lane] = qc
        trace.slot["qc"] = qc_map

        slot_of = {}
        for slot in np.flatnonzero(beat >= 0):
            slot_of[(int(epoch[slot]), int(beat[slot]))] = slot

        dm_valid = np.zeros(cycles, dtype=np.int64)
        dm_pilot = np.zeros(cycles, dtype=np.int64)
        dm_i = np.zeros((cycles, BEAT_SYMBOLS), dtype=np.int64)
        dm_q = np.zeros((cycles, BEAT_SYMBOLS), dtype=np.int64)
        dm_slot = np.full(cycles, -1, dtype=np.int64)
        out_i = trace.slot["out_i"]
        out_q = trace.slot["out_q"]
        pilot = trace.slot["pilot"]

        for writer in np.flatnonzero(beat >= WINDOW_DELAY):
            t = writer + STAGE_DM
            if t >= cycles or STAGE_DM >= kill[writer]:
                continue

            # dm_valid drops at the edge that samples dsp_rst_n low (the port
            # itself) and stays low until the flush reaches egress
            if min(rst_n[t], rst_n[t - 1], rst_n[t - 2], rst_n[t - 3]) == 0:
                continue

            source = slot_of[(int(epoch[writer]), int(beat[writer]) - WINDOW_DELAY)]
            dm_valid[t] = 1
            dm_slot[t] = source
            dm_pilot[t] = pilot[source]
            for lane in range(LANES):
                for i in range(SYMBOLS):
                    s = SYMBOLS * lane + i
                    dm_i[t, s], dm_q[t, s] = egress_rotate(
                        int(out_i[source, s]), int(out_q[source, s]), int(qc_map[source, lane]))

        trace.cycle.update(dm_valid=dm_valid, dm_pilot=dm_pilot, dm_i=dm_i, dm_q=dm_q,
                           dm_slot=dm_slot)

    # status values in the clk_dsp domain

    def _status(self, trace):
        cycles = trace.stimulus.cycles
        qc = np.zeros(cycles, dtype=np.int64)
        qc_valid = np.zeros(cycles, dtype=np.int64)
        slips = np.zeros(cycles, dtype=np.int64)
        pilots = np.zeros(cycles, dtype=np.int64)
        state = {"qc": 0, "qc_valid": 0, "slips": 0, "pilots": 0}
        pending = sorted(trace.decisions, key=lambda d: d.cycle)
        for t in range(cycles):
            while pending and pending[0].cycle == t:
                decision = pending.pop(0)
                state["qc"] = decision.qc
                state["qc_valid"] = 1
                state["pilots"] = min(state["pilots"] + 1, 0xFFFF)
                if decision.error:
                    state["slips"] = min(state["slips"] + 1, 0xFFFF)
            if self._reset_copy(trace, t, RESET_DELAY) == 0:
                state = {"qc": 0, "qc_valid": 0, "slips": 0, "pilots": 0}
            qc[t], qc_valid[t] = state["qc"], state["qc_valid"]
            slips[t], pilots[t] = state["slips"], state["pilots"]

        trace.cycle["status"] = trace.cycle["locked"] | (qc_valid << 1) | (qc << 4)
        trace.cycle["slip_count"] = slips
        trace.cycle["pilot_count"] = pilots
        trace.cycle["frequency"] = trace.cycle["f"] & 0xFFFFFFFF

    # summary

    def summary(self, trace):
        valid = trace.slot["valid"]
        last = trace.stimulus.cycles - 1
        slips = [d for d in trace.decisions if d.error]
        return {"beats":       int(valid.sum()),
                "pilots":      int(trace.slot["pilot"].sum()),
                "accepted":    len(trace.decisions),
                "slips":       len(slips),
                "dm_beats":    int(trace.cycle["dm_valid"].sum()),
                "locked":      int(trace.cycle["locked"][last]),
                "status":      int(trace.cycle["status"][last]),
                "slip_count":  int(trace.cycle["slip_count"][last]),
                "frequency":   int(trace.cycle["frequency"][last]),
                "pilot_count": int(trace.cycle["pilot_count"][last])}


# -----------------------------------------------------------------------------
# Loop latency
# -----------------------------------------------------------------------------

def measure_loop_latency():
    stim = Stimulus.idle(80)
    stim.dsp_rst_n[:8] = 0
    entry = 20
    stim.eq_valid[entry] = 1
    stim.eq_i[entry] = 56
    stim.eq_q[entry] = 32
    trace = CprModel(Config(kp_acq=0, ki_acq=31)).run(stim)
    changed = np.flatnonzero(trace.cycle["nco_base"][:, 0] != 0)
    return int(changed[0]) - (entry + LANE_OFFSET)


# -----------------------------------------------------------------------------
# Cycle view
# -----------------------------------------------------------------------------

SLOT_VIEWS = ((0,                             "port",        ("valid", "pilot")),
              (STAGE_DEROTATE,                "derotated",   ("theta_d", "ring")),
              (LANE_OFFSET + 11,              "pd_sum",      ("pd_sum",)),
              (STAGE_ERROR,                   "error",       ("error",)),
              (STAGE_RECORD,                  "estimate",    ("best", "metric", "estimate")),
              (LANE_OFFSET + 17,              "step",        ("c_left", "c_right", "steps")),
              (LANE_OFFSET + 18,              "fine phase",  ("psi",)),
              (STAGE_QUADRANT + 1,            "quadrant",    ("quadrant",)),
              (LANE_OFFSET + 20,              "out angle",   ("theta_out",)),
              (STAGE_LANE_OUT,                "lane out",    ("out_i", "out_q")),
              (STAGE_SCAN,                    "scan",        ("beat", "unwrapped", "ambiguity", "rank")))

CYCLE_VIEWS = ("P", "f", "p_a", "i_a", "p_b", "locked", "lock_run", "nco_base",
               "nco_freq", "dm_valid", "dm_slot", "status", "slip_count", "pilot_count")


def describe_cycle(trace, cycle):
    """Register contents after edge `cycle`, stage by stage."""
    stim = trace.stimulus
    lines = [f"cycle {cycle}: dsp_rst_n {stim.dsp_rst_n[cycle]} eq_valid {stim.eq_valid[cycle]} "
             f"eq_pilot {stim.eq_pilot[cycle]}"]
    for name in CYCLE_VIEWS:
        lines.append(f"  {name:12s} {trace.cycle[name][cycle]}")
    for stage, label, names in SLOT_VIEWS:
        beat = trace.at_stage("beat", cycle, stage)
        if beat is None:
            lines.append(f"  stage {stage:2d} {label:11s} empty")
            continue
        lines.append(f"  stage {stage:2d} {label:11s} slot {cycle - stage} beat {beat}")
        for name in names:
            lines.append(f"    {name:10s} {trace.at_stage(name, cycle, stage)}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Kemmerer-CPR reference model")
    parser.add_argument("--latency", action="store_true",
                        help="print the frequency loop latency in clk_dsp cycles")
    parser.add_argument("--run", help="run of the verification plan to show")
    parser.add_argument("--cycle", type=int, nargs="*", default=[],
                        help="cycles of --run to show stage by stage")
    args = parser.parse_args()
    if args.latency:
        print(f"frequency loop latency {measure_loop_latency()} cycles")
        return 0
    if args.run:
        import gen_cases
        case = gen_cases.RUNS[args.run]()
        _, lines, trace, _ = gen_cases.run_case(case)
        print("\n".join(lines))
        for cycle in args.cycle:
            print(describe_cycle(trace, cycle))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
