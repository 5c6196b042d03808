# -----------------------------------------------------------------------------
# test_model.py: unit checks of the Kemmerer-CPR reference model
# -----------------------------------------------------------------------------

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import channel
import cpr_model
import gen_cases
from cpr_model import (LANES, PILOT_HORIZON, REG_ACQ_GAIN, ROTATIONS, STAGE_DM, STAGE_LANE_OUT,
                       STAGE_SCAN, WINDOW_DELAY, CprModel, lane_interp, lane_step,
                       measure_loop_latency, spine_quadrants, wrap1024)


def degrees(value):
    return int(round(value * 4096 / 360))


def lane_neighbours(estimates):
    """Left and right estimates of a run of consecutive valid beats."""
    flat = estimates.ravel()
    left = np.concatenate([flat[:1], flat[:-1]])
    right = np.concatenate([flat[1:], flat[-1:]])
    return left.reshape(estimates.shape), right.reshape(estimates.shape)


def unwrapped_phases(estimates):
    left, right = lane_neighbours(estimates)
    steps = lane_step(estimates, left)
    psi = lane_interp(estimates, left, right)
    carry = 0
    phases = []
    for beat in range(len(estimates)):
        quadrant, carry = spine_quadrants(carry, steps[beat])
        phases.append((psi[beat] + 1024 * quadrant[:, None]).ravel() % 4096)
    return np.array(phases)


# -----------------------------------------------------------------------------
# Interpolation
# -----------------------------------------------------------------------------

def test_noiseless_ramp_lands_on_the_ramp():
    slope = 8
    start = 300
    beats = 12
    position = np.arange(beats * 32).reshape(beats, 32)
    ramp = start + slope * position
    centre = start + slope * (np.arange(beats * LANES).reshape(beats, LANES) * 4 + 1.5)
    estimates = wrap1024(centre.astype(np.int64))

    phases = unwrapped_phases(estimates)
    offset = (phases - ramp) % 4096

    # the end beats see their own estimate in place of a missing neighbour
    inner = offset[1:-1]
    assert np.all(inner == inner[0, 0]), offset
    assert inner[0, 0] % 1024 == 0


def test_flat_estimates_stay_flat():
    estimates = np.full((4, LANES), degrees(-20.0), dtype=np.int64)
    phases = unwrapped_phases(estimates)
    assert np.all(phases == degrees(-20.0) % 4096)


# -----------------------------------------------------------------------------
# Quadrant prefix
# -----------------------------------------------------------------------------

def test_prefix_follows_a_rising_residual_through_45_degrees():
    estimates = np.array([42.0, 42.0, 42.0, -42.0, -42.0, -42.0, -42.0, -42.0])
    c = np.array([degrees(d) for d in estimates], dtype=np.int64)
    left = np.concatenate([c[:1], c[:-1]])
    quadrant, carry = spine_quadrants(0, lane_step(c, left))
    assert list(quadrant) == [0, 0, 0, 1, 1, 1, 1, 1]
    assert carry == 1
    lane3 = wrap1024(c[3]) + 1024 * int(quadrant[3])
    assert lane3 == degrees(-42.0) + 1024
    assert abs(lane3 - degrees(48.0)) <= 1


def test_prefix_follows_a_falling_residual_and_wraps_the_carry():
    c = np.array([degrees(d) for d in (-42.0, -42.0, 42.0, 42.0, 42.0, 42.0, 42.0, 42.0)])
    left = np.concatenate([c[:1], c[:-1]])
    quadrant, carry = spine_quadrants(0, lane_step(c, left))
    assert list(quadrant) == [0, 0, 3, 3, 3, 3, 3, 3]
    assert carry == 3


def test_prefix_carries_into_the_next_beat():
    c = np.full(LANES, degrees(-42.0), dtype=np.int64)
    left = np.concatenate([[degrees(42.0)], c[:-1]])
    quadrant, carry = spine_quadrants(2, lane_step(c, left))
    assert list(quadrant) == [3] * LANES
    assert carry == 3


# -----------------------------------------------------------------------------
# Frequency loop
# -----------------------------------------------------------------------------

