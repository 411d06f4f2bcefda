#!/usr/bin/env python3
"""Write the vectors of the run read_setup_load, which make check-map-clock adds to the bench's runs.

Channel 5 reads its map word in the cycles with n mod 16 = 14 and sets the read up in the cycle before. Two
commits move its delay by two words, one loading in a cycle with n mod 16 = 12 and one in the set-up cycle, so
the new delay reaches the read set-up in one and misses it in the other. In each case an impulse is placed in the word that the set-up cycle's delay reads and
none in the word two away, which the other delay would need. A read that takes its address or its tag from
any other cycle then shows as marks in the wrong channel samples. The reference model in model/ writes the
expected outputs, as for tests/cases, and the vectors go to the check's own folder.
"""
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases as cases  # noqa: E402
import registers as reg  # noqa: E402
from events import event_entries  # noqa: E402
from vectors import write_case  # noqa: E402

NAME = "read_setup_load"
CORE_LINES = 6000
CHANNEL = 5
READ_SETUP = CHANNEL + 8                   # n mod 16 of the cycle before the read slot
DELAYS = (600, 536, 600)                   # pairs; each step moves the read by two words
LOADS = ((1500, READ_SETUP - 1), (3500, READ_SETUP))  # earliest line and the load's n mod 16


def word_read(frame, delay):
    """Map word that channel 5 reads in frame f with a span of 0 (the specification, section Map read)."""
    return ((((32 * (frame + 1) - delay) % 8192) >> 5) + 1) % 256


def case_read_setup_load():
    rng = random.Random(1013)
    stim = cases.Stimulus(CORE_LINES)
    cases.power_up(stim)
    cases.configure(
        stim, blank=cases.blank_word(4, 8), kurtosis=0x0A0,
        channels={0: (1, 8, 500, cases.rate_inc(cases.OFDM)), CHANNEL: (1, 0, DELAYS[0], 4096)},
    )
    cases.noise(stim, rng, cases.EPOCH_START, stim.core_lines, 150)
    cases.strobes_at_rate(stim, rng, 0, cases.OFDM, 60, stim.core_lines)
    cases.strobes_at_rate(stim, rng, CHANNEL, cases.EVERY_CYCLE, 60, stim.core_lines)

    start = cases.EPOCH_START
    marked = []
    loads = []
    for (earliest, residue), old, new in zip(LOADS, DELAYS, DELAYS[1:]):
        load, got = cases.timed_commit(stim, earliest, (residue,), lambda _: [(reg.ch_delay(CHANNEL), new)])
        assert got == residue

        # The set-up cycle sees the new delay only if the load came before it.
        setup = load - start + (READ_SETUP - residue)
        frame = (setup + 1 - 9 - CHANNEL) // 16
        delay = new if residue < READ_SETUP else old
        word = word_read(frame, delay)
        other = word_read(frame, old if delay == new else new)
        cases.impulse(stim, rng, start + 16 * word + 6, 3, amplitude=1800)
        marked.append((word, other))
        loads.append(load)

    cases.ring_at_core(stim, 5000)
    stim.read(reg.ch_delay(CHANNEL))

    stim.expect("both commits load on their lines", lambda r: all(line in r.core.loads for line in loads))
    stim.expect("the marked words are two apart from the other delay's", lambda r: all(
        abs(word - other) == 2 for word, other in marked))
    return stim, loads, marked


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
    if CHANNEL >= args.channels:
        print(f"make_map_clock_case: FAIL, {NAME}: channel {CHANNEL} does not exist at {args.channels} channels")
        return 1
    cases.use_level(args.period_ps, args.channels)

    stim, loads, marked = case_read_setup_load()
    block, core_out, ring_out = cases.simulate(stim)
    entries, _ = event_entries(stim, block, core_out)
    result = cases.Result(stim, block, core_out, ring_out, entries)
    for text, check in stim.expectations:
        if not check(result):
            print(f"make_map_clock_case: FAIL, {NAME}: {text}")
            return 1
    parts, status = cases.run_parts(NAME, result)
    write_case(os.path.join(args.out, NAME), stim, core_out, ring_out, entries, parts, status)
    print(f"make_map_clock_case: {NAME}, {stim.core_lines} core lines, channel {CHANNEL} delay loads on lines "
          f"{', '.join(map(str, loads))}, impulses in words {', '.join(str(word) for word, _ in marked)}, "
          f"in {os.path.join(args.out, NAME)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
