#!/usr/bin/env python3
"""Write the vectors of the run reset_idle, which make check-history-gate adds to the bench's runs.

In every run of the bench, valid input comes back within 14 cycles of the end of each core reset, so the
idle count of the q history's clock gate never starts from a reset and runs on to 16. This run has idle
input of 14, 15, 16, 17 and 40 cycles right after the power-up reset and after four minimum core resets,
each of which cuts off full-scale input. The reference model in model/ writes the expected outputs, as it
does for tests/cases, but the vectors go to the check's own folder: the bench and its runs stay as they are.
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

NAME = "reset_idle"
CORE_LINES = 3600
RESET_LINES = (700, 1400, 2100, 2800)  # the pin goes low on these lines for the minimum length
GAPS = (40, 14, 15, 16, 17)            # idle cycles after the power-up reset, then after each reset above


def first_line_after(pin_low):
    """The first line that the core accepts after a minimum reset whose pin goes low on pin_low."""
    return pin_low + cases.CORE_RESET_MIN + 2


def case_reset_idle():
    rng = random.Random(1012)
    stim = cases.Stimulus(CORE_LINES)
    cases.power_up(stim)
    cases.configure(
        stim, blank=cases.blank_word(12, 40), envelope=cases.envelope_word(0x40, 12), kurtosis=0x0A0,
        channels={0: (1, 24, 1000, cases.rate_inc(cases.OFDM)), 1: (1, 0, 300, 4096)},
    )
    cases.noise(stim, rng, cases.EPOCH_START, stim.core_lines, 200)
    cases.strobes_at_rate(stim, rng, 0, cases.OFDM, 60, stim.core_lines)
    cases.strobes_at_rate(stim, rng, 1, cases.EVERY_CYCLE, 60, stim.core_lines)

    starts = [cases.EPOCH_START] + [first_line_after(line) for line in RESET_LINES]
    for pin_low in RESET_LINES:
        # full-scale input up to the reset, so that the history holds large q when it starts
        for k in range(pin_low - 20, pin_low + cases.CORE_RESET_MIN):
            stim.samples(k, [rng.choice((-2048, 2047)) for _ in range(4)], 1)
        stim.core_reset(pin_low, cases.CORE_RESET_MIN)
    for start, gap in zip(starts, GAPS):
        for k in range(start, start + gap):
            stim.adc_valid[k] = 0
            stim.adc_data[k] = rng.getrandbits(48)
    cases.ring_at_core(stim, 400)
    stim.read(cases.reg.STATUS)

    stim.expect("five epochs", lambda r: len(r.core.epochs) == 1 + len(RESET_LINES))
    stim.expect("every epoch starts on the line after its gap's first", lambda r: [
        epoch.start_line for epoch in r.core.epochs] == starts)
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

    stim = case_reset_idle()
    block, core_out, ring_out = cases.simulate(stim)
    entries, _ = event_entries(stim, block, core_out)
    result = cases.Result(stim, block, core_out, ring_out, entries)
    for text, check in stim.expectations:
        if not check(result):
            print(f"make_history_gate_case: FAIL, {NAME}: {text}")
            return 1
    parts, status = cases.run_parts(NAME, result)
    write_case(os.path.join(args.out, NAME), stim, core_out, ring_out, entries, parts, status)
    print(f"make_history_gate_case: {NAME}, {stim.core_lines} core lines, idle gaps {', '.join(map(str, GAPS))} "
          f"after the resets, in {os.path.join(args.out, NAME)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