def test_loop_latency_is_20_cycles():
    assert measure_loop_latency() == 20


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def test_phase_noise_interpolation_beats_flat_phases():
    case = gen_cases.RUNS["phase_noise"]()
    _, lines, trace, stream = gen_cases.run_case(case)
    with_interp = gen_cases.error_by_position(trace, stream, interpolate=True)
    flat = gen_cases.error_by_position(trace, stream, interpolate=False)
    print("\n".join(lines))
    assert with_interp.mean() < flat.mean()
    edges = [4 * lane + i for lane in range(LANES) for i in (0, 3)]
    assert with_interp[edges].mean() < flat[edges].mean()


def test_every_injected_slip_is_repaired_from_its_start():
    case = gen_cases.PHASES["slips"]()
    _, lines, trace, _ = gen_cases.run_case(case)
    print("\n".join(lines))
    repaired, _ = gen_cases.report_slips(case, trace)
    assert repaired == len(case.slips)
    for index, lane, _ in case.slips:
        slot = gen_cases.slot_of_beat(case, trace, index)
        assert gen_cases.slip_start(trace, slot, lane) == (int(trace.slot["beat"][slot]), lane)


def test_competing_candidate_of_opposite_sign_is_passed_over():
    case = gen_cases.PHASES["slips"]()
    _, _, trace, _ = gen_cases.run_case(case)
    competing = [d for d in trace.decisions
                 if d.error == 1 and d.positive and d.negative and d.positive[0] < d.negative[0]]
    assert competing
    assert all(d.start == d.negative[1] for d in competing)


def test_slips_meet_steps_of_the_other_sign_in_lanes_0_and_7():
    case = gen_cases.PHASES["slips"]()
    _, _, trace, _ = gen_cases.run_case(case)
    falling = [d for d in trace.decisions if d.error == 1 and d.positive and d.negative]

    # a rising step into lane 0 below the slip's rank
    assert any(d.positive[1][1] == 0 and d.positive[0] < d.negative[0] for d in falling)

    # a later beat with no transition of u < 0 and a rising step into lane 7
    slot_of = {int(b): s for s, b in enumerate(trace.slot["beat"]) if b >= 0}
    unwrapped = trace.slot["unwrapped"]
    rank = trace.slot["rank"]

    def quiet_after(decision):
        for beat in range(decision.negative[1][0] + 1, decision.beat):
            slot = slot_of[beat]
            if (unwrapped[slot] >= 0).all() and rank[slot, 7] < decision.negative[0]:
                return True
        return False

    assert any(quiet_after(d) for d in falling)


def test_half_turn_tie_in_one_beat_takes_the_earlier_candidate():
    case = gen_cases.PHASES["slips"]()
    _, _, trace, _ = gen_cases.run_case(case)
    ties = [d for d in trace.decisions
            if d.error == 2 and d.positive and d.negative and d.positive[0] == d.negative[0]
            and d.positive[1][0] == d.negative[1][0]]
    assert ties
    assert all(d.start == min(d.positive[1], d.negative[1]) for d in ties)


def poor_fit_decision(trace):
    slips = [d for d in trace.decisions if d.error]
    assert len(slips) == 1
    return slips[0]


def test_poor_fit_outranks_a_step_of_lesser_ambiguity():
    case = gen_cases.PHASES["poor_fit"]()
    _, lines, trace, _ = gen_cases.run_case(case)
    print("\n".join(lines))
    repaired, _ = gen_cases.report_slips(case, trace)
    assert repaired == 1

    decision = poor_fit_decision(trace)
    slot_of = {int(b): s for s, b in enumerate(trace.slot["beat"]) if b >= 0}
    genuine = (70, 0)
    view = {name: {position: int(trace.slot[name][slot_of[position[0]], position[1]])
                   for position in (genuine, decision.start)}
            for name in ("unwrapped", "ambiguity", "metric", "rank")}
    assert decision.start != genuine
    assert (view["unwrapped"][genuine] >= 0) == (view["unwrapped"][decision.start] >= 0)
    assert view["ambiguity"][genuine] < view["ambiguity"][decision.start]
    assert view["metric"][genuine] < view["metric"][decision.start]
    assert view["rank"][decision.start] < view["rank"][genuine]


