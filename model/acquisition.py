# -----------------------------------------------------------------------------
# acquisition.py: frequency offsets that the default gains acquire
# -----------------------------------------------------------------------------

import math

import numpy as np

from channel import Impairments, Schedule, build_stream
from cpr_model import CprModel
from gen_cases import FIRST_BEAT, Config

CYCLES  = 8000
SEEDS   = (11, 22, 33, 44)
NOISES  = (0.0, 1.0)
OFFSETS = np.arange(0.00005, 0.00096, 0.00005)  # rad per symbol
BAUD    = 36e9


def acquired(rad, noise, seed):
    """True when the loop locks on a frequency word within 2% of the offset."""
    schedule = Schedule(CYCLES)
    schedule.traffic(FIRST_BEAT, CYCLES)
    schedule.pilots(32)
    stream = build_stream(schedule, Impairments(frequency=math.degrees(rad), noise=noise), seed)
    model = CprModel(Config())
    summary = model.summary(model.run(stream.stimulus))
    word = summary["frequency"] - (1 << 32) * (summary["frequency"] >= 1 << 31)
    wanted = rad / (2 * math.pi) * (1 << 32)
    return bool(summary["locked"]) and abs(word - wanted) < 0.02 * abs(wanted)


def main():
    print(f"{'rad/symbol':>11} {'MHz':>6}  acquired of {len(SEEDS) * len(NOISES)}")
    for rad in OFFSETS:
        for sign in (1, -1):
            count = sum(acquired(sign * rad, noise, seed) for noise in NOISES for seed in SEEDS)
            print(f"{sign * rad:+11.5f} {sign * rad * BAUD / (2 * math.pi) / 1e6:+6.2f}  {count}", flush=True)


if __name__ == "__main__":
    main()
