#!/usr/bin/env python3
import argparse
import math
import sys
import time
from fractions import Fraction
from multiprocessing import Pool

import numpy as np

from block import CORE_CLOCK_HZ, CORE_PERIOD_PS
from core import ACC_MASK, reanchor
from registers import PAIR_WRAP

CHUNK = 1 << 18
COMMIT_LEAD = 10

# (label, nominal rate, true strobe rate, read delay Dn)
RATES = [
    ("5.360537 MS/s, rounded increment", Fraction(5360537), Fraction(5360537), 1550),
    ("5.056941 MS/s", Fraction(5056941), Fraction(5056941), 3201),
    ("204.8 MS/s", Fraction(204800000), Fraction(204800000), 1024),
    ("5.360537 MS/s, symbol clock 5 ppm fast", Fraction(5360537), Fraction(5360537) * Fraction(1000005, 1000000), 6000),
]


def increment(rate, core_hz):
    return round(2 * core_hz / rate * 2048)


def wrapped(difference):
    return difference - PAIR_WRAP * np.rint(difference * (1 / PAIR_WRAP))


def check_rate(job):
    label, nominal, true_rate, read_delay, strobes, accumulator, core_hz = job
    inc = increment(nominal, core_hz)
    period = core_hz / true_rate
    sample_pairs = float(2 * period)

    # the first sample's phase matches what the accumulator holds after its first strobe
    first_time = Fraction(1000) + Fraction(inc % 4096, 4096)
    first_cycle = math.floor(first_time)
    open_loop_start = ((2 * (first_cycle - COMMIT_LEAD) - read_delay) % PAIR_WRAP) << 11

    worst = 0.0
    worst_open = 0.0
    first_error_open = None
    slip_strobe = None
    period_float = float(period)
    offsets = np.arange(CHUNK, dtype=np.float64) * period_float
    start = 0
    while start < strobes:
        count = min(CHUNK, strobes - start)
        index = np.arange(start, start + count, dtype=np.int64)

        # exact sample times, split into a whole base cycle and a small float offset
        base = first_time + start * period
        base_cycle = math.floor(base)
        relative = float(base - base_cycle) + offsets[:count]
        whole = np.floor(relative)
        cycle = (base_cycle % 4096) + whole.astype(np.int64)
        ideal = 2 * ((base_cycle % 4096) + relative) - read_delay

        # re-anchored accumulator of the specification, and the earlier open-loop one
        if accumulator == "reanchored":
            previous = (index * inc) & 0xFFF
            acc = reanchor(previous, inc, cycle, read_delay)
        else:
            acc = (open_loop_start + (index + 1) * inc) & ACC_MASK
        read_pair = acc >> 11
        error = wrapped(read_pair - ideal)
        worst = max(worst, float(np.max(np.abs(error))))

        # the open-loop accumulator until it has drifted by a word
        if slip_strobe is None:
            open_acc = (open_loop_start + (index + 1) * inc) & ACC_MASK
            open_error = wrapped((open_acc >> 11) - ideal)
            if first_error_open is None:
                first_error_open = float(open_error[0])
            beyond = np.nonzero(np.abs(open_error - first_error_open) > 32)[0]
            if beyond.size:
                slip_strobe = start + int(beyond[0])
                open_error = open_error[:beyond[0] + 1]
            worst_open = max(worst_open, float(np.max(np.abs(open_error))))
        start += count

    return {
        "label": label,
        "inc": inc,
        "read_delay": read_delay,
        "sample_pairs": sample_pairs,
        "strobes": strobes,
        "worst": worst,
        "worst_open": worst_open,
        "first_error_open": first_error_open,
        "slip_strobe": slip_strobe,
        "slip_ms": None if slip_strobe is None else slip_strobe / float(true_rate) * 1e3,
    }


def main():
    parser = argparse.ArgumentParser(description="Read position of the phase accumulator against exact sample times.")
    parser.add_argument("--strobes", type=int, default=10**9)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--accumulator", choices=("reanchored", "open-loop"), default="reanchored",
                        help="open-loop checks the accumulator that the specification replaced, and must fail")
    parser.add_argument("--period-ps", type=int, default=CORE_PERIOD_PS, choices=sorted(CORE_CLOCK_HZ),
                        help="core clock period of the speed grade (default %(default)s)")
    args = parser.parse_args()

    started = time.time()
    core_hz = Fraction(int(CORE_CLOCK_HZ[args.period_ps]))
    print(f"core period {args.period_ps} ps, {float(core_hz) / 1e9:g} GHz")
    jobs = [(label, nominal, true_rate, read_delay, args.strobes, args.accumulator, core_hz)
            for label, nominal, true_rate, read_delay in RATES]
    with Pool(min(args.jobs, len(jobs))) as pool:
        results = pool.map(check_rate, jobs)

    failed = False
    for result in results:
        ok = result["worst"] <= result["sample_pairs"]
        failed |= not ok
        if result["slip_strobe"] is None:
            slip = "never leaves its word"
        else:
            slip = f"drifts a word (32 pairs) after {result['slip_strobe']} strobes ({result['slip_ms']:.1f} ms)"
        print(f"{result['label']}: PHASE_INC {result['inc']}, Dn {result['read_delay']}, {result['strobes']} strobes")
        print(f"  {args.accumulator} accumulator: worst read pair error {result['worst']:.4f} pairs, "
              f"channel sample {result['sample_pairs']:.4f} pairs: {'pass' if ok else 'FAIL'}")
        print(f"  open-loop accumulator: first strobe off by {result['first_error_open']:.2f} pairs, "
              f"{slip}, worst {result['worst_open']:.1f} pairs until then")
    print(f"checked in {time.time() - started:.0f} s")
    if failed:
        print("PHASE CHECK FAIL")
        return 1
    print("PHASE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