def test_poor_fit_is_missed_on_ambiguity_alone(monkeypatch):
    # every metric shifted right by 11 is 0
    monkeypatch.setattr(cpr_model, "METRIC_SHIFT", 11)
    case = gen_cases.PHASES["poor_fit"]()
    _, _, trace, _ = gen_cases.run_case(case)
    repaired, _ = gen_cases.report_slips(case, trace)
    assert repaired == 0
    assert poor_fit_decision(trace).start == (70, 0)


def test_ring_edge_puts_middle_ring_symbols_at_the_region_edge():
    case = gen_cases.PHASES["ring_edge"]()
    _, _, trace, _ = gen_cases.run_case(case)
    beats = np.flatnonzero(trace.slot["beat"] >= 0)
    theta_d = trace.slot["theta_d"][beats].reshape(-1, LANES, 4)[:, :, 0]
    ring = trace.slot["ring"][beats].reshape(-1, LANES, 4)[:, :, 0]
    best = trace.slot["best"][beats]

    # Offset of symbol 0 from the middle point of ring 5 in the lane's rotation.
    # The point's region ends at 209, and its last 64-wide band starts at 175.
    offset = wrap1024(theta_d - ROTATIONS[best] - 512)
    edge = (ring == 5) & (offset >= 175) & (offset <= 209)
    assert edge.sum() >= 8 * LANES


RING_EDGE_SWEEPS = {"ring_edge_even": (0, 2), "ring_edge_odd": (1, 3)}

