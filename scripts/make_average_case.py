#!/usr/bin/env python3
"""Write the vectors of the run average_track, which make check-average replays.

The input holds one amplitude of 400 or 401 in every sample, with random signs, so the sliding power moves by
a few steps around its mean. RATIO is 16, which puts the threshold at the whole part of the average, and the
IIR shift is 9. The partial powers then sit within a few units of the threshold in most cycles, and a change
of the average's whole part by one moves flags. Guard and hold-off are 0, so every flag blanks its own
sample only and each moved flag reaches blk_data. The reference model in model/ writes the expected outputs,
as it does for tests/cases, but the vectors go to the check's own folder.
"""
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases as cases  # noqa: E402
from events import event_entries  # noqa: E402
from vectors import write_case  # noqa: E402

NAME = "average_track"
CORE_LINES = 4000
AMPLITUDES = (400, 401)
RATIO = 16
IIR_SHIFT = 9
NEAR = 8              # partial power within this many units of the threshold
NEAR_CYCLES = 1000    # cycles with a partial power that near, at least


def near_cycles(result):
    """Armed cycles in which some partial power is within NEAR of the threshold."""
    envelope = result.core.epochs[0].envelope
    count = 0
    for i in range(envelope.load_cycle + 2, len(envelope.flags)):
        threshold = envelope.threshold[i]
        if any(abs(16 * power - threshold) <= 16 * NEAR for power in envelope.sums[i]):
            count += 1
    return count


def case_average_track():
    rng = random.Random(1016)
    stim = cases.Stimulus(CORE_LINES)
    cases.power_up(stim)
    cases.configure(
        stim, blank=cases.blank_word(0, 0), envelope=cases.envelope_word(RATIO, IIR_SHIFT), kurtosis=0x0A0,
        channels={0: (1, 24, 1000, cases.rate_inc(cases.OFDM))},
    )
    for k in range(cases.EPOCH_START, stim.core_lines):
        stim.samples(k, [rng.choice((-1, 1)) * rng.choice(AMPLITUDES) for _ in range(4)], 1)
    cases.strobes_at_rate(stim, rng, 0, cases.OFDM, 60, stim.core_lines)
    cases.ring_at_core(stim, 400)
    stim.read(cases.reg.STATUS)

    stim.expect("a single epoch with continuous samples", lambda r: len(r.core.epochs) == 1)
    stim.expect(f"partial powers within {NEAR} of the threshold in {NEAR_CYCLES} cycles or more",
                lambda r: near_cycles(r) >= NEAR_CYCLES)
    return stim


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder that receives the run's folder")
    parser.add_argument("--period-ps", type=int, default=941, choices=sorted(cases.CORE_CLOCK_HZ),
                        help="core period of the speed grade")
    parser.add_argument("--channels", type=int, default=os.environ.get("NUM_CHANNELS"),
                        help="channel count of the level (default: NUM_CHANNELS of the environment)")
    args = parser.parse_args()
    if args.channels is None:
        parser.error("no --channels and no NUM_CHANNELS in the environment")
    cases.use_level(args.period_ps, args.channels)

    stim = case_average_track()
    block, core_out, ring_out = cases.simulate(stim)
    entries, _ = event_entries(stim, block, core_out)
    result = cases.Result(stim, block, core_out, ring_out, entries)
    for text, check in stim.expectations:
        if not check(result):
            print(f"make_average_case: FAIL, {NAME}: {text}")
            return 1
    parts, status = cases.run_parts(NAME, result)
    write_case(os.path.join(args.out, NAME), stim, core_out, ring_out, entries, parts, status)
    print(f"make_average_case: {NAME}, {stim.core_lines} core lines, {near_cycles(result)} cycles with a partial "
          f"power within {NEAR} of the threshold, in {os.path.join(args.out, NAME)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