# Ring 5's middle point owns |u| <= INNER about each rotation, and the inner
# test of lane_bps_score reads its last FINE LSB apart from the coarse bands.
MIDDLE_SPACING = cpr_model.RING_POINTS[5][1] - cpr_model.RING_POINTS[5][0]
INNER = (MIDDLE_SPACING - 1) // 2
ROTATION_PERIOD = len(ROTATIONS) // (len(ROTATIONS) & -len(ROTATIONS))
FINE = 2 * INNER % (1024 * ROTATION_PERIOD // len(ROTATIONS))


def middle_edge(candidates, rotation):
    """Ring 5 symbols in the fine sub-band of the middle region of a rotation."""
    ring5 = (((candidates[..., 0] - candidates[..., 1]) % 1024 == MIDDLE_SPACING)
             & ((candidates[..., 1] - candidates[..., 2]) % 1024 == MIDDLE_SPACING))
    offset = (candidates[..., 1] - ROTATIONS[rotation]) % 1024
    return ring5 & (offset >= INNER - FINE) & (offset <= INNER)


@pytest.mark.parametrize("name", sorted(RING_EDGE_SWEEPS))
def test_ring_edge_sweep_puts_middle_ring_symbols_at_the_region_edge(name):
    assert name in gen_cases.RUN_PHASES["heavy_noise"]
    _, _, trace, _ = gen_cases.run_case(gen_cases.PHASES[name]())
    beats = np.flatnonzero(trace.slot["beat"] >= 0)
    candidates = trace.slot["candidates"][beats]
    best = trace.slot["best"][beats]
    for symbol in RING_EDGE_SWEEPS[name]:
        edge = middle_edge(candidates[:, :, symbol], best)
        assert edge.sum() >= 8 * LANES, f"{name}: symbol {symbol}"


@pytest.mark.parametrize("name", sorted(RING_EDGE_SWEEPS))
def test_ring_edge_sweep_shows_the_middle_region_edge_at_dm(name, monkeypatch):
    """Without the fine sub-band for one symbol and one rotation in every lane,
    as the inner test reads with that term held at 0, dm_data changes."""
    case = gen_cases.PHASES[name]()
    exact, _, _, _ = gen_cases.run_case(case)
    scores = cpr_model.lane_scores
    missed = []
    for symbol in RING_EDGE_SWEEPS[name]:
        for rotation in range(len(ROTATIONS)):
            def without_edge(candidates, symbol=symbol, rotation=rotation):
                result = scores(candidates)
                own = candidates[:, :, symbol]
                far = np.abs(wrap1024(own[..., 2] - ROTATIONS[rotation])) >> 2
                result[:, :, symbol, rotation] = np.where(middle_edge(own, rotation),
                                                          np.minimum(far, 63),
                                                          result[:, :, symbol, rotation])
                return result

            monkeypatch.setattr(cpr_model, "lane_scores", without_edge)
            changed, _, _, _ = gen_cases.run_case(case)
            if changed["expect.hex"] == exact["expect.hex"]:
                missed.append((symbol, rotation))
    monkeypatch.setattr(cpr_model, "lane_scores", scores)
    assert not missed


def test_short_dsp_reset_falls_between_scan_and_decision():
    case = gen_cases.RUNS["dsp_reset"]()
    _, _, trace, _ = gen_cases.run_case(case)
    kill = trace.slot["kill"]
    pilots = np.flatnonzero(trace.slot["pilot"])
    assert any(STAGE_SCAN < kill[slot] < STAGE_LANE_OUT for slot in pilots)


def test_relock_writes_acq_gain_alone_and_loses_lock():
    case = gen_cases.RUNS["relock"]()
    _, _, trace, _ = gen_cases.run_case(case)
    last_edge, last_address, _ = max(case.writes)
    assert last_address == REG_ACQ_GAIN
    assert all(edge + 12 <= last_edge for edge, _, _ in case.writes if edge != last_edge)

    losses = [state for _, _, state in trace.lock_changes if state == 0]
    assert len(losses) >= 5
    relocked = [d for d, previous in zip(trace.decisions[1:], trace.decisions)
                if d.first and d.beat - previous.beat <= PILOT_HORIZON]
    assert relocked


def lock_loss_view(trace):
    beat = trace.slot["beat"]
    changes = [(int(beat[slot]), state) for slot, _, state in trace.lock_changes]
    decisions = {d.beat: d for d in trace.decisions}
    return changes, decisions


def test_lock_is_lost_at_one_pilot_and_just_after_another():
    case = gen_cases.RUNS["lock_loss"]()
    _, lines, trace, _ = gen_cases.run_case(case)
    print("\n".join(lines))
    changes, decisions = lock_loss_view(trace)
    assert [b for b, state in changes if state == 0] == [144, 433]
    assert changes[-1][1] == 1
    assert [b for b, state in changes if state == 1 and 144 < b < 432]

    # the loss in the pilot's own beat makes it a first pilot, and the slip
    # before it is left to that pilot's beat
    assert decisions[144].first
    assert decisions[144].start == (144, 0)
    assert decisions[144].negative[1] == (139, 0)
    assert not decisions[96].first

    # the loss one beat after a pilot counts for the next one
    assert not decisions[432].first and decisions[432].error
    assert decisions[432].start != (432, 0)
    assert decisions[480].first


def test_lock_loss_shows_only_with_the_rule(monkeypatch):
    files, _, _, _ = gen_cases.run_case(gen_cases.RUNS["lock_loss"]())
    decide = CprModel._decide

    def without_loss(self, trace, slot, number, last_pilot, lost_lock, qc, candidates):
        return decide(self, trace, slot, number, last_pilot, False, qc, candidates)

    monkeypatch.setattr(CprModel, "_decide", without_loss)
    wrong, _, trace, _ = gen_cases.run_case(gen_cases.RUNS["lock_loss"]())
    _, decisions = lock_loss_view(trace)
    assert not decisions[144].first and decisions[144].start == (139, 0)
    assert files["expect.hex"] != wrong["expect.hex"]
    assert files["ahb.hex"] != wrong["ahb.hex"]


def half_turn(name):
    _, _, trace, _ = gen_cases.run_case(gen_cases.PHASES[name]())
    turns = [d for d in trace.decisions if d.error == 2]
    assert len(turns) == 1 and not turns[0].first
    return turns[0]


def test_half_turn_after_a_rising_residual_starts_at_the_only_candidate():
    decision = half_turn("rising_half_turn")
    assert decision.negative is None and decision.positive is not None
    assert decision.start == decision.positive[1] != (decision.beat, 0)


def test_half_turn_after_a_falling_residual_starts_at_the_only_candidate():
    decision = half_turn("falling_half_turn")
    assert decision.positive is None and decision.negative is not None
    assert decision.start == decision.negative[1] != (decision.beat, 0)


# -----------------------------------------------------------------------------
# Input scale and dm_valid at a reset
# -----------------------------------------------------------------------------

ROTATED_PHASES = {"rotated_grid": "heavy_noise", "rotated_sweep": "acquire"}


@pytest.mark.parametrize("name", sorted(ROTATED_PHASES))
def test_rotated_uniform_grid_is_decided_without_error(name):
    assert name in gen_cases.RUN_PHASES[ROTATED_PHASES[name]]
    case = gen_cases.PHASES[name]()
    assert case.impairments.noise == 0 and not case.impairments.bursts and case.shaping == 0
    _, lines, trace, stream = gen_cases.run_case(case)
    print("\n".join(lines))

    # outer points at every rotation of the input: corners sent, and the
    # channel phase at 45 degrees or through every angle within the dm window
    out = np.flatnonzero(trace.cycle["dm_valid"])
    sent = stream.transmitted[trace.cycle["dm_slot"][out]] / channel.GRID
    assert ((np.abs(sent.real) == 7) & (np.abs(sent.imag) == 7)).sum() >= 100
    phase = stream.phase[trace.cycle["dm_slot"][out]]
    if case.config.loop_enable:
        assert case.impairments.frequency and phase.max() - phase.min() >= 360.0
    else:
        assert np.all(phase == 45.0)

    wrong, total = gen_cases.symbol_errors(trace, stream)
    print(f"{name}: {wrong} of {total} dm symbols wrong")
    assert total >= 9000 and wrong == 0


def test_overload_reaches_the_magnitude_clamp_at_the_output():
    assert "overload" in gen_cases.RUN_PHASES["heavy_noise"]
    _, _, trace, _ = gen_cases.run_case(gen_cases.PHASES["overload"]())
    out = np.flatnonzero(trace.cycle["dm_valid"])
    magnitude = trace.slot["magnitude"][trace.cycle["dm_slot"][out]]

    # 298 is the largest magnitude of x >> 4, which the Cartesian widths of
    # 11 and 13 bits covered
    assert (magnitude == 511).sum() >= 32
    assert ((magnitude > 298) & (magnitude < 511)).sum() >= 100


def test_dm_valid_drops_at_the_edge_that_samples_dsp_rst_n_low():
    case = gen_cases.RUNS["dsp_reset"]()
    _, _, trace, _ = gen_cases.run_case(case)
    rst_n = trace.stimulus.dsp_rst_n
    dm_valid = trace.cycle["dm_valid"]
    assert not dm_valid[rst_n == 0].any()

    # a one-cycle reset while a beat leaves in every cycle: the beat due at the
    # edge that samples it low has passed its window and is not flushed, so
    # only the port's own dsp_rst_n holds it back
    beat, kill = trace.slot["beat"], trace.slot["kill"]
    held = [t for t in np.flatnonzero(rst_n == 0)
            if rst_n[t - 1] and rst_n[t + 1] and dm_valid[t - 40:t].all()
            and beat[t - STAGE_DM] >= WINDOW_DELAY and kill[t - STAGE_DM] > STAGE_DM]
    assert held
    assert all(dm_valid[t + 1:t + 4].sum() == 0 for t in held)


def test_joined_runs_repeat_their_phases():
    for name, phases in gen_cases.RUN_PHASES.items():
        if len(phases) == 1:
            continue
        files, _, _, _ = gen_cases.run_case(gen_cases.RUNS[name]())
        start = 1
        for phase in phases:
            alone, _, _, _ = gen_cases.run_case(gen_cases.PHASES[phase]())
            for file_name in ("stim.hex", "expect.hex"):
                lines = alone[file_name].splitlines()[1:]
                within = files[file_name].splitlines()[start:start + len(lines)]
                # dm_valid drops at the first edge of a phase, which samples
                # dsp_rst_n low, so no beat of the phase before shows there
                assert within == lines, f"{name}: {phase} {file_name}"
            start += len(lines)


def test_vectors_match_the_generator(tmp_path):
    names = list(gen_cases.RUNS)
    gen_cases.write_cases(str(tmp_path), names, quiet=True)
    assert gen_cases.compare(str(tmp_path), names) == []
