#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import time
from collections import Counter
from functools import partial
from multiprocessing import Pool

import core
import registers as reg
import stimulus
from block import CORE_CLOCK_HZ, CORE_PERIOD_PS, RING_PERIOD_PS, Block, core_edge_time, ring_edge_time
from core import ERASED, HIT, MISS, UNWRITTEN
from events import IMPULSE, event_entries
from stimulus import Stimulus, cycles_per_sample, phase_increment, use_core_period
from vectors import FIRST_DEFINED_LINE, write_case

OFDM = 204.8e6
SCQAM_A = 5.360537e6
SCQAM_B = 5.056941e6
EVERY_CYCLE = None

CORE_POWER_UP = 40
RING_POWER_UP = 6
EPOCH_START = CORE_POWER_UP + 2
CORE_RESET_MIN = 32
RING_RESET_MIN = 4

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# STIMULUS HELPERS
def power_up(stim):
    stim.core_reset(0, CORE_POWER_UP)
    stim.ring_reset(0, RING_POWER_UP)
    stim.ring_goto(RING_POWER_UP + 3)


def clip(value):
    return max(-2048, min(2047, int(round(value))))


def noise(stim, rng, first, last, sigma, valid=1):
    for k in range(first, min(last, stim.core_lines)):
        stim.samples(k, [clip(rng.gauss(0, sigma)) for _ in range(4)], valid)


def set_sample(stim, index, value, start=EPOCH_START):
    """Overwrite sample `index` of the epoch that starts on line `start`."""
    line = start + index // 4
    lanes = [((stim.adc_data[line] >> (12 * j)) & 0xFFF) for j in range(4)]
    lanes = [v - 4096 if v & 0x800 else v for v in lanes]
    lanes[index % 4] = value
    stim.samples(line, lanes, 1)


def impulse(stim, rng, line, length, amplitude=None):
    lane = rng.randrange(4)
    for i in range(length):
        value = amplitude if amplitude is not None else rng.choice((-1, 1)) * rng.randint(1200, 2047)
        set_sample(stim, 4 * (line - EPOCH_START) + lane + i, clip(value))


def sparse_burst(stim, rng, window, count=6, amplitude=1400, start=EPOCH_START):
    """A few strong samples spread over one kurtosis window, which flag a burst but no impulse."""
    step = 256 // count
    for i in range(count):
        set_sample(stim, 256 * window + step * i + rng.randrange(step // 2), rng.choice((-1, 1)) * amplitude, start)


def control_word(enable, span):
    return enable | (span << 8)


def configure(stim, blank=None, envelope=None, kurtosis=None, channels=None, commit=True, clear=0):
    if blank is not None:
        stim.write(reg.BLANK, blank)
    if envelope is not None:
        stim.write(reg.ENVELOPE, envelope)
    if kurtosis is not None:
        stim.write(reg.KURTOSIS, kurtosis)
    for c, (enable, span, delay, inc) in (channels or {}).items():
        stim.write(reg.ch_control(c), control_word(enable, span))
        stim.write(reg.ch_delay(c), delay)
        stim.write(reg.ch_phase_inc(c), inc)
    if commit:
        return stim.commit(clear)
    return None


def blank_word(guard, holdoff):
    return guard | (holdoff << 8)


def envelope_word(ratio, shift):
    return ratio | (shift << 8)


def rate_inc(rate):
    return 4096 if rate is EVERY_CYCLE else phase_increment(rate)


def strobes_at_rate(stim, rng, channel, rate, first, end):
    if rate is EVERY_CYCLE:
        for k in range(first, min(end, stim.core_lines)):
            stim.strobe(channel, k)
        return
    period = cycles_per_sample(rate)
    stim.strobe_schedule(channel, first + rng.random() * period, period, end)


def run_lines(lines, lines_at_833):
    """Core lines of a run whose layout needs more room at 833 ps than at 941 ps. At 833 ps a ring
    edge moves a load by 12.005 cycles, so loads reach a given cycle of the 16-cycle frame only in
    stretches of about 1,600 cycles in every 10,000, and a timed commit can wait that much longer."""
    return lines_at_833 if stimulus.core_period == 833 else lines


def ring_step(stim):
    """Most core cycles between the loads of commits written on consecutive ring lines."""
    return ceil_div(RING_PERIOD_PS, stim.core_period)


def ring_at_core(stim, core_line):
    stim.ring_goto(max(stim.cursor, stim.ring_line_after(core_line)))


def commit_edge_line(frame_start):
    """Ring line whose edge takes a write frame that starts on frame_start (the idle after beat 2)."""
    return frame_start + 3


def predicted_load(stim, frame):
    """Core line that loads a commit written by the frame that starts on ring line
    `frame`, with the core out of reset and no handshake under way."""
    request_time = ring_edge_time(commit_edge_line(frame))
    return (request_time - core_edge_time(0, stim.core_period)) // stim.core_period + 3


def noise_after_load(stim, rng, frame):
    """Noise from line 900 on, and not before the commit written on ring line `frame` has loaded
    K, since the default K flags bursts in noise. At 833 ps the first commit loads after line 900."""
    noise(stim, rng, max(900, predicted_load(stim, frame) + 1), stim.core_lines, 200)


def epoch_start_before(stim, line):
    last_low = max(k for k in range(line) if stim.core_rst[k] == 0)
    return last_low + 3


def timed_commit(stim, earliest, residues, writes=lambda residue: []):
    """A commit whose load falls on a cycle n with n mod 16 in `residues`, so that cycle
    n+1 is a chosen map slot. The ring edges step the load by about 10.6 cycles at 941 ps
    and 12.0 at 833 ps, so only a few residues come round soon. writes(residue) gives the
    register writes sent just ahead of the commit. Returns the load line and its residue."""
    ring_at_core(stim, earliest)
    start = epoch_start_before(stim, earliest)
    frame = stim.cursor + 4 * len(writes(0))
    while (predicted_load(stim, frame) - start) % 16 not in residues:
        frame += 1
    residue = (predicted_load(stim, frame) - start) % 16
    stim.ring_goto(frame - 4 * len(writes(residue)))
    for address, value in writes(residue):
        stim.write(address, value)
    stim.commit()
    return predicted_load(stim, frame), residue


def simulate(stim):
    block = Block(stim.core_period)
    core_out, ring_out = block.run(*stim.inputs())
    return block, core_out, ring_out


class Result:
    """A simulated run, with the look-ups that the case expectations use."""

    def __init__(self, stim, block, core_out, ring_out, entries):
        self.stim = stim
        self.core = block.core
        self.ring = block.ring
        self.core_out = core_out
        self.ring_out = ring_out
        self.entries = entries
        self.strobe_lines = {c: [k for k, bits in enumerate(stim.strobes) if bits >> c & 1] for c in range(reg.NUM_CHANNELS)}

    def read_value(self, frame):
        high = self.ring_out[frame + 2]
        low = self.ring_out[frame + 3]
        if not (high[0] and low[0]):
            return None
        return (high[1] << 16) | low[1]

    def epoch_at(self, line):
        return [epoch for epoch in self.core.epochs if epoch.start_line <= line][-1]

    def entries_near(self, channel, kind, line, tolerance):
        lines = self.strobe_lines[channel]
        return [e for e in self.entries if e[0] == channel and e[1] == kind and abs(lines[e[2]] - line) <= tolerance]

    def outcomes(self, epoch, channel, after=0):
        return Counter(outcome for n, pair, outcome in epoch.aligners[channel].lookups if n >= after)


# THE RUNS
def case_workload():
    rng = random.Random(1001)
    stim = Stimulus(25000)
    power_up(stim)
    plan = [
        (1, 24, 1600, OFDM), (1, 40, 2400, OFDM), (1, 16, 900, OFDM), (1, 64, 3200, OFDM),
        (1, 800, 5200, SCQAM_A), (1, 1200, 7000, SCQAM_A), (1, 1000, 6100, SCQAM_B), (1, 600, 4400, SCQAM_B),
    ]
    # six channels keep one channel at each SC-QAM rate
    kept = range(8) if reg.NUM_CHANNELS == 8 else (0, 1, 2, 3, 4, 6)
    channels = {c: plan[kept_channel] for c, kept_channel in enumerate(kept)}
    configure(
        stim, blank=blank_word(32, 255), envelope=envelope_word(0x40, 12), kurtosis=0x060,
        channels={c: (e, s, d, rate_inc(r)) for c, (e, s, d, r) in channels.items()},
    )
    stim.read(reg.COMMIT)
    noise(stim, rng, EPOCH_START, stim.core_lines, 256)
    for c, (_, _, _, rate) in channels.items():
        strobes_at_rate(stim, rng, c, rate, 50, stim.core_lines)

    # impulses and bursts, alternating, far enough apart to stay isolated on SC-QAM channels
    line = 1600
    kind = 0
    while line < 21000:
        if kind == 0:
            impulse(stim, rng, line, rng.randint(4, 16))
        else:
            sparse_burst(stim, rng, (line - EPOCH_START) // 64)
        kind ^= 1
        line += rng.randint(1700, 1900)

    ring_at_core(stim, 23000)
    stim.read(reg.STATUS)
    stim.expect("every channel enabled to the end", lambda r: all(ch.enable for ch in r.core.shadow.channels))
    stim.expect("a single epoch with continuous samples", lambda r: len(r.core.epochs) == 1 and all(stim.adc_valid[EPOCH_START:]))
    stim.expect("isolated events on every channel", lambda r: all(len([e for e in r.entries if e[0] == c]) >= (8 if c < 4 else 5) for c in range(reg.NUM_CHANNELS)))
    return stim


def case_blanking():
    rng = random.Random(1002)
    stim = Stimulus(12500)
    power_up(stim)
    channels = {
        0: (1, 0, 1024, rate_inc(OFDM)), 1: (1, 32, 1500, rate_inc(OFDM)),
        2: (1, 0, 500, 4096), 3: (1, 0, 500, 6144),
    }
    configure(stim, blank=blank_word(0, 0), kurtosis=0x0A0, channels=channels)
    noise(stim, rng, EPOCH_START, stim.core_lines, 200)
    strobes_at_rate(stim, rng, 0, OFDM, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 1, OFDM, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 2, EVERY_CYCLE, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 3, EVERY_CYCLE, 60, stim.core_lines)

    # one segment per (guard, hold-off), each opened by its own commit
    segments = [(0, 0), (32, 0), (0, 255), (32, 255), (63, 255), (5, 17)]
    start = 700
    checked = None
    for number, (guard, holdoff) in enumerate(segments):
        if number:
            ring_at_core(stim, start)
            stim.write(reg.BLANK, blank_word(guard, holdoff))
            stim.commit()
        impulse(stim, rng, start + 300, 1)
        impulse(stim, rng, start + 700, 6, amplitude=-2048)
        impulse(stim, rng, start + 1100, 12)
        for i in range(3):
            set_sample(stim, 4 * (start + 1500 - EPOCH_START) + 40 * i, -2048)
        if (guard, holdoff) == (32, 255):
            checked = start + 1100
        start += 1900
    ring_at_core(stim, start)
    stim.read(reg.STATUS)
    stim.expect("one load per segment", lambda r: len(r.core.loads) == len(segments))
    stim.expect("guard 32 and hold-off 255 impulse aligned on both 204.8 MS/s channels", lambda r: all(
        r.entries_near(c, IMPULSE, checked + channels[c][2] // 2, 300) for c in (0, 1)))
    return stim


def case_kurtosis():
    rng = random.Random(1003)
    stim = Stimulus(10000)
    power_up(stim)
    configure(
        stim, blank=blank_word(0, 0), kurtosis=0,
        channels={0: (1, 0, 300, 4096), 1: (1, 0, 300, 6144), 2: (1, 8, 700, rate_inc(OFDM))},
    )
    for k in range(EPOCH_START, stim.core_lines):
        stim.samples(k, [0, 0, 0, 0], 0 if (k % 97) < 3 else 1)
    strobes_at_rate(stim, rng, 0, EVERY_CYCLE, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 1, EVERY_CYCLE, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 2, OFDM, 60, stim.core_lines)

    def full_scale(window, count, first=0, step=1):
        for i in range(count):
            set_sample(stim, 256 * window + first + step * i, -2048)

    def single(window, values):
        for offset, value in values:
            set_sample(stim, 256 * window + offset, value)

    def gaussian(window, sigma):
        for i in range(256):
            set_sample(stim, 256 * window + i, clip(rng.gauss(0, sigma)))

    # each K with its patterns and their burst flags, one window per pattern and an empty one after it
    plan = [
        (0x000, [(lambda w: single(w, [(77, 100)]), 1), (lambda w: None, 0)]),
        (0x030, [
            (lambda w: full_scale(w, 64), 1),
            (lambda w: full_scale(w, 64, first=1, step=4), 1),
            (lambda w: full_scale(w, 256), 0),
            (lambda w: gaussian(w, 300), None),
            (lambda w: gaussian(w, 300), None),
        ]),
        (0xFFF, [
            (lambda w: single(w, [(3, -700)]), 1),
            (lambda w: single(w, [(3, 700), (200, -700)]), 0),
            (lambda w: full_scale(w, 64), 0),
        ]),
        (56, [(lambda w: full_scale(w, 70, first=100), 1)]),
        (58, [(lambda w: full_scale(w, 70, first=7, step=2), 1)]),
        (59, [(lambda w: full_scale(w, 70), 0)]),
        (15, [(lambda w: full_scale(w, 256), 1)]),
        (16, [(lambda w: full_scale(w, 256), 0)]),
    ]
    # Small windows whose compare misses equality by less than the lowest digit of S2^2, so that
    # an error in any partial product of K x S2^2 changes the flag. K is the largest that flags.
    near_boundary = [
        (3269, [(10, 95), (140, 34)]),
        (2235, [(10, -60), (90, 45)]),
        (2050, [(10, 46), (200, -44)]),
        (2505, [(10, 75), (33, 124)]),
        (2905, [(10, -90), (50, -196), (251, -15)]),
        (3121, [(10, -23), (128, 57)]),
    ]
    for k_value, values in near_boundary:
        plan.append((k_value, [(lambda w, v=values: single(w, v), 1)]))
    for k_value, values in near_boundary[:2]:
        plan.append((k_value + 1, [(lambda w, v=values: single(w, v), 0)]))
    expected = {}
    window = 22
    for k_value, patterns in plan:
        ring_at_core(stim, EPOCH_START + 64 * window)
        stim.write(reg.KURTOSIS, k_value)
        stim.commit(clear=1)
        window += 3
        for pattern, flag in patterns:
            pattern(window)
            expected[window] = flag
            expected[window + 1] = 0
            window += 2
        window += 1
        ring_at_core(stim, EPOCH_START + 64 * window - 40)
        stim.read(reg.STATUS)
    stim.expect("every pattern window flags as planned", lambda r: all(
        flag is None or r.core.epochs[0].kurtosis.flags[w] == flag for w, flag in expected.items()))
    return stim


def case_aligner():
    rng = random.Random(1004)
    stim = Stimulus(29500)
    power_up(stim)
    channels = {
        0: (1, 0, 225, rate_inc(OFDM)),
        1: (1, 4095, 8031, rate_inc(OFDM)),
        2: (1, 255, 352, rate_inc(OFDM)),
        3: (1, 0, 7904, rate_inc(OFDM)),
    }
    if reg.NUM_CHANNELS == 8:
        paused, coarse, trials = 4, 5, (6, 7)
        pauses = [(3000, 48), (7000, 48), (14000, 48)]
        channels[paused] = (1, 16, 2000, rate_inc(OFDM))
        channels[coarse] = (1, 8, 1500, 20480)
    else:
        # Six channels put the pauses and the coarse increment on channels 2 and 3. Each pause then comes
        # just ahead of a trial impulse, since channel 2 marks it only 176 cycles later.
        paused, coarse, trials = 2, 3, (4, 5)
        pauses = [(2800, 48), (6400, 48), (13600, 48)]
        channels[coarse] = (1, 0, 7904, 20480)
    trial_span = {trials[0]: 255, trials[1]: 20}
    channels[trials[0]] = (0, trial_span[trials[0]], 1600, rate_inc(SCQAM_A))
    channels[trials[1]] = (0, trial_span[trials[1]], 1200, rate_inc(OFDM))
    configure(stim, blank=blank_word(16, 255), kurtosis=0x0A0, channels=channels)
    noise(stim, rng, EPOCH_START, stim.core_lines, 200)
    for c in range(4):
        if c not in (paused, coarse):
            strobes_at_rate(stim, rng, c, OFDM, 50, stim.core_lines)
    period = cycles_per_sample(OFDM)
    stim.strobe_schedule(paused, 50.4, period, stim.core_lines, pauses=pauses)
    stim.strobe_schedule(coarse, 50.7, period, stim.core_lines)

    # trials: enable the trial channels, first strobe at a chosen offset from the load, one impulse
    offsets = [(-1, 0), (0, 1), (1, 2), (2, 3), (5, -1), (13, 4)]
    line = 1500
    for _ in offsets:
        ring_at_core(stim, line)
        for c in trials:
            stim.write(reg.ch_control(c), control_word(1, trial_span[c]))
        stim.commit()
        impulse(stim, rng, line + 1400, rng.randint(3, 10), amplitude=1900)
        ring_at_core(stim, line + 3400)
        for c in trials:
            stim.write(reg.ch_control(c), control_word(0, trial_span[c]))
        stim.commit()
        line += 3600

    # more impulses for the other channels after the trials
    while line < 27000:
        impulse(stim, rng, line, rng.randint(2, 12))
        line += rng.randint(600, 900)

    # loads do not depend on strobes, so the first pass places the trial strobes
    block, _, _ = simulate(stim)
    loads = block.core.loads
    trial_loads = loads[1::2]
    off_loads = loads[2::2]
    assert len(trial_loads) == len(offsets) and len(off_loads) == len(offsets), loads
    for (first_offset, second_offset), load, off in zip(offsets, trial_loads, off_loads):
        for c, offset, rate in ((trials[0], first_offset, SCQAM_A), (trials[1], second_offset, OFDM)):
            period = cycles_per_sample(rate)
            first = load + offset
            fraction = (rate_inc(rate) % 4096) / 4096
            stim.strobe_schedule(c, first + fraction, period, off + 3)

    ring_at_core(stim, 28000)
    stim.read(reg.STATUS)
    stim.expect("strobes leave the loads where the first pass put them", lambda r: r.core.loads == loads)

    def settled(r, c):
        after = loads[0] - EPOCH_START + channels[c][2] // 2 + 80
        outcomes = r.outcomes(r.core.epochs[0], c, after)
        return outcomes[HIT] > 1000 and outcomes[MISS] == 0 and outcomes[UNWRITTEN] == 0

    stim.expect("no miss or unwritten read at DELAY - H of 225 and 7,904", lambda r: all(settled(r, c) for c in range(4)))
    stim.expect("aligned after every strobe pause", lambda r: all(
        r.entries_near(paused, IMPULSE, pause + 1000, 1000) for pause, _ in pauses))
    stim.expect("coarse increment still aligned long after a word would have slipped", lambda r: r.entries_near(coarse, IMPULSE, 18000, 3000))
    stim.expect("trial channels aligned after most first-strobe offsets", lambda r: all(
        sum(1 for load in trial_loads if r.entries_near(c, IMPULSE, load + 1400 + channels[c][2] // 2, 400)) >= 4 for c in trials))
    return stim


def case_map_history():
    rng = random.Random(1005)
    stim = Stimulus(13400)
    power_up(stim)
    channels = {
        0: (1, 16, 1008, rate_inc(OFDM)), 1: (1, 0, 400, 4096), 2: (1, 255, 2000, rate_inc(SCQAM_A)),
        3: (1, 4, 1202, 6144),
    }
    configure(stim, blank=blank_word(16, 255), kurtosis=0x0A0, channels=channels)
    noise(stim, rng, EPOCH_START, stim.core_lines, 150)
    for c, rate in ((0, OFDM), (1, EVERY_CYCLE), (2, SCQAM_A), (3, EVERY_CYCLE)):
        strobes_at_rate(stim, rng, c, rate, 60, stim.core_lines)

    # the isolated event and its map address coming round twice
    event = 1800
    impulse(stim, rng, event, 8, amplitude=1900)

    # a second event whose stale word lies where the reads restart after a core reset
    stale = EPOCH_START + 3950 + 2 * 4096
    impulse(stim, rng, stale, 8, amplitude=-1900)
    reset_line = 12500
    stim.core_reset(reset_line, 60)
    ring_at_core(stim, reset_line + 10)
    stim.commit()
    ring_at_core(stim, 13100)
    stim.read(reg.STATUS)

    def stale_reads(r, c):
        word = ((stale - EPOCH_START) >> 4) % 256
        found = [outcome for n, pair, outcome in r.core.epochs[1].aligners[c].lookups if pair >> 5 == word]
        return found and HIT not in found

    stim.expect("the event is marked where the map has it", lambda r: r.entries_near(0, IMPULSE, event + channels[0][2] // 2, 200))
    stim.expect("the commit pending through the reset loads at its end", lambda r: r.core.loads[-1] == r.core.epochs[1].start_line)
    stim.expect("no stale word is replayed after the reset", lambda r: stale_reads(r, 0) and stale_reads(r, 1))
    return stim


def case_core_reset():
    rng = random.Random(1006)
    stim = Stimulus(14500)
    power_up(stim)
    channels = {
        0: (1, 0, 300, 4096), 1: (1, 24, 1000, rate_inc(OFDM)), 2: (1, 100, 2000, rate_inc(SCQAM_A)),
        3: (1, 8, 500, rate_inc(OFDM)), 4: (1, 60, 1500, rate_inc(SCQAM_B)),
    }
    configure(stim, blank=blank_word(12, 40), kurtosis=0x0A0, channels=channels)
    noise(stim, rng, EPOCH_START, stim.core_lines, 200)
    for c, rate in ((0, EVERY_CYCLE), (1, OFDM), (2, SCQAM_A), (3, OFDM), (4, SCQAM_B)):
        strobes_at_rate(stim, rng, c, rate, 60, stim.core_lines)

    def first_cycle_access(pin_high, lanes):
        """Sample and strobes on the first line that the core accepts after a reset."""
        start = pin_high + 2
        stim.samples(start, lanes, 1)
        for c in range(4):
            stim.strobe(c, start)

    def pending_commit(pin_low, length):
        """A commit whose write lands while the core is held in reset."""
        target = stim.ring_line_after(pin_low + 4)
        assert ring_edge_time(target) < core_edge_time(pin_low + length - 2, stim.core_period)
        stim.ring_goto(target - 3)
        stim.commit()

    # reset in a full-scale burst, then quiet input, with a commit pending through it
    burst = 3000
    reset = burst + 60
    for k in range(burst, reset + CORE_RESET_MIN):
        stim.samples(k, [rng.choice((-2048, 2047)) for _ in range(4)], 1)
    stim.core_reset(reset, CORE_RESET_MIN)
    pending_commit(reset, CORE_RESET_MIN)
    noise(stim, rng, reset + CORE_RESET_MIN, reset + CORE_RESET_MIN + 900, 20)
    first_cycle_access(reset + CORE_RESET_MIN, [300, -300, 5, -6])
    ring_at_core(stim, reset + 300)
    stim.read(reg.STATUS)
    stim.read(reg.COMMIT)

    # noise through a reset with no commit pending, valid gaps right after it
    reset = 6000
    stim.core_reset(reset, CORE_RESET_MIN)
    first_cycle_access(reset + CORE_RESET_MIN, [150, -220, 90, 10])
    for k in range(reset + CORE_RESET_MIN + 3, reset + CORE_RESET_MIN + 9):
        stim.adc_valid[k] = 0
    ring_at_core(stim, reset + 400)
    stim.read(reg.STATUS)
    stim.commit(clear=1)
    stim.read(reg.STATUS)

    # minimum reset again with a commit pending and an impulse waiting at the first cycle
    reset = 9000
    stim.core_reset(reset, CORE_RESET_MIN)
    pending_commit(reset, CORE_RESET_MIN)
    first_cycle_access(reset + CORE_RESET_MIN, [400, -350, 5, -6])
    impulse(stim, rng, reset + CORE_RESET_MIN + 400, 6)
    impulse(stim, rng, reset + CORE_RESET_MIN + 2000, 6)
    ring_at_core(stim, reset + 1000)
    stim.read(reg.STATUS)
    stim.commit(clear=1)
    stim.read(reg.STATUS)

    def first_cycle_erasure(r, epoch):
        return r.core_out[epoch.start_line + 5][2] & 0xF == 0xF

    stim.expect("four epochs", lambda r: len(r.core.epochs) == 4)
    stim.expect("pending commits load in the first cycle after their resets", lambda r: all(
        r.core.epochs[i].start_line in r.core.loads for i in (1, 3)))
    stim.expect("first-cycle strobes of the enabled channels give erasures", lambda r: all(
        first_cycle_erasure(r, r.core.epochs[i]) for i in (1, 3)))
    stim.expect("noise through a reset flags nothing", lambda r: not any(r.core.epochs[2].envelope.flags))
    stim.expect("the average loads after 16 valid cycles", lambda r: r.core.epochs[2].envelope.load_cycle == 21)
    return stim


def case_ring_reset():
    rng = random.Random(1007)
    stim = Stimulus(6400)
    power_up(stim)
    configure(stim, blank=blank_word(8, 16), channels={0: (1, 8, 600, rate_inc(OFDM)), 1: (1, 0, 300, 4096)})
    noise(stim, rng, EPOCH_START, stim.core_lines, 200)
    strobes_at_rate(stim, rng, 0, OFDM, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 1, EVERY_CYCLE, 60, stim.core_lines)
    for line in (1500, 2600, 3900, 5200):
        impulse(stim, rng, line, 5)

    stim.ring_wait(5)
    stim.read(reg.BLANK)
    stim.write(reg.BLANK, blank_word(3, 9), node=2)
    stim.read(reg.ch_delay(0), node=3, filler=0x12345678)
    stim.ring_wait(10)

    # reset in mid-frame: beats 0 and 1 pass, the reset takes beat 2
    frame = stim.cursor
    stim.write(reg.KURTOSIS, 0x0123)
    stim.ring_reset(frame, RING_RESET_MIN)
    stim.ring_beats([stim.header(reg.ENVELOPE, 1), 0x0A30], idle=0)
    first = frame + RING_RESET_MIN + 2
    stim.ring_goto(first)
    stim.write(reg.BLANK, blank_word(20, 20))
    blank_read = stim.read(reg.BLANK)
    kurtosis_read = stim.read(reg.KURTOSIS)
    stim.write(reg.BLANK, blank_word(7, 7), node=2)
    stim.read(reg.STATUS)
    stim.ring_wait(6)

    # reset while a long run of another node's beats goes by; the run outlasts the reset
    stim.ring_wait(3)
    run = stim.cursor
    stim.ring_beats([0x2000 | i for i in range(12)])
    stim.ring_reset(run + 2, RING_RESET_MIN)
    stim.read(reg.ch_delay(0))
    stim.write(reg.ch_delay(0), 640)
    delay_read = stim.read(reg.ch_delay(0))
    stim.ring_wait(8)

    # reset during a read frame, then a read in the first accepted cycle
    frame = stim.cursor
    stim.read(reg.ID)
    stim.ring_reset(frame, RING_RESET_MIN)
    stim.ring_goto(frame + RING_RESET_MIN + 2)
    ignored_read = stim.read(reg.ID)
    id_read = stim.read(reg.ID)
    stim.read(reg.ID, node=0)
    stim.ring_wait(6)

    # idle reset, then frames from the cycle after the first accepted idle
    stim.ring_wait(4)
    reset = stim.cursor
    stim.ring_reset(reset, RING_RESET_MIN)
    stim.ring_goto(reset + RING_RESET_MIN + 3)
    stim.write(reg.ch_control(0), control_word(1, 8))
    stim.write(reg.ch_delay(0), 700)
    stim.write(reg.ch_phase_inc(0), rate_inc(OFDM))
    stim.write(reg.ch_control(1), control_word(1, 0))
    stim.write(reg.ch_phase_inc(1), 4096)
    stim.commit()
    stim.read(reg.COMMIT)
    stim.ring_wait(4)
    stim.read(reg.COMMIT)
    stim.read(reg.ch_delay(0))
    stim.read(reg.STATUS)
    for _ in range(6):
        stim.write(reg.BLANK, blank_word(1, 1), node=rng.choice((0, 2, 3)))
        stim.read(reg.ENVELOPE, node=rng.choice((2, 4)))

    stim.expect("ring resets alone never load the core", lambda r: len(r.core.loads) == 2)
    stim.expect("the cut write and the first-cycle write are lost, registers at reset values", lambda r: (
        r.read_value(blank_read) == 0 and r.read_value(kurtosis_read) == 0x030))
    stim.expect("a frame in the first accepted cycle is ignored, the next one is read", lambda r: (
        r.read_value(ignored_read) is None and r.read_value(id_read) == reg.ID_VALUE))
    stim.expect("a run that outlasts the reset is skipped whole", lambda r: r.read_value(delay_read) == 640)
    return stim


def case_handshake():
    rng = random.Random(1008)
    stim = Stimulus(17000)
    power_up(stim)
    base = {0: (1, 8, 500, rate_inc(OFDM)), 1: (1, 0, 300, 4096), 2: (1, 60, 1500, rate_inc(SCQAM_A))}
    configure(stim, blank=blank_word(8, 16), kurtosis=0x0A0, channels=base)
    noise(stim, rng, EPOCH_START, stim.core_lines, 200)
    strobes_at_rate(stim, rng, 0, OFDM, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 1, EVERY_CYCLE, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 2, SCQAM_A, 60, stim.core_lines)
    for line in range(1200, 16500, 700):
        impulse(stim, rng, line + rng.randrange(100), rng.randint(2, 9))

    # ring reset alone after one commit
    ring_at_core(stim, 1400)
    quiet = [(stim.core_line_after(stim.cursor), None)]
    stim.ring_reset(stim.cursor, RING_RESET_MIN)
    stim.ring_goto(stim.cursor + RING_RESET_MIN + 3)
    stim.read(reg.ch_delay(0))
    stim.read(reg.COMMIT)

    # ring reset alone after two commits
    ring_at_core(stim, 2000)
    frame = configure(stim, blank=blank_word(8, 16), kurtosis=0x0A0, channels={0: (1, 16, 520, rate_inc(OFDM)), 1: base[1], 2: base[2]})
    quiet[-1] = (quiet[-1][0], commit_edge_line(frame))
    stim.ring_wait(10)
    stim.write(reg.ch_delay(1), 320)
    stim.commit()
    stim.ring_wait(10)
    quiet.append((stim.core_line_after(stim.cursor), None))
    stim.ring_reset(stim.cursor, RING_RESET_MIN)
    stim.ring_goto(stim.cursor + RING_RESET_MIN + 3)
    stim.read(reg.STATUS)

    # core reset alone after one commit, and after two
    ring_at_core(stim, 2950)
    frame = configure(stim, blank=blank_word(8, 16), kurtosis=0x0A0, channels=base)
    quiet[-1] = (quiet[-1][0], commit_edge_line(frame))
    stim.core_reset(3700, CORE_RESET_MIN)
    quiet.append((3700, None))
    ring_at_core(stim, 3800)
    stim.read(reg.STATUS)
    frame = stim.commit()
    quiet[-1] = (quiet[-1][0], commit_edge_line(frame))
    stim.ring_wait(10)
    stim.write(reg.ch_delay(0), 540)
    stim.commit()
    ring_at_core(stim, 4500)
    stim.core_reset(4500, CORE_RESET_MIN)
    quiet.append((4500, None))
    ring_at_core(stim, 4700)
    stim.read(reg.STATUS)
    frame = stim.commit(clear=1)
    quiet[-1] = (quiet[-1][0], commit_edge_line(frame))
    stim.read(reg.STATUS)

    # a core reset at every offset from the request to just after the load
    line = 5400
    reloads = []
    for number, offset in enumerate(list(range(-1, 5)) + [14]):
        ring_at_core(stim, line)
        stim.write(reg.ch_delay(0), 500 + 10 * number)
        frame = stim.commit()
        request_time = ring_edge_time(commit_edge_line(frame))
        first_capture = (request_time - core_edge_time(0, stim.core_period)) // stim.core_period + 1
        acting = first_capture + offset
        stim.core_reset(acting - 2, CORE_RESET_MIN)
        reloads.append((acting - 2 + CORE_RESET_MIN + 2, offset < 5))
        ring_at_core(stim, acting + 200)
        stim.read(reg.COMMIT)
        stim.read(reg.STATUS)
        stim.read(reg.ch_delay(0))
        line += 700

    # writes refused while a commit waits for a core held in reset
    line = 10000
    stim.core_reset(line, 200)
    ring_at_core(stim, line + 20)
    stim.write(reg.ch_delay(2), 1700)
    stim.commit()
    stim.write(reg.ch_delay(2), 1800)
    stim.commit(clear=1)
    busy_read = stim.read(reg.COMMIT)
    delay_read = stim.read(reg.ch_delay(2))
    status_read = stim.read(reg.STATUS)
    ring_at_core(stim, line + 400)
    stim.read(reg.STATUS)
    stim.commit(clear=1)
    stim.write(reg.BLANK, blank_word(3, 3))
    stim.read(reg.STATUS)
    stim.ring_wait(8)
    stim.read(reg.STATUS)

    # commits under traffic, loaded in the set-up cycle of a map slot: channels 3 to the last
    # are enabled with one of them about to write a word that holds an impulse, and
    # later the delay of one of them moves by two words just before its read slot
    ring_at_core(stim, 10900)
    stim.write(reg.ch_delay(0), 900)
    stim.write(reg.ch_phase_inc(2), rate_inc(SCQAM_B))
    stim.write(reg.ENVELOPE, envelope_word(0x30, 10))
    for c in range(3, reg.NUM_CHANNELS):
        stim.write(reg.ch_control(c), control_word(1, 0))
        stim.write(reg.ch_delay(c), 600)
        stim.write(reg.ch_phase_inc(c), 4096)
        strobes_at_rate(stim, rng, c, EVERY_CYCLE, 60, stim.core_lines)
    enable_load, write_channel = timed_commit(stim, 11300, range(3, reg.NUM_CHANNELS))
    start = epoch_start_before(stim, enable_load)
    skipped_word = (enable_load - start - 97 - write_channel) // 16
    impulse(stim, rng, start + 16 * skipped_word + 4, 4, amplitude=1800)
    delay_load, residue = timed_commit(stim, 11900, range(11, 8 + reg.NUM_CHANNELS), lambda residue: [(reg.ch_delay(residue - 8), 536)])

    # the read in the slot after that load still uses the old delay, so the word two
    # ahead of it is never fetched; an impulse in that word shows the difference
    frame = (delay_load - start + 1 - 9 - (residue - 8)) // 16
    unfetched = ((32 * (frame + 1) - 600) >> 5) + 3
    impulse(stim, rng, start + 16 * unfetched + 2, 4, amplitude=1800)

    # ring reset with a commit pending
    ring_at_core(stim, 12500)
    stim.write(reg.ch_delay(0), 610)
    frame = stim.commit()
    stim.ring_reset(commit_edge_line(frame) - 1, RING_RESET_MIN)
    stim.ring_goto(commit_edge_line(frame) + RING_RESET_MIN + 3)
    stim.read(reg.COMMIT)
    stim.read(reg.ch_delay(0))

    # ring reset with a commit pending while the core leaves its own reset: the core
    # loads after the request has dropped, before the ring-side registers clear
    ring_at_core(stim, 12900)
    stim.write(reg.ch_delay(0), 630)
    frame = stim.cursor
    request_line = commit_edge_line(frame)
    drop_time = ring_edge_time(request_line + 1)
    first_accepted = (drop_time - core_edge_time(0, stim.core_period)) // stim.core_period + 1
    stim.core_reset(first_accepted - 60, 58)
    stim.commit()
    stim.ring_reset(request_line - 1, RING_RESET_MIN)
    stim.ring_goto(request_line + RING_RESET_MIN + 3)
    stim.read(reg.COMMIT)
    stim.read(reg.ch_delay(0))

    # both resets together at their minimum lengths, then a fresh commit
    line = 13700
    ring_line = stim.ring_line_after(line)
    core_line = (ring_edge_time(ring_line) - core_edge_time(0, stim.core_period)) // stim.core_period
    stim.core_reset(core_line, CORE_RESET_MIN)
    stim.ring_reset(ring_line, RING_RESET_MIN)
    stim.ring_goto(ring_line + RING_RESET_MIN + 3)
    stim.read(reg.STATUS)
    configure(stim, blank=blank_word(8, 16), kurtosis=0x0A0, channels=base, clear=1)
    stim.read(reg.STATUS)

    def no_load_between(r, first, commit_line):
        last = stim.core_line_after(commit_line)
        return not [load for load in r.core.loads if first <= load < last]

    stim.expect("one-sided resets after one and two commits load nothing", lambda r: all(
        no_load_between(r, first, commit_line) for first, commit_line in quiet))
    stim.expect("a pending request is loaded after the reset unless the ring saw the acknowledge", lambda r: all(
        (start in r.core.loads) == reload for start, reload in reloads))
    stim.expect("writes refused while the commit waits", lambda r: (
        sum(1 for write in r.ring.writes if write[3]) >= 3 and r.read_value(busy_read) == 1
        and r.read_value(delay_read) == 1700 and r.read_value(status_read) & reg.STATUS_WRITE_REFUSED))
    stim.expect("timed commits load where predicted", lambda r: enable_load in r.core.loads and delay_load in r.core.loads)
    stim.expect("a load after the request dropped takes the committed values", lambda r: (
        first_accepted in r.core.loads and r.epoch_at(first_accepted).settings[1].channels[0].delay == 630))
    return stim


def case_ring():
    rng = random.Random(1009)
    stim = Stimulus(run_lines(9000, 10200))  # the ring program takes about 800 ring lines
    power_up(stim)
    noise(stim, rng, EPOCH_START, stim.core_lines, 200)
    strobes_at_rate(stim, rng, 0, OFDM, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 1, EVERY_CYCLE, 60, stim.core_lines)
    for line in (2000, 4500, 7000):
        impulse(stim, rng, line, 4)

    # idle lines carry data that must not leave the node
    for m in range(stim.ring_lines):
        if rng.random() < 0.5:
            stim.ring_data[m] = rng.getrandbits(16)

    expected = {stim.read(reg.ID): reg.ID_VALUE, stim.read(reg.COMMIT): 0}
    stim.read(reg.STATUS)

    # every register: all ones, read back, a pattern, read back
    writable = [reg.BLANK, reg.ENVELOPE, reg.KURTOSIS]
    for c in range(reg.NUM_CHANNELS):
        writable += [reg.ch_control(c), reg.ch_delay(c), reg.ch_phase_inc(c)]
    for address in writable:
        stim.write(address, 0xFFFFFFFF)
        expected[stim.read(address)] = reg.FIELD_MASK[address]
    patterns = {}
    for address in writable:
        patterns[address] = rng.getrandbits(32) & reg.FIELD_MASK[address]
        stim.write(address, patterns[address] | (rng.getrandbits(32) & ~reg.FIELD_MASK[address]))
    for address in writable:
        expected[stim.read(address)] = patterns[address]

    # read-only and unlisted addresses
    absent = [reg.ch_control(c) + i for c in range(reg.NUM_CHANNELS, 8) for i in range(3)]
    for address in [reg.ID, reg.STATUS, 0x03, 0x07, 0x0F, 0x13] + absent + [0x2F, 0x30, 0x80, 0xFF]:
        stim.write(address, 0xA5A5A5A5)
        read = stim.read(address)
        if address != reg.STATUS:
            expected[read] = reg.ID_VALUE if address == reg.ID else 0

    # other nodes, reserved header bits, runs of other lengths
    for node in (0, 2, 15):
        stim.write(reg.BLANK, 0x1234, node=node)
        stim.read(reg.BLANK, node=node, filler=0xDEADBEEF)
    stim.ring_beats([stim.header(reg.KURTOSIS, 1) | 0x700, 0, 0x0071])
    expected[stim.read(reg.KURTOSIS)] = 0x71
    stim.ring_beats([stim.header(reg.KURTOSIS, 0) | 0x500, 0x1111, 0x2222])
    stim.ring_beats([stim.header(reg.BLANK, 1)])
    stim.ring_beats([stim.header(reg.BLANK, 1), 0])
    stim.ring_beats([stim.header(reg.BLANK, 1), 0, 0x0909, 0x0A0A])
    stim.ring_beats([stim.header(reg.BLANK, 1), 0, 0x0B0B, 0x0C0C, 0x0D0D, 0x0E0E])
    expected[stim.read(reg.BLANK)] = patterns[reg.BLANK]
    stim.ring_beats([stim.header(reg.ENVELOPE, 0), 0x4444])
    stim.ring_beats([stim.header(reg.ENVELOPE, 0), 0x5555, 0x6666, 0x7777, 0x8888])
    stim.ring_beats([stim.header(reg.ENVELOPE, 0)])
    stim.ring_beats([0x2000 | i for i in range(9)])

    # a working configuration, commits, busy and the sticky status bits
    channels = {0: (1, 8, 600, rate_inc(OFDM)), 1: (1, 0, 7990, 4096), 2: (1, 0, 8000, 4096)}
    configure(stim, blank=blank_word(8, 16), envelope=0x0C40, kurtosis=0x0A0, channels=channels)
    expected[stim.read(reg.COMMIT)] = 1
    stim.read(reg.COMMIT)
    stim.ring_wait(3)
    expected[stim.read(reg.COMMIT)] = 0
    ring_at_core(stim, 3000)
    stim.read(reg.STATUS)
    stim.commit(clear=1)
    stim.write(reg.KURTOSIS, 0x0FFF)
    refused_read = stim.read(reg.STATUS)
    stim.ring_wait(6)
    stim.read(reg.STATUS)
    stim.write(reg.ch_delay(1), 300)
    stim.ring_beats([stim.header(reg.COMMIT, 1), 0, 3, stim.header(reg.STATUS, 0), 0, 0])
    stim.read(reg.STATUS)
    ring_at_core(stim, 5200)
    stim.read(reg.STATUS)
    stim.commit(clear=1)
    stim.ring_wait(8)
    stim.read(reg.STATUS)
    stim.write(reg.COMMIT, 0x2)
    stim.read(reg.STATUS)

    # a single lookup on channel 2, whose event sets its bit at edge n+4: the first
    # read shows the status sampled between edges n+3 and n+4, the second one after
    stim.ring_wait(4)
    early_read = stim.read(reg.STATUS)
    sampled = ring_edge_time(early_read - 1)
    strobe_line = (sampled - 1 - core_edge_time(0, stim.core_period)) // stim.core_period - 3
    stim.strobe(2, strobe_line)
    late_read = stim.read(reg.STATUS)
    ring_at_core(stim, 8000)
    for c in range(reg.NUM_CHANNELS):
        stim.read(reg.ch_control(c))

    stim.expect("every read returns the expected value", lambda r: all(r.read_value(f) == v for f, v in expected.items()))
    stim.expect("a write while busy is refused", lambda r: r.read_value(refused_read) & reg.STATUS_WRITE_REFUSED)
    stim.expect("runs of other lengths and bit 1 alone start no commit", lambda r: len(r.core.loads) == 3)
    channel_two = reg.status_miss(2) | reg.status_unwritten(2)
    stim.expect("a lookup event reaches the status at edge n+4", lambda r: (
        not r.read_value(early_read) & channel_two and r.read_value(late_read) & channel_two))
    return stim


def case_random():
    rng = random.Random(1010)
    stim = Stimulus(21000)
    power_up(stim)
    rates = [OFDM, SCQAM_A, SCQAM_B, EVERY_CYCLE]

    # samples: noise of changing level, valid gaps, impulses and bursts
    line = EPOCH_START
    while line < stim.core_lines:
        length = rng.randint(200, 2000)
        sigma = rng.choice((30, 150, 256, 400))
        noise(stim, rng, line, line + length, sigma)
        line += length
    for k in range(EPOCH_START, stim.core_lines):
        if rng.random() < 0.03:
            stim.adc_valid[k] = 0
            stim.adc_data[k] = rng.getrandbits(48)
    # gaps on both sides of the 16 cycles after which the q history stops shifting
    gap_rng = random.Random(1011)
    for index in range(16):
        start = gap_rng.randrange(EPOCH_START + 100, stim.core_lines - 100)
        for k in range(start, start + gap_rng.choice((5, 12, 15, 16, 17, 20, 40))):
            stim.adc_valid[k] = 0
            stim.adc_data[k] = gap_rng.getrandbits(48)
        # a full-scale cycle just before some gaps, whose q must leave the history during the gap
        if index % 4 == 0:
            stim.samples(start - 1, [-2048, -2048, -2048, -2048], 1)
    for _ in range(30):
        impulse(stim, rng, rng.randrange(200, stim.core_lines - 100), rng.randint(1, 20))
    for _ in range(10):
        sparse_burst(stim, rng, rng.randrange(4, (stim.core_lines - 200 - EPOCH_START) // 64))

    # strobes: schedules at the three rates, every cycle or at random, with pauses
    for c in range(reg.NUM_CHANNELS):
        line = 50
        while line < stim.core_lines:
            length = rng.randint(1500, 6000)
            kind = rng.randrange(5)
            end = min(line + length, stim.core_lines)
            if kind < 4:
                strobes_at_rate(stim, rng, c, rates[kind], line, end)
            else:
                for k in range(line, end):
                    if rng.random() < 0.3:
                        stim.strobe(c, k)
            line = end + rng.choice((0, 0, 10, 48, 200))

    # ring: random settings, commits, reads, other nodes and odd runs
    def random_channel(c):
        span = rng.choice((0, 1, 2, rng.randrange(4096), 255, 4095))
        delay = rng.choice((rng.randrange(230 + (span >> 1), 7900), rng.randrange(8192), 225 + (span >> 1)))
        inc = rng.choice((rate_inc(OFDM), rate_inc(SCQAM_A), rate_inc(SCQAM_B), 4096, rng.getrandbits(24)))
        return (int(rng.random() < 0.85), span, delay % 8192, inc)

    def random_configuration():
        configure(
            stim, blank=blank_word(rng.randrange(64), rng.randrange(256)),
            envelope=envelope_word(rng.randrange(0x20, 0x80), rng.randrange(4, 20)), kurtosis=rng.randrange(0x040, 0x0C0),
            channels={c: random_channel(c) for c in range(reg.NUM_CHANNELS)}, clear=rng.randrange(2),
        )

    def random_traffic(end):
        while stim.cursor < end:
            choice = rng.random()
            if choice < 0.25:
                stim.read(rng.choice(readable))
            elif choice < 0.45:
                c = rng.randrange(reg.NUM_CHANNELS)
                enable, span, delay, inc = random_channel(c)
                address, value = rng.choice([
                    (reg.ch_control(c), control_word(enable, span)), (reg.ch_delay(c), delay), (reg.ch_phase_inc(c), inc),
                    (reg.BLANK, blank_word(rng.randrange(64), rng.randrange(256))),
                    (reg.ENVELOPE, envelope_word(rng.randrange(0x20, 0x80), rng.randrange(4, 20))),
                    (reg.KURTOSIS, rng.randrange(0x040, 0x0C0)),
                ])
                stim.write(address, value)
            elif choice < 0.55:
                stim.commit(clear=int(rng.random() < 0.3))
            elif choice < 0.62:
                node = rng.choice((0, 2, 3, 15))
                stim.ring_beats([stim.header(rng.randrange(256), rng.randrange(2), node)] + [rng.getrandbits(16) for _ in range(2)])
            elif choice < 0.66:
                stim.ring_beats([stim.header(rng.randrange(0x30), rng.randrange(2))] + [rng.getrandbits(16) for _ in range(rng.choice((0, 1, 3, 4)))])
            else:
                stim.ring_wait(rng.randint(1, 40))
            stim.ring_wait(rng.choice((0, 0, 0, 1, 3)))

    readable = [reg.ID, reg.COMMIT, reg.STATUS, reg.BLANK, reg.ENVELOPE, reg.KURTOSIS, 0x03]
    readable += [reg.ch_control(c) + i for c in range(reg.NUM_CHANNELS) for i in range(4)]

    # both resets at their minimum lengths together, twice; each period starts with a full configuration
    periods = []
    for line in (7000, 15000):
        ring_line = stim.ring_line_after(line)
        core_line = (ring_edge_time(ring_line) - core_edge_time(0, stim.core_period)) // stim.core_period
        stim.core_reset(core_line, CORE_RESET_MIN)
        stim.ring_reset(ring_line, RING_RESET_MIN)
        periods.append(ring_line)
    periods.append(stim.ring_lines)
    for end in periods:
        random_configuration()
        random_traffic(end - 20)
        stim.ring_goto(end + RING_RESET_MIN + 3)
    stim.expect("three epochs", lambda r: len(r.core.epochs) == 3)
    stim.expect("commits in every epoch", lambda r: all(
        any(epoch.start_line <= load < epoch.start_line + len(epoch.settings) for load in r.core.loads) for epoch in r.core.epochs))
    return stim


# UNKNOWN PAIRS
LOOKUP_STATUS = 0xFFFF00  # alignment-miss and unwritten-read bits of every channel
MISS_STATUS = 0x00FF00


def erased_lookups(result):
    """Core line and channel of every look-up that found no history for its pair, where its
    erasure reaches the port before the next reset."""
    found = set()
    for epoch in result.core.epochs:
        for aligner in epoch.aligners:
            for n, pair, outcome in aligner.lookups:
                if outcome != HIT and n + 5 <= len(epoch.settings):
                    found.add((epoch.start_line + n + 5, aligner.channel))
    return found


def forced_lookups(result):
    """Core line and channel of every look-up that read a forced 11 from the map: a pair without a
    decision, or one of the first pairs widened with a new H."""
    found = set()
    for epoch in result.core.epochs:
        for aligner in epoch.aligners:
            for n, (code, forced) in aligner.lookup_codes.items():
                if forced and n + 5 <= len(epoch.settings):
                    found.add((epoch.start_line + n + 5, aligner.channel))
    return found


def erasures_seen(result, code):
    seen = set()
    for line, out in enumerate(result.core_out):
        if out is None:
            continue
        for c in range(reg.NUM_CHANNELS):
            if out[2] >> c & 1 and out[3] >> (2 * c) & 3 == code:
                seen.add((line, c))
    return seen


def erased_exactly_there(result):
    """Code 11 on the port exactly at the look-ups without history or with a forced 11, in a run that
    flags no burst."""
    expected = erased_lookups(result) | forced_lookups(result)
    return expected and expected == erasures_seen(result, ERASED)


def clean_code_run(stim):
    """The same run with the clean code of revision 0x01 for unknown pairs."""
    erased = core.ERASED
    core.ERASED = 0
    try:
        _, core_out, ring_out = simulate(stim)
    finally:
        core.ERASED = erased
    return core_out, ring_out


def as_with_clean_code(result):
    """Ring beats, status included, and every core output but the erased codes as in revision 0x01."""
    core_out, ring_out = clean_code_run(result.stim)
    if ring_out != result.ring_out:
        return False
    erased = erased_lookups(result)
    changed = set()
    for line, (new, old) in enumerate(zip(result.core_out, core_out)):
        if new == old:
            continue
        if new is None or old is None or new[:3] != old[:3]:
            return False
        for c in range(reg.NUM_CHANNELS):
            if new[3] >> (2 * c) & 3 != old[3] >> (2 * c) & 3:
                if old[3] >> (2 * c) & 3 != 0:
                    return False
                changed.add((line, c))
    return changed == erased


def unknown_runs(epoch, channel, after):
    """Lengths of the runs of consecutive look-ups without history, from strobe cycle `after` on."""
    runs = []
    length = 0
    for n, pair, outcome in epoch.aligners[channel].lookups:
        if n < after:
            continue
        if outcome != HIT:
            length += 1
        elif length:
            runs.append(length)
            length = 0
    if length:
        runs.append(length)
    return runs


def erased_from(epoch, channel, first, size):
    """The look-ups of strobe cycles first to first + size - 1 have no history, and those either side have."""
    outcomes = {n: outcome for n, pair, outcome in epoch.aligners[channel].lookups}
    inside = all(outcomes.get(first + i) in (MISS, UNWRITTEN) for i in range(size))
    return inside and outcomes.get(first + size) == HIT and outcomes.get(first - 1, HIT) == HIT


def status_bits(result, frame, bits):
    value = result.read_value(frame)
    return value is not None and value & bits == bits


def status_clear(result, frame, bits):
    value = result.read_value(frame)
    return value is not None and value & bits == 0


def enable_window(delay, channel):
    """Largest number of strobe cycles without history after an enable, for DELAY - H = delay."""
    return (delay + 1) // 2 - 79 - channel


def commit_window(channel):
    """Largest number of strobe cycles without history after a commit that moves DELAY - H."""
    return 41 - channel


def commit_section():
    rng = random.Random(1014)
    stim = Stimulus(run_lines(17000, 23500))  # the SPAN commit waits for a read set-up cycle
    power_up(stim)
    channels = {
        0: (0, 0, 7904, 4096),
        1: (0, 24, 1500, rate_inc(OFDM)),
        2: (1, 0, 600, 4096),
        3: (1, 100, 2000, rate_inc(SCQAM_A)),
    }
    noise_after_load(stim, rng, configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=channels))
    # strobes in every cycle, with their times, so that events are judged on channels 0 and 2 too
    stim.strobe_schedule(0, 60, 1.0, stim.core_lines)
    strobes_at_rate(stim, rng, 1, OFDM, 60, stim.core_lines)
    stim.strobe_schedule(2, 60, 1.0, stim.core_lines)
    strobes_at_rate(stim, rng, 3, SCQAM_A, 60, stim.core_lines)
    for line in range(1000, stim.core_lines - 1000, 650):
        impulse(stim, rng, line + rng.randrange(100), 4, amplitude=1900)

    # channel 0 enabled at the largest DELAY - H, with its load on the worst cycle of the frame;
    # channel 1 enabled at 204.8 MS/s
    enable_load, _ = timed_commit(stim, 1300, [0], lambda residue: [(reg.ch_control(0), control_word(1, 0))])
    ring_at_core(stim, 2000)
    stim.write(reg.ch_control(1), control_word(1, 24))
    stim.commit()
    ring_at_core(stim, 6300)
    enabled_read = stim.read(reg.STATUS)
    stim.commit(clear=1)
    stim.ring_wait(10)
    cleared_read = stim.read(reg.STATUS)

    # DELAY of channel 2 moved by 56 words, then SPAN by four, each loaded in the read set-up cycle
    delay_load, _ = timed_commit(stim, 6800, [10], lambda residue: [(reg.ch_delay(2), 2400)])
    ring_at_core(stim, delay_load + 300)
    delay_read = stim.read(reg.STATUS)
    stim.commit(clear=1)
    span_load, _ = timed_commit(stim, delay_load + 2600, [10], lambda residue: [(reg.ch_control(2), control_word(1, 256))])
    ring_at_core(stim, span_load + 300)
    span_read = stim.read(reg.STATUS)

    # both back in one commit, and a SPAN change at an SC-QAM rate
    ring_at_core(stim, span_load + 2600)
    stim.write(reg.ch_control(2), control_word(1, 0))
    stim.write(reg.ch_delay(2), 1200)
    stim.write(reg.ch_control(3), control_word(1, 1000))
    stim.commit(clear=1)
    ring_at_core(stim, stim.core_lines - 500)
    stim.read(reg.STATUS)

    def epoch(r):
        return r.core.epochs[0]

    def cycle(r, line):
        return line - epoch(r).start_line

    def window_after(r, channel, load, size):
        return erased_from(epoch(r), channel, cycle(r, load) - 1, size)

    stim.expect("one epoch and no burst flag", lambda r: len(r.core.epochs) == 1 and not any(epoch(r).kurtosis.flags))
    stim.expect("erasures exactly at the look-ups without history", erased_exactly_there)
    stim.expect("status and every other output as with the clean code", as_with_clean_code)
    stim.expect("channel 0 erased for the whole derived window after its enable", lambda r: (
        unknown_runs(epoch(r), 0, 0) == [enable_window(7904, 0)] and window_after(r, 0, enable_load, enable_window(7904, 0))))
    stim.expect("channel 1 erased once, within the derived window at 204.8 MS/s", lambda r: (
        len(unknown_runs(epoch(r), 1, 0)) == 1
        and unknown_runs(epoch(r), 1, 0)[0] <= math.ceil(enable_window(1500 - 12, 1) / cycles_per_sample(OFDM))))
    def span_row(r):
        rows, _ = restart_windows(r)
        return next((row for row in rows if row["channel"] == 2 and row["kind"] == "span" and row["load"] == cycle(r, span_load)), None)

    stim.expect("channel 2 erased for the derived window after the DELAY load, and the restart window after the SPAN load",
                lambda r: window_after(r, 2, delay_load, commit_window(2)) and span_row(r) is not None and span_row(r)["exact"])
    stim.expect("channel 2 misses only after its DELAY load, and marks its map codes again", lambda r: (
        Counter(o for n, p, o in epoch(r).aligners[2].lookups if cycle(r, delay_load) - 10 <= n < cycle(r, span_load) - 1)[UNWRITTEN] == 0
        and len(r.entries_near(2, IMPULSE, delay_load + 2200, 1000)) >= 2
        and len(r.entries_near(2, IMPULSE, span_load + 2100, 1000)) >= 2))
    stim.expect("channel 0 marks its map codes after the window", lambda r: len(r.entries_near(0, IMPULSE, 9000, 3500)) >= 4)
    stim.expect("status bits as after the enables", lambda r: (
        status_bits(r, enabled_read, reg.status_unwritten(0) | reg.status_unwritten(1))
        and status_clear(r, enabled_read, MISS_STATUS) and status_clear(r, cleared_read, LOOKUP_STATUS)))
    stim.expect("status bits as after the DELAY and SPAN loads", lambda r: (
        status_bits(r, delay_read, reg.status_miss(2)) and status_clear(r, delay_read, reg.status_unwritten(2))
        and status_bits(r, span_read, reg.status_unwritten(2))))
    return stim


def reset_section():
    rng = random.Random(1015)
    stim = Stimulus(13000)
    power_up(stim)
    channels = {
        0: (1, 0, 400, 4096),
        1: (1, 8, 700, 6144),
        2: (1, 24, 1000, rate_inc(OFDM)),
        3: (1, 0, 500, rate_inc(SCQAM_B)),
        4: (1, 16, 600, rate_inc(OFDM)),
    }
    noise_after_load(stim, rng, configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=channels))
    strobes_at_rate(stim, rng, 0, EVERY_CYCLE, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 1, EVERY_CYCLE, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 2, OFDM, 60, stim.core_lines)
    strobes_at_rate(stim, rng, 3, SCQAM_B, 60, stim.core_lines)
    for line in range(900, 12500, 550):
        impulse(stim, rng, line + rng.randrange(100), 4, amplitude=1900)

    def around_reset(pin_low, pin_high):
        """Channel 4 strobes in the four cycles before the clearing edge, whose look-ups the reset
        cuts, and every channel in the first cycle that the core accepts after it."""
        for line in range(pin_low - 2, pin_low + 2):
            stim.strobe(4, line)
        first = pin_high + 2
        for c in range(2, 5):
            stim.strobe(c, first)
        return first

    # core reset in mid-lookup with a commit pending, which moves DELAY of channel 0
    reset = 3000
    stim.core_reset(reset, CORE_RESET_MIN)
    target = stim.ring_line_after(reset + 4)
    stim.ring_goto(target - 7)  # the commit's request rises at ring line target, inside the reset
    stim.write(reg.ch_delay(0), 420)
    stim.commit()
    pending_first = around_reset(reset, reset + CORE_RESET_MIN)
    ring_at_core(stim, reset + 600)
    pending_read = stim.read(reg.STATUS)
    stim.commit(clear=1)

    # core reset with nothing pending: every channel disabled until the next commit, and no
    # samples until then, so that the default K flags no window
    reset = 6000
    stim.core_reset(reset, CORE_RESET_MIN)
    for line in range(reset, reset + 300):
        stim.adc_valid[line] = 0
    idle_first = around_reset(reset, reset + CORE_RESET_MIN)
    ring_at_core(stim, reset + 200)
    idle_read = stim.read(reg.STATUS)
    stim.commit(clear=1)

    # ring reset in mid-write of a DELAY, then strobes and a status read in the first cycles after it;
    # the core's status bits of the enable above must still be seen
    ring_at_core(stim, 8800)
    before_ring_read = stim.read(reg.STATUS)
    ring_at_core(stim, 9000)
    frame = stim.write(reg.ch_delay(1), 1500)
    stim.ring_reset(frame, RING_RESET_MIN)
    ring_first = stim.core_line_after(frame + RING_RESET_MIN + 2)
    for c in range(2, 5):
        stim.strobe(c, ring_first)
    stim.ring_goto(frame + RING_RESET_MIN + 3)
    ring_read = stim.read(reg.STATUS)
    ring_at_core(stim, 12500)
    stim.read(reg.STATUS)

    def unknown_bits_kept(r):
        before = r.read_value(before_ring_read)
        after = r.read_value(ring_read)
        if before is None or after is None:
            return False
        return before & LOOKUP_STATUS and after & LOOKUP_STATUS == before & LOOKUP_STATUS

    def lookups_at(r, line):
        epoch = r.epoch_at(line)
        return {a.channel: outcome for a in epoch.aligners for n, pair, outcome in a.lookups if n == line - epoch.start_line}

    def lookups_cut(r):
        before = r.core.epochs[0]
        cut = [n for a in before.aligners for n, pair, outcome in a.lookups if n + 5 > len(before.settings)]
        return cut and r.core.epochs[1].start_line == pending_first

    def idle_after_reset(r, first):
        return all(r.core_out[line][2] == 0 for line in range(first - 2, first + 5))

    def erased_first(r, first, channels):
        return all(r.core_out[first + 5][2] >> c & 1 and r.core_out[first + 5][3] >> (2 * c) & 3 == ERASED for c in channels)

    stim.expect("three epochs", lambda r: len(r.core.epochs) == 3)
    stim.expect("no burst flag", lambda r: not any(any(epoch.kurtosis.flags) for epoch in r.core.epochs))
    stim.expect("erasures exactly at the look-ups without history", erased_exactly_there)
    stim.expect("status and every other output as with the clean code", as_with_clean_code)
    stim.expect("look-ups under way at the reset edge give no erasure", lookups_cut)
    stim.expect("first-cycle strobes after the reset with a pending commit are erased", lambda r: (
        idle_after_reset(r, pending_first) and erased_first(r, pending_first, range(2, 5))
        and set(lookups_at(r, pending_first).values()) == {UNWRITTEN}))
    stim.expect("first-cycle strobes after the reset without one give nothing", lambda r: (
        all(r.core_out[line][2] == 0 for line in range(idle_first - 2, idle_first + 100))))
    stim.expect("first-cycle strobes after the ring reset read the map", lambda r: (
        set(lookups_at(r, ring_first).values()) == {HIT}
        and not [line for line, c in erased_lookups(r) if ring_first - 200 <= line < ring_first + 500]))
    stim.expect("the ring reset loads nothing", lambda r: (
        max(r.core.loads) < ring_first and r.epoch_at(ring_first).settings[-1].channels[1].delay == 700))
    stim.expect("status bits as after each reset", lambda r: (
        status_bits(r, pending_read, reg.status_unwritten(0) | reg.status_unwritten(4) | reg.STATUS_CORE_RESET)
        and status_clear(r, pending_read, MISS_STATUS)
        and status_bits(r, idle_read, reg.STATUS_CORE_RESET) and status_clear(r, idle_read, LOOKUP_STATUS)
        and status_clear(r, ring_read, reg.STATUS_CORE_RESET) and unknown_bits_kept(r)))
    return stim


# HISTORY AFTER A CORE RESET
def unwrapped_pair(pair, n, read_delay):
    """Pair of a look-up counted from the first pair of its epoch, negative for cycles before the reset."""
    estimate = 2 * n - read_delay
    return pair + reg.PAIR_WRAP * round((estimate - pair) / reg.PAIR_WRAP)


def stale_lookups(epoch, channel):
    """Strobe cycle and outcome of every look-up whose pair lies before the epoch's reset."""
    found = []
    for n, pair, outcome in epoch.aligners[channel].lookups:
        read_delay = epoch.settings[n + 2].channels[channel].read_delay
        if unwrapped_pair(pair, n, read_delay) < 0:
            found.append((n, outcome))
    return found


def ceil_div(a, b):
    return -(-a // b)


def first_known_cycle(epoch):
    """U, the first cycle with a known code: n_a + 64, with n_a two cycles after the cycle in which the
    count of valid input cycles reaches 16, and 64 cycles the longest hold-off. None when the envelope never
    arms in the epoch."""
    valid = 0
    load = None
    for n, bit in enumerate(epoch.valid):
        valid += bit
        if valid == 16:
            load = n
            break
    if load is None:
        return None
    return load + 2 + 64


def first_counted_word(channel, enable, restart=None):
    """First word that the written-word count takes after an enable in cycle `enable`: its write
    set-up cycle 16k + 96 + c lies at or after the enable, after cycle 88 of the last core reset and
    after the 16 + c cycles that follow the last change of H in cycle `restart`."""
    earliest = max(enable, core.FRESH_CYCLE + 1)
    if restart is not None:
        earliest = max(earliest, restart + 16 + channel)
    return ceil_div(earliest - 96 - channel, 16)


def last_strobe_up_to(pair, read_delay):
    """Last strobe edge whose pair is at most the odd pair `pair`."""
    return ceil_div(pair + 1 + read_delay, 2) - 1


def settings_changes(epoch, channel):
    """Cycles in which the channel is enabled, H changes or Dn changes, as (cycle, kind)."""
    found = []
    previous = epoch.settings[0].channels[channel]
    for n in range(1, len(epoch.settings)):
        now = epoch.settings[n].channels[channel]
        if now.enable and not previous.enable:
            found.append((n, "enable"))
        elif now.half_span != previous.half_span:
            found.append((n, "span"))
        elif now.enable and now.read_delay != previous.read_delay:
            found.append((n, "delay"))
        previous = now
    return found


def lookup_class(aligner, n, outcome):
    """'none' without history, 'forced' for a forced 11 read from the map, 'map' for a genuine read."""
    if outcome != HIT:
        return "none"
    return "forced" if aligner.lookup_codes[n][1] else "map"


def restart_windows(result):
    """Every run of 11s that follows an enable, a core reset, a change of H or a DELAY change, held
    to its derived run. The run starts with the first strobe that the new settings serve, edge t - 2
    for settings acting from cycle t (edge 0 after a reset). It covers the strobes whose pair lies
    before the first counted word, or at or before the last pair coded 11 without a decision or
    after the change of H. Every strobe inside it must return 11 without a genuine mark, and every
    strobe of the next 64 cycles a map code. A DELAY change keeps the history, so only the bound
    applies to it. Each window is also held to the closed form of its case. A window whose settings
    change before it has been checked, or whose Dn lies outside the group delay range, is skipped.
    Returns a row for each window and the count skipped."""
    rows = []
    skipped = 0
    for number, epoch in enumerate(result.core.epochs):
        end = len(epoch.settings)
        known = first_known_cycle(epoch)
        for c, aligner in enumerate(epoch.aligners):
            classes = {n: lookup_class(aligner, n, outcome) for n, pair, outcome in aligner.lookups}
            enable_start = None
            restart = None
            changes = settings_changes(epoch, c)
            first_enable = next((n for n, kind in changes if kind == "enable"), None)
            for t, kind in changes:
                now = epoch.settings[t].channels[c]
                if kind == "enable":
                    enable_start = t
                if kind == "span" or (kind == "enable" and now.half_span != epoch.settings[t - 1].channels[c].half_span):
                    restart = t
                if not now.enable:
                    continue
                read_delay = now.read_delay
                half = now.half_span
                load = t - 1
                first = max(t - 2, 0)

                # pairs without history or coded 11, under the new settings
                k_first = first_counted_word(c, enable_start, restart)
                last_forced = -1
                reset_pair = None
                if known is not None:
                    reset_pair = 2 * known - 1 + 2 * epoch.settings[known + 79].channels[c].half_span \
                        if known + 79 < end else None
                    if reset_pair is not None:
                        last_forced = reset_pair
                span_pair = None
                if restart is not None:
                    span_pair = 2 * (restart - 80) + 1 + 2 * epoch.settings[restart].channels[c].half_span
                    last_forced = max(last_forced, span_pair)
                last = last_strobe_up_to(max(32 * k_first - 1, last_forced), read_delay)
                unwritten_last = last_strobe_up_to(32 * k_first - 1, read_delay)

                if kind == "delay":
                    frame = ceil_div(load + 1 - 8 - c, 16)
                    last = max(last, 16 * frame + 31)
                horizon = last + 64
                if known is None or reset_pair is None or not 225 <= read_delay <= 7904 \
                        or horizon + 3 >= end or not constant_until(epoch, c, t, horizon + 2):
                    skipped += 1
                    continue

                seen = {n: classes[n] for n in classes if first <= n <= horizon}
                inside = [n for n in seen if n <= last]
                outside = [n for n in seen if n > last]
                if any(seen[n] != "map" for n in outside):
                    raise AssertionError(f"epoch {number} channel {c}: {kind} in cycle {t}, strobe edges after {last} "
                                         f"without history or coded 11")
                if kind == "delay":
                    run = [n for n in inside if seen[n] != "map"]
                    length = max(run) - first + 1 if run else 0
                    formula = 16 * frame + 31 - (load - 1) + 1
                    if length > max(formula, last - first + 1) or (last == 16 * frame + 31 and length > 41 - c):
                        raise AssertionError(f"epoch {number} channel {c}: DELAY change in cycle {t}, run {length} above {formula}")
                else:
                    if any(seen[n] == "map" for n in inside):
                        raise AssertionError(f"epoch {number} channel {c}: {kind} in cycle {t}, a map code inside strobe "
                                             f"edges {first} to {last}")
                    if any((seen[n] == "none") != (n <= unwritten_last) for n in inside):
                        raise AssertionError(f"epoch {number} channel {c}: {kind} in cycle {t}, look-ups without history "
                                             f"other than up to strobe edge {unwritten_last}")
                    length = last - first + 1
                    formula = window_formula(kind, c, t, enable_start, restart, read_delay, half, known,
                                             epoch.settings[known + 79].channels[c].half_span, span_pair)
                    if formula is not None and formula != length:
                        raise AssertionError(f"epoch {number} channel {c}: {kind} in cycle {t}, run of {length} strobe "
                                             f"cycles against the closed form's {formula}")
                miss = sum(1 for n in inside if seen[n] == "none" and aligner_outcome(aligner, n) == MISS)
                if kind == "enable" and miss:
                    raise AssertionError(f"epoch {number} channel {c}: enable in cycle {t} sets the miss bit")
                rows.append({
                    "epoch": number, "channel": c, "kind": kind,
                    "after_reset": number > 0 and kind == "enable" and t == first_enable,
                    "pending": t == 1, "load": load, "read_delay": read_delay, "half": half, "first": first,
                    "last": last, "bound": length if formula is None else formula, "length": length,
                    "closed_form": formula is not None and kind != "delay",
                    "samples": len([n for n in inside if seen[n] != "map"]),
                    "forced": sum(1 for n in inside if seen[n] == "forced"), "miss": miss,
                    "unwritten": sum(1 for n in inside if seen[n] == "none") - miss,
                    "exact": (last in seen or kind == "delay") and (last + 1) in seen,
                })
    return rows, skipped


def aligner_outcome(aligner, n):
    return next(outcome for m, pair, outcome in aligner.lookups if m == n)


def window_formula(kind, c, t, enable_start, restart, read_delay, half, known, reset_half, span_pair):
    """Length W of a run in strobe cycles in the closed form of its case, or None for a
    case that it does not write out (an enable within the 16 + c cycles or the 2H + 2 forced pairs of
    a change of H made while the channel was disabled, or a change of H soon after an enable)."""
    load = t - 1
    half_dn = ceil_div(read_delay, 2)
    reset_pair = 2 * known - 1 + 2 * reset_half
    if kind == "enable" and t == 1:
        return half_dn + known + half if reset_half == half else None
    if kind == "enable" and restart == t:
        enable_word = ceil_div(max(t + 16 + c, core.FRESH_CYCLE + 1) - 96 - c, 16)
        last_pair = max(32 * enable_word - 1, reset_pair, 2 * load - 157 + 2 * half)
        return ceil_div(last_pair + 1 + read_delay, 2) - load + 1
    if kind == "enable" and restart != t:
        enable_word = ceil_div(max(t, core.FRESH_CYCLE + 1) - 96 - c, 16)
        if restart is not None and (restart + 16 + c > max(t, core.FRESH_CYCLE + 1)
                                    or span_pair > max(32 * enable_word - 1, reset_pair)):
            return None
        if 32 * enable_word - 1 >= reset_pair:
            return 16 * enable_word + half_dn - t + 2
        return max(16 * enable_word + half_dn, ceil_div(reset_pair + 1 + read_delay, 2)) - load + 1
    if kind == "span" and enable_start is not None and enable_start + 16 + c <= t:
        first_word = ceil_div(load - 79, 16)
        last_pair = max(32 * first_word - 1, 2 * load - 157 + 2 * half)
        if reset_pair > last_pair:
            return None
        return ceil_div(last_pair + 1 + read_delay, 2) - load + 1
    return None


def stale_pairs(result):
    """Look-ups of pairs from before their epoch's reset, each of which must find no history."""
    count = 0
    for number, epoch in enumerate(result.core.epochs):
        for c in range(len(epoch.aligners)):
            for n, outcome in stale_lookups(epoch, c):
                if outcome == HIT:
                    raise AssertionError(f"epoch {number} channel {c}: strobe cycle {n} hits a pair from before the reset")
                count += 1
    return count


def undecided_lookups(result):
    """Look-ups whose window, pairs r - 2H to r, reaches back before the core reset, the envelope's
    first known code or the last change of H served. Each must return 11. Returns their count and
    raises on the first that does not."""
    count = 0
    for number, epoch in enumerate(result.core.epochs):
        known = first_known_cycle(epoch)
        for c, aligner in enumerate(epoch.aligners):
            restarts = [t for t, kind in settings_changes(epoch, c) if kind == "span"]
            for n, pair, outcome in aligner.lookups:
                settings = epoch.settings[n + 2].channels[c]
                position = unwrapped_pair(pair, n, settings.read_delay)
                oldest = position - 2 * settings.half_span
                served = [t for t in restarts if t - 2 <= n]
                limit = 2 * known - 1 if known is not None else position
                if served:
                    limit = max(limit, 2 * (served[-1] - 80) + 1)
                if oldest > limit:
                    continue
                count += 1
                if aligner.lookup_codes[n][0] != ERASED:
                    raise AssertionError(f"epoch {number} channel {c}: strobe edge {n} reads pair {position}, whose "
                                         f"window reaches back to pair {oldest}, as {aligner.lookup_codes[n][0]:02b}")
    return count


def constant_until(epoch, channel, first, last):
    """The channel's settings stay those of cycle `first` up to cycle `last`, or the epoch ends."""
    settings = epoch.settings[first].channels[channel]
    return all(s.channels[channel] == settings for s in epoch.settings[first:last + 1])


def enable_cycles(epoch, channel):
    """First cycle of every stretch in which the channel is enabled."""
    found = []
    previous = 0
    for n, settings in enumerate(epoch.settings):
        enable = settings.channels[channel].enable
        if enable and not previous:
            found.append(n)
        previous = enable
    return found


def crossing_of(stim, frame):
    """Core edges of the crossing of a commit written by the frame that starts on ring line `frame`:
    the first synchronizer flop takes the request, the load, the last edge before the ring's first
    flop takes the acknowledge, and the first flop takes the dropped request."""
    request_time = ring_edge_time(commit_edge_line(frame))
    capture = (request_time - core_edge_time(0, stim.core_period)) // stim.core_period + 1
    ack_ring = stim.ring_line_after(capture + 2)
    return {
        "capture": capture,
        "load": capture + 2,
        "ack": (ring_edge_time(ack_ring) - core_edge_time(0, stim.core_period) - 1) // stim.core_period,
        "drop": stim.core_line_after(ack_ring + 2),
    }


def commit_crossing(stim, line, frame=None):
    """A commit of the ring-side settings from core line `line` on, or from ring line `frame`, and the
    core edges of its crossing."""
    if frame is None:
        ring_at_core(stim, line)
    else:
        stim.ring_goto(frame)
    return crossing_of(stim, stim.commit())


def first_accepted(pin_low, length):
    """First core line of the epoch after a reset whose pin is low from line pin_low on."""
    return pin_low + length + 2


def core_reset_at_edge(stim, edge):
    """A minimum core reset whose first clearing edge is `edge`. Returns the epoch's first line."""
    stim.core_reset(edge - 2, CORE_RESET_MIN)
    return first_accepted(edge - 2, CORE_RESET_MIN)


def load_at_or_after(stim, line):
    """A commit written so that its load falls on the first core line from `line` on that a ring
    edge allows, with the core out of reset by then. Returns the load line."""
    frame = stim.cursor
    while predicted_load(stim, frame) < line:
        frame += 1
    stim.ring_goto(frame)
    stim.commit()
    return predicted_load(stim, frame)


def strobe_first_cycle(stim, line, channels):
    for c in channels:
        stim.strobe(c, line)


# The 204.8 MS/s increment of these runs is taken when the module loads, at 941 ps, so that the 833 ps
# runs keep the vectors they were checked with (21250 at either period).
STALE_OFDM_INC = rate_inc(OFDM)
STALE_CHANNELS = {}
STALE_STATUS = 0
STALE_LAST = 0  # the last channel, strobed in every cycle
STALE_SLOW = 0


def use_stale_channels():
    """Channels 0 to 2, the third from last (1.5 cycles a strobe) and the last (every cycle)."""
    global STALE_CHANNELS, STALE_STATUS, STALE_LAST, STALE_SLOW
    STALE_LAST = reg.NUM_CHANNELS - 1
    STALE_SLOW = reg.NUM_CHANNELS - 3
    STALE_CHANNELS = {
        0: (1, 0, 300, 4096),
        1: (1, 8, 644, 4096),
        2: (1, 24, 612, STALE_OFDM_INC),
        STALE_SLOW: (1, 16, 528, 6144),
        STALE_LAST: (1, 0, 226, 4096),
    }
    STALE_STATUS = reg.STATUS_CORE_RESET
    for c in STALE_CHANNELS:
        STALE_STATUS |= reg.status_unwritten(c)


use_stale_channels()


def stale_traffic(stim, rng, first):
    """Settings, noise and strobes of the stale runs. The noise starts after the commit has loaded
    K, since the default K flags bursts in noise."""
    noise_after_load(stim, rng, configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=STALE_CHANNELS))
    for c in (0, 1, STALE_LAST):
        stim.strobe_schedule(c, first + 20, 1.0, stim.core_lines)
    strobes_at_rate(stim, rng, 2, OFDM, first + 20, stim.core_lines)
    stim.strobe_schedule(STALE_SLOW, first + 20.25, 1.5, stim.core_lines)


def reset_frame_section():
    rng = random.Random(1020)
    stim = Stimulus(15000)
    power_up(stim)
    stale_traffic(stim, rng, EPOCH_START)

    # Sixteen core resets in mid-traffic, whose first clearing edge takes each cycle of the map frame in
    # turn. Every fourth pair of them is longer than the minimum. Even phases have a commit pending
    # through the reset, with a new DELAY for channel 0. Odd phases have none: a commit with a new
    # DELAY loads in frame 0 to 5 after the reset, and no sample comes until the first window that is
    # judged with the committed K.
    delays = (300, 332, 364)
    resets = []
    start = EPOCH_START
    line = 1500
    for phase in range(16):
        length = CORE_RESET_MIN if phase % 4 < 2 else CORE_RESET_MIN + 5 * phase + rng.randrange(8)
        pending = phase % 2 == 0
        edge = line + (phase - (line - start)) % 16
        pin_low = edge - 2
        ring_at_core(stim, pin_low - 150)
        stim.write(reg.ch_delay(0), delays[phase % 3])
        if pending:
            stim.ring_goto(stim.ring_line_after(pin_low + 4) - 3)
            stim.commit()
        stim.core_reset(pin_low, length)
        before = start
        start = first_accepted(pin_low, length)
        strobe_first_cycle(stim, start, STALE_CHANNELS)
        frame = None
        load = start
        if not pending:
            frame = (phase // 2) % 6
            load = load_at_or_after(stim, start + 16 * frame + 2)
            for k in range(start, load + 72):
                stim.adc_valid[k] = 0
        impulse(stim, rng, load + 250, 4, amplitude=1900)
        ring_at_core(stim, start + 470)
        status = stim.read(reg.STATUS)
        stim.commit(clear=1)
        resets.append((phase, edge, before, start, length, frame, load, status))
        line = start + 760
    ring_at_core(stim, line)
    stim.read(reg.STATUS)

    def epoch_of(r, start):
        return next(number for number, epoch in enumerate(r.core.epochs) if epoch.start_line == start)

    def phases_taken(r):
        return sorted((edge - r.epoch_at(edge - 1).start_line) % 16 for phase, edge, *rest in resets) == list(range(16))

    def loads_as_planned(r):
        for phase, edge, before, start, length, frame, load, status in resets:
            if load not in r.core.loads:
                return False
            if frame is not None and not 16 * frame + 1 <= load - start <= 16 * frame + 16:
                return False
        return True

    def windows_after_each(r):
        rows, _ = restart_windows(r)
        for phase, edge, before, start, length, frame, load, status in resets:
            found = rows_of(rows, epoch_of(r, start))
            if sorted(found) != sorted(STALE_CHANNELS) or any(row["pending"] != (frame is None) for row in found.values()):
                return False
            if found[0]["read_delay"] != delays[phase % 3]:
                return False
        return True

    def first_cycle_strobes(r):
        for phase, edge, before, start, length, frame, load, status in resets:
            epoch = r.core.epochs[epoch_of(r, start)]
            for c in STALE_CHANNELS:
                outcome = next((o for n, pair, o in epoch.aligners[c].lookups if n == 0), None)
                if outcome != (UNWRITTEN if frame is None else None):
                    return False
        return True

    stim.expect("an epoch for every reset", lambda r: len(r.core.epochs) == 1 + len(resets))
    stim.expect("no burst flag", lambda r: not any(any(epoch.kurtosis.flags) for epoch in r.core.epochs))
    stim.expect("clearing edges on all sixteen cycles of the map frame", phases_taken)
    stim.expect("resets at the minimum length and longer", lambda r: (
        sum(length == CORE_RESET_MIN for *rest, length, frame, load, status in resets) >= 4
        and sum(length > CORE_RESET_MIN for *rest, length, frame, load, status in resets) >= 4))
    stim.expect("pending commits load in cycle 0, the others in frames 0 to 5", loads_as_planned)
    stim.expect("every enabled channel's window checked after each reset, at the new DELAY", windows_after_each)
    stim.expect("first-cycle strobes are unwritten reads with a pending commit and give nothing otherwise", first_cycle_strobes)
    stim.expect("status after each reset shows the reset and unwritten reads and no miss", lambda r: all(
        status_bits(r, status, STALE_STATUS) and status_clear(r, status, MISS_STATUS) for *rest, status in resets))
    stim.expect("erasures exactly at the look-ups without history or with a forced 11", erased_exactly_there)
    stim.expect("pairs from before each reset never hit", lambda r: stale_pairs(r) > 0)
    stim.expect("every look-up whose window reaches back before the reset or the warm-up returns 11",
                lambda r: undecided_lookups(r) > 0)
    stim.expect("map codes again after each window", lambda r: all(
        r.entries_near(c, IMPULSE, load + 250 + STALE_CHANNELS[c][2] // 2, 60) for *rest, load, status in resets for c in (1, STALE_LAST)))
    return stim


def fresh_word_section():
    rng = random.Random(1022)
    stim = Stimulus(3000)
    power_up(stim)

    # Channels 1 to the last at Dn = 240, with a commit pending through a core reset. Word -1, set up in cycle
    # 80 + c, holds pairs from before the reset; the read of frame 5 fetches it, and the strobes of edges
    # 104 to 119 alone read its pairs. Each must be an unwritten read, so the status shows whether the
    # word was counted: a history_fresh set before cycle 80 + c would make those look-ups hits.
    channels = {c: (1, 0, 240, 4096) for c in range(1, reg.NUM_CHANNELS)}
    configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=channels)
    noise(stim, rng, 900, stim.core_lines, 200)
    stim.ring_wait(8)  # until the handshake of the settings has ended, so the clearing commit is not refused
    stim.commit(clear=1)
    reset = 1600
    stim.core_reset(reset, CORE_RESET_MIN)
    stim.ring_goto(stim.ring_line_after(reset + 4) - 3)
    stim.commit()
    start = first_accepted(reset, CORE_RESET_MIN)
    edges = range(104, 120)
    for c in channels:
        for n in edges:
            stim.strobe(c, start + n)
    ring_at_core(stim, start + 300)
    status = stim.read(reg.STATUS)
    stim.commit(clear=1)
    ring_at_core(stim, start + 600)
    stim.read(reg.STATUS)

    def word_minus_one(r):
        epoch = r.core.epochs[1]
        for c in channels:
            found = [(unwrapped_pair(pair, n, 240) >> 5, outcome) for n, pair, outcome in epoch.aligners[c].lookups]
            if sorted(found) != [(-1, UNWRITTEN)] * len(edges):
                return False
        return True

    stim.expect("the commit pending through the reset loads in cycle 0", lambda r: start in r.core.loads)
    stim.expect("every look-up reads word -1 and is an unwritten read", word_minus_one)
    stim.expect("the status shows the unwritten reads of word -1 and nothing else of the look-ups", lambda r: (
        status_bits(r, status, sum(reg.status_unwritten(c) for c in channels) | reg.STATUS_CORE_RESET)
        and status_clear(r, status, MISS_STATUS | reg.status_unwritten(0))))
    stim.expect("erasures exactly at the look-ups without history", erased_exactly_there)
    return stim


def rows_of(rows, epoch):
    """Windows of the first enable after the epoch's reset, by channel."""
    return {row["channel"]: row for row in rows if row["epoch"] == epoch and row["after_reset"]}


def stale_commit_section():
    rng = random.Random(1016)
    stim = Stimulus(run_lines(34000, 38500))  # the crossing takes more core edges at 833 ps
    power_up(stim)
    stale_traffic(stim, rng, EPOCH_START)

    # A commit of the loaded settings and a minimum core reset, whose first clearing edge takes each
    # core edge of the commit's crossing in turn: from the edge before the first synchronizer flop takes
    # the request to the edge after the core drops its acknowledge. The commit reloads after the reset
    # exactly when the ring has not taken the acknowledge. The ring edges are 10.6 core cycles apart at 941 ps
    # and 12.0 at 833 ps, and each segment starts 3 cycles later than the last, so the clearing edges fall on
    # different phases of the map frame.
    segments = []
    line = 1700
    step = 0
    start = EPOCH_START
    while True:
        crossing = commit_crossing(stim, line)
        edge = crossing["capture"] - 1 + step
        before = start
        if edge > crossing["drop"] + 3:
            break
        reload = edge <= crossing["ack"]
        start = core_reset_at_edge(stim, edge)
        strobe_first_cycle(stim, start, STALE_CHANNELS)
        impulse(stim, rng, start + 200, 4, amplitude=1900)
        if not reload:
            # the channels stay disabled until a fresh commit, loaded before cycle 96
            ring_at_core(stim, start)
            stim.commit()
        ring_at_core(stim, start + 480)
        status = stim.read(reg.STATUS)
        stim.commit(clear=1)
        segments.append((edge, start, reload, status, before))
        line = start + 640 + 3 * step
        step += 1

    # requests that reach the core as the reset ends: loads in cycles 0, 1 and 2
    ends = []
    for cycle in range(3):
        start = commit_crossing(stim, line)["load"] - cycle
        stim.core_reset(start - CORE_RESET_MIN - 2, CORE_RESET_MIN)
        strobe_first_cycle(stim, start, STALE_CHANNELS)
        impulse(stim, rng, start + 200, 4, amplitude=1900)
        ring_at_core(stim, start + 480)
        status = stim.read(reg.STATUS)
        stim.commit(clear=1)
        ends.append((cycle, start, status))
        line = start + 700
    ring_at_core(stim, line)
    stim.read(reg.STATUS)

    def epoch_of(r, start):
        return next(number for number, epoch in enumerate(r.core.epochs) if epoch.start_line == start)

    def reloads_as_planned(r):
        return all((start in r.core.loads) == reload for edge, start, reload, status, before in segments)

    def loads_at_end(r):
        return all(start + cycle in r.core.loads for cycle, start, status in ends)

    def phases(r):
        found = set()
        for edge, start, reload, status, _ in segments:
            before = r.epoch_at(edge - 1)
            found.add((edge - before.start_line) % 16)
        return found

    def worst_reached(r):
        rows, _ = restart_windows(r)
        pending = [epoch_of(r, start) for edge, start, reload, status, _ in segments if reload]
        pending += [epoch_of(r, start) for cycle, start, status in ends if cycle < 2]
        for number in pending:
            found = rows_of(rows, number)
            for c in (0, 1, STALE_LAST):
                if c not in found or found[c]["first"] != 0 or found[c]["samples"] != found[c]["bound"]:
                    return False
        return True

    def first_cycle_strobes(r):
        served = [(start, reload) for edge, start, reload, status, _ in segments]
        served += [(start, cycle < 2) for cycle, start, status in ends]
        for start, reload in served:
            epoch = r.core.epochs[epoch_of(r, start)]
            for c in STALE_CHANNELS:
                outcome = next((o for n, pair, o in epoch.aligners[c].lookups if n == 0), None)
                if outcome != (UNWRITTEN if reload else None):
                    return False
        return True

    def status_after_each(r):
        frames = [s[3] for s in segments] + [e[2] for e in ends]
        return all(status_bits(r, frame, STALE_STATUS) and status_clear(r, frame, MISS_STATUS) for frame in frames)

    def marks_after_each(r):
        starts = [s[1] for s in segments] + [e[1] for e in ends]
        return all(r.entries_near(c, IMPULSE, start + 200 + STALE_CHANNELS[c][2] // 2, 60) for start in starts for c in (0, 1, STALE_LAST))

    stim.expect("an epoch for every reset", lambda r: len(r.core.epochs) == 1 + len(segments) + len(ends))
    stim.expect("no burst flag", lambda r: not any(any(epoch.kurtosis.flags) for epoch in r.core.epochs))
    stim.expect("the commit reloads after the reset exactly when the ring has not taken the acknowledge", reloads_as_planned)
    stim.expect("requests that reach the core as the reset ends load in cycles 0 to 2", loads_at_end)
    stim.expect("clearing edges on eight or more phases of the map frame", lambda r: len(phases(r)) >= 8)
    stim.expect("a clearing edge on every core edge of the crossing", lambda r: len(segments) == step)
    stim.expect("erasures exactly at the look-ups without history", erased_exactly_there)
    stim.expect("pairs from before each reset never hit", lambda r: stale_pairs(r) > 0)
    stim.expect("every look-up whose window reaches back before the reset or the warm-up returns 11",
                lambda r: undecided_lookups(r) > 0)
    stim.expect("strobes of every cycle reach the bound after every reset with a pending commit", worst_reached)
    stim.expect("first-cycle strobes miss where the commit loads by cycle 1, and give nothing otherwise", first_cycle_strobes)
    stim.expect("status after each reset shows the reset, misses and unwritten reads", status_after_each)
    stim.expect("map codes again after each window", marks_after_each)
    return stim


def stale_enable_section():
    rng = random.Random(1017)
    stim = Stimulus(8800)

    # power-up from an unknown state, both resets at their minimum lengths
    stim.core_reset(0, CORE_RESET_MIN)
    stim.ring_reset(0, RING_RESET_MIN)
    stim.ring_goto(RING_RESET_MIN + 3)
    stale_traffic(stim, rng, first_accepted(0, CORE_RESET_MIN))

    # core resets in mid-traffic with no commit under way, each followed by a commit of the same
    # settings that loads in a chosen cycle, before and after cycle 96
    enables = []
    line = 1500
    for cycle in (10, 45, 78, 92, 200):
        ring_at_core(stim, line - 100)
        stim.core_reset(line, CORE_RESET_MIN)
        start = first_accepted(line, CORE_RESET_MIN)
        strobe_first_cycle(stim, start, STALE_CHANNELS)
        load = load_at_or_after(stim, start + cycle)

        # no samples until the first window judged with the committed K
        for k in range(start, load + 72):
            stim.adc_valid[k] = 0
        impulse(stim, rng, load + 250, 4, amplitude=1900)
        ring_at_core(stim, load + 420)
        status = stim.read(reg.STATUS)

        # the last enable keeps its status bits for the ring reset below
        if cycle != 200:
            stim.commit(clear=1)
        enables.append((cycle, start, load, status))
        line = load + 700

    # ring reset alone in mid-traffic, strobes in the first core cycle after it, and the settings
    # written again; their commit loads what the core already holds
    ring_at_core(stim, line)
    before_ring_read = stim.read(reg.STATUS)
    frame = stim.cursor
    stim.ring_reset(frame, RING_RESET_MIN)
    ring_first = stim.core_line_after(frame + RING_RESET_MIN + 2)
    strobe_first_cycle(stim, ring_first, STALE_CHANNELS)
    stim.ring_goto(frame + RING_RESET_MIN + 3)
    ring_read = stim.read(reg.STATUS)
    configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=STALE_CHANNELS)

    # both resets together at their minimum lengths, strobes in the first cycle after each
    ring_line = stim.ring_line_after(stim.core_line_after(stim.cursor) + 200)
    core_line = (ring_edge_time(ring_line) - core_edge_time(0, stim.core_period)) // stim.core_period
    stim.core_reset(core_line, CORE_RESET_MIN)
    stim.ring_reset(ring_line, RING_RESET_MIN)
    both_start = first_accepted(core_line, CORE_RESET_MIN)
    both_ring_first = stim.core_line_after(ring_line + RING_RESET_MIN + 2)
    strobe_first_cycle(stim, both_start, STALE_CHANNELS)
    strobe_first_cycle(stim, both_ring_first, STALE_CHANNELS)
    stim.ring_goto(ring_line + RING_RESET_MIN + 3)
    both_read = stim.read(reg.STATUS)
    last_load = predicted_load(stim, configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=STALE_CHANNELS))
    for k in range(both_start, last_load + 72):
        stim.adc_valid[k] = 0
    ring_at_core(stim, last_load + 600)
    stim.read(reg.STATUS)

    def epoch_of(r, start):
        return next(number for number, epoch in enumerate(r.core.epochs) if epoch.start_line == start)

    def loads_as_planned(r):
        return all(load in r.core.loads and cycle <= load - start < cycle + ring_step(stim)
                   for cycle, start, load, status in enables)

    def nothing_until_load(r):
        for start, load in [(start, load) for cycle, start, load, status in enables] + [(both_start, last_load)]:
            if any(r.core_out[line][2] for line in range(start, load + 4)):
                return False
        return True

    def ring_first_hits(r):
        epoch = r.epoch_at(ring_first)
        n = ring_first - epoch.start_line
        found = [next((o for m, pair, o in epoch.aligners[c].lookups if m == n), None) for c in STALE_CHANNELS]
        return found == [HIT] * len(STALE_CHANNELS)

    def core_bits_kept(r):
        before = r.read_value(before_ring_read)
        after = r.read_value(ring_read)
        return before is not None and after is not None and before & LOOKUP_STATUS and after == before & ~reg.STATUS_CORE_RESET

    def windows_after_enables(r):
        rows, _ = restart_windows(r)
        for cycle, start, load, status in enables:
            found = rows_of(rows, epoch_of(r, start))
            if sorted(found) != sorted(STALE_CHANNELS) or any(row["pending"] or not row["after_reset"] for row in found.values()):
                return False
        return True

    def marks_after_each(r):
        return all(r.entries_near(c, IMPULSE, load + 250 + STALE_CHANNELS[c][2] // 2, 60)
                   for cycle, start, load, status in enables for c in (0, 1, STALE_LAST))

    stim.expect("an epoch for the power-up and each core reset", lambda r: len(r.core.epochs) == 1 + len(enables) + 1)
    stim.expect("no burst flag", lambda r: not any(any(epoch.kurtosis.flags) for epoch in r.core.epochs))
    stim.expect("each enable loads where planned, after the reset", loads_as_planned)
    stim.expect("first-cycle strobes after a core reset give nothing until the enable", nothing_until_load)
    stim.expect("first-cycle strobes after the ring reset read the map", ring_first_hits)
    stim.expect("the ring reset keeps the core's status bits", core_bits_kept)
    stim.expect("both resets together leave no commit pending", lambda r: (
        not [load for load in r.core.loads if both_start - 40 <= load < last_load] and last_load in r.core.loads))
    stim.expect("erasures exactly at the look-ups without history", erased_exactly_there)
    stim.expect("pairs from before each reset never hit", lambda r: stale_pairs(r) > 0)
    stim.expect("every look-up whose window reaches back before the reset or the warm-up returns 11",
                lambda r: undecided_lookups(r) > 0)
    stim.expect("every enabled channel's window checked after each reset", windows_after_enables)
    def status_as_windows(r):
        rows, _ = restart_windows(r)
        for cycle, start, load, status in enables:
            bits = reg.STATUS_CORE_RESET
            for c, row in rows_of(rows, epoch_of(r, start)).items():
                bits |= (reg.status_miss(c) if row["miss"] else 0) | (reg.status_unwritten(c) if row["unwritten"] else 0)
            if not status_bits(r, status, bits):
                return False
        return True

    stim.expect("status after each enable shows the reset and the misses and unwritten reads of its windows", status_as_windows)
    stim.expect("both resets together clear the status", lambda r: status_clear(r, both_read, reg.STATUS_CORE_RESET | LOOKUP_STATUS))
    stim.expect("map codes again after each window", marks_after_each)
    return stim


# EVENTS ACROSS A SPAN CHANGE
def span_two_commits_section():
    rng = random.Random(1018)
    stim = Stimulus(12000)
    power_up(stim)
    narrow = {0: 16, 1: 8, 2: 0, 3: 40}
    wide = {0: 255, 1: 600, 2: 100, 3: 1000}
    channels = {
        0: (1, narrow[0], 900, 4096),
        1: (1, narrow[1], 1600, rate_inc(OFDM)),
        2: (1, narrow[2], 700, 6144),
        3: (1, narrow[3], 2200, rate_inc(OFDM)),
    }
    noise_after_load(stim, rng, configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=channels))
    stim.strobe_schedule(0, 60, 1.0, stim.core_lines)
    strobes_at_rate(stim, rng, 1, OFDM, 60, stim.core_lines)
    stim.strobe_schedule(2, 60.25, 1.5, stim.core_lines)
    strobes_at_rate(stim, rng, 3, OFDM, 60, stim.core_lines)
    for line in range(1500, 3000, 500):
        impulse(stim, rng, line, 4, amplitude=1900)

    # the wide span committed with the channels disabled, then the enable alone
    ring_at_core(stim, 3300)
    for c in channels:
        stim.write(reg.ch_control(c), control_word(0, wide[c]))
    disable_load = predicted_load(stim, stim.commit())
    ring_at_core(stim, disable_load + 1000)
    for c in channels:
        stim.write(reg.ch_control(c), control_word(1, wide[c]))
    enable_load = predicted_load(stim, stim.commit())

    # An impulse while the channels are disabled lies, with its widened tail, before the first word
    # written after the enable, which holds the samples from 96 + c cycles before it. Its pairs find
    # no history. Every later impulse is marked with the wide span.
    impulse(stim, rng, disable_load + 200, 4, amplitude=1900)
    marked = list(range(enable_load + 300, stim.core_lines - 1400, 1100))
    for line in marked:
        impulse(stim, rng, line, 4, amplitude=1900)
    ring_at_core(stim, stim.core_lines - 200)
    stim.read(reg.STATUS)

    def wide_marks(r, c, line):
        epoch = r.core.epochs[0]
        settings = epoch.settings[line - epoch.start_line + 80].channels[c]
        first_mark = line + (settings.delay - settings.half_span) // 2
        return settings.span == wide[c] and r.entries_near(c, IMPULSE, first_mark, 40)

    def quiet_while_disabled(r):
        return not any(r.core_out[line][2] & 0xF for line in range(disable_load + 4, enable_load + 4))

    def windows_after_enable(r):
        rows, _ = restart_windows(r)
        return all(any(row["channel"] == c and row["load"] == enable_load - EPOCH_START for row in rows) for c in channels)

    stim.expect("both commits load where predicted", lambda r: {disable_load, enable_load} <= set(r.core.loads))
    stim.expect("no erasure while the channels are disabled", quiet_while_disabled)
    stim.expect("the pairs after the enable find history exactly from the derived window on", windows_after_enable)
    stim.expect("every event after the enable is marked with the wide span", lambda r: all(
        wide_marks(r, c, line) for line in marked for c in channels))
    stim.expect("erasures exactly at the look-ups without history", erased_exactly_there)
    return stim


def span_widen_section():
    rng = random.Random(1019)
    stim = Stimulus(run_lines(12000, 17000))  # the SPAN commit waits for a read set-up cycle
    power_up(stim)
    narrow = {0: 8, 1: 16, 2: 0, 3: 4}
    wide = {0: 200, 1: 600, 2: 1, 3: 4095}
    channels = {
        0: (1, narrow[0], 1600, 4096),
        1: (1, narrow[1], 2400, rate_inc(OFDM)),
        2: (1, narrow[2], 1200, 6144),
        3: (1, narrow[3], 4400, 4096),
    }
    noise_after_load(stim, rng, configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=channels))
    stim.strobe_schedule(0, 60, 1.0, stim.core_lines)
    strobes_at_rate(stim, rng, 1, OFDM, 60, stim.core_lines)
    stim.strobe_schedule(2, 60.25, 1.5, stim.core_lines)
    stim.strobe_schedule(3, 60, 1.0, stim.core_lines)
    for line in range(1700, 3000, 450):
        impulse(stim, rng, line, 4, amplitude=1900)

    # SPAN widened on the enabled channels: 0 to 1 on channel 2 keeps H, 4,095 on channel 3 is the largest.
    # Channel 3 loads it in its read set-up cycle, so the read that still uses the old Dn lands after the
    # restart and its strobes miss for one word.
    ring_at_core(stim, 3500)
    stim.commit(clear=1)
    load, _ = timed_commit(stim, 4000, [11], lambda residue: [(reg.ch_control(c), control_word(1, wide[c])) for c in channels])

    # events widened with the old span just before the load, and events after it
    for line in (load - 100, load - 280, load - 460, load - 640):
        impulse(stim, rng, line, 4, amplitude=1900)
    after = list(range(load + 3400, stim.core_lines - 1400, 900))
    for line in after:
        impulse(stim, rng, line, 4, amplitude=1900)
    ring_at_core(stim, load + 3400)
    status = stim.read(reg.STATUS)
    stim.commit(clear=1)
    ring_at_core(stim, stim.core_lines - 200)
    stim.read(reg.STATUS)

    restarted = [c for c in channels if narrow[c] >> 1 != wide[c] >> 1]

    def span_rows(r):
        rows, _ = restart_windows(r)
        found = {row["channel"]: row for row in rows if row["kind"] == "span" and row["load"] == load - EPOCH_START}
        return found

    def old_pairs_unread(r):
        """No strobe served by the new settings reads a pair widened with the old H from the map."""
        epoch = r.core.epochs[0]
        change = load - epoch.start_line + 1
        for c in restarted:
            read_delay = channels[c][2] - (wide[c] >> 1)
            for n, pair, outcome in epoch.aligners[c].lookups:
                if n >= change - 2 and unwrapped_pair(pair, n, read_delay) <= 2 * (change - 80) + 1 and outcome == HIT:
                    return False
        return True

    def kept_on_channel_two(r):
        epoch = r.core.epochs[0]
        return all(outcome == HIT for n, pair, outcome in epoch.aligners[2].lookups if n >= load - epoch.start_line - 200)

    stim.expect("the commit loads where predicted", lambda r: load in r.core.loads)
    stim.expect("a restart window of the derived length on every channel whose H changes, none on channel 2",
                lambda r: sorted(span_rows(r)) == restarted and all(row["samples"] == row["length"] for c, row in span_rows(r).items() if c in (0, 3)))
    stim.expect("no pair widened with the old H is read after the change", old_pairs_unread)
    stim.expect("every look-up whose window reaches back before the change returns 11", lambda r: undecided_lookups(r) > 0)
    stim.expect("SPAN 0 to 1 keeps the history of channel 2", kept_on_channel_two)
    stim.expect("events after the window are marked with the new span", lambda r: all(
        r.entries_near(c, IMPULSE, line + (channels[c][2] - (wide[c] >> 1)) // 2, 40) for line in after for c in (0, 1)))
    stim.expect("status after the change shows unwritten reads on the restarted channels and nothing on channel 2", lambda r: (
        status_bits(r, status, sum(reg.status_unwritten(c) for c in restarted) | reg.status_miss(3))
        and status_clear(r, status, reg.status_unwritten(2) | reg.status_miss(2) | reg.status_miss(0) | reg.status_miss(1))))
    stim.expect("erasures exactly at the look-ups without history or with a forced 11", erased_exactly_there)
    return stim


def frame_slots_section():
    rng = random.Random(1021)
    stim = Stimulus(21000)
    power_up(stim)
    spanned = reg.NUM_CHANNELS - 2  # channel 6 at eight channels, 4 at six
    channels = {
        0: (0, 0, 300, 4096),
        3: (1, 0, 600, 4096),
        5: (1, 24, 1400, rate_inc(OFDM)),
        spanned: (0, 0, 2300, 4096),
    }
    noise_after_load(stim, rng, configure(stim, blank=blank_word(8, 16), kurtosis=0xFFF, channels=channels))
    for c in (0, 3, spanned):
        stim.strobe_schedule(c, 60, 1.0, stim.core_lines)
    strobes_at_rate(stim, rng, 5, OFDM, 60, stim.core_lines)
    for line in range(1500, stim.core_lines - 1000, 530):
        impulse(stim, rng, line + rng.randrange(60), 4, amplitude=1900)

    # Channel 0 enabled by a commit that loads in each cycle of its frame in turn, and disabled again;
    # its run of 11s moves with the write slot. Channel 3 gets a DELAY commit loaded in each cycle of its
    # frame, two words either way; its run of misses moves with the read slot.
    enables = []
    delays = []
    line = 1400
    delay = 600
    while len(enables) < 16 or len(delays) < 16:
        if len(enables) < 16:
            taken = {cycle % 16 for _, cycle in enables}
            enable_load, _ = timed_commit(stim, line, [r for r in range(16) if r not in taken],
                                          lambda residue: [(reg.ch_control(0), control_word(1, 0))])
            enables.append((enable_load, enable_load - EPOCH_START))
            stim.ring_wait(8)
        if len(delays) < 16:
            taken = {cycle % 16 for _, cycle in delays}
            delay = 664 if delay == 600 else 600
            load, _ = timed_commit(stim, line + 150, [r for r in range(16) if r not in taken],
                                   lambda residue, delay=delay: [(reg.ch_delay(3), delay)])
            delays.append((load, load - EPOCH_START))
            stim.ring_wait(8)
        ring_at_core(stim, max(line + 330, enable_load + 220))
        stim.write(reg.ch_control(0), control_word(0, 0))
        stim.commit(clear=int(len(enables) == 1))  # the first also clears the status of the power-up enables
        stim.ring_wait(8)
        line = max(line + 560, enable_load + 420)

    # Channel 6 (4 at six channels) disabled: SPAN 0 to 1 keeps H, then 4,095 restarts the history while
    # the channel is off, and the enable follows within its 2H + 2 forced pairs; then 2 and an enable long
    # after it.
    spans = []
    for span, enable, wait in ((1, 0, 300), (4095, 0, 400), (4095, 1, 2600), (2, 0, 300), (2, 1, 700)):
        ring_at_core(stim, line)
        stim.write(reg.ch_control(spanned), control_word(enable, span))
        spans.append((span, enable, predicted_load(stim, stim.commit())))
        line += wait
    ring_at_core(stim, line)
    status = stim.read(reg.STATUS)

    def rows_by(r, kind, channel):
        rows, _ = restart_windows(r)
        return [row for row in rows if row["kind"] == kind and row["channel"] == channel]

    def enable_rows(r):
        """Every enable of channel 0 has its window, of the closed form, and the loads take all sixteen
        cycles of the frame."""
        found = {row["load"]: row for row in rows_by(r, "enable", 0)}
        return all(cycle in found and found[cycle]["exact"] for load, cycle in enables) and \
            sorted(cycle % 16 for load, cycle in enables) == list(range(16)) and \
            len({found[cycle]["length"] for load, cycle in enables}) == 16

    def delay_rows(r):
        found = {row["load"]: row for row in rows_by(r, "delay", 3)}
        return all(cycle in found and found[cycle]["length"] <= 41 - 3 for load, cycle in delays) and \
            sorted(cycle % 16 for load, cycle in delays) == list(range(16)) and \
            sum(1 for load, cycle in delays if found[cycle]["miss"]) >= 8

    def span_restarts(r):
        """SPAN 1 restarts nothing, 4,095 and 2 restart while the channel is disabled."""
        epoch = r.core.epochs[0]
        changes = [t - 1 for t, kind in settings_changes(epoch, spanned) if kind == "span"]
        return changes == [spans[1][2] - EPOCH_START, spans[3][2] - EPOCH_START]

    def enables_after_restart(r):
        found = rows_by(r, "enable", spanned)
        return len(found) == 2 and found[0]["forced"] > 0 and found[0]["bound"] == found[0]["length"]

    stim.expect("no write refused", lambda r: not any(write[3] for write in r.ring.writes))
    stim.expect("enables of channel 0 loaded in all sixteen cycles of its frame, each run as derived", enable_rows)
    stim.expect("DELAY commits of channel 3 loaded in all sixteen cycles of its frame, each run within 41 - c", delay_rows)
    stim.expect("SPAN 1 keeps H, 4,095 and 2 restart the history of the disabled channel", span_restarts)
    stim.expect("enables after a restart of the disabled channel", enables_after_restart)
    stim.expect("every look-up whose window reaches back before a change of H returns 11", lambda r: undecided_lookups(r) > 0)
    stim.expect("erasures exactly at the look-ups without history or with a forced 11", erased_exactly_there)
    stim.expect("status shows the unwritten reads of the enables and the misses of the DELAY commits", lambda r: (
        status_bits(r, status, reg.status_unwritten(0) | reg.status_miss(3) | reg.status_unwritten(spanned))
        and status_clear(r, status, reg.status_miss(0) | reg.status_unwritten(3) | reg.status_miss(spanned))))
    return stim


# RUNS IN SECTIONS
SECTION_LINES = 10000  # core lines in a whole number of ring cycles at any period in ps


def ring_offset(offset, period):
    """Ring line at which a section starting on core line `offset` starts."""
    assert offset % SECTION_LINES == 0 and SECTION_LINES * period % RING_PERIOD_PS == 0
    return offset * period // RING_PERIOD_PS


def folded(*builders):
    """One run made of several, each starting with its own resets. A section starts on a multiple of
    10000 core lines, which are exactly 941 ring lines at 941 ps and 833 at 833 ps, so both clocks keep
    the phases that the section was built and checked with. The lines up to the next section are idle."""
    sections = []
    line = 0
    for builder in builders:
        line = -(-line // SECTION_LINES) * SECTION_LINES
        sections.append((builder.__name__, line, builder()))
        line += sections[-1][2].core_lines

    stim = Stimulus(line)
    for _, offset, section in sections:
        ring_start = ring_offset(offset, stim.core_period)
        for name in ("core_rst", "adc_valid", "adc_data", "strobes"):
            getattr(stim, name)[offset:offset + section.core_lines] = getattr(section, name)
        for name in ("ring_rst", "ring_valid", "ring_data"):
            values = getattr(section, name)[:stim.ring_lines - ring_start]
            getattr(stim, name)[ring_start:ring_start + len(values)] = values
        for c, times in section.sample_times.items():
            stim.sample_times.setdefault(c, {}).update({k + offset: t + offset for k, t in times.items()})
        stim.status_reads += [frame + ring_start for frame in section.status_reads if frame + ring_start < stim.ring_lines]
    stim.sections = sections
    return stim


def checked_run(name, stim):
    """The simulated run, with its event entries and the model's largest alignment error, after
    every expectation of the run has been checked. Returns the result, the error and the entries
    that the run's own builders added."""
    block, core_out, ring_out = simulate(stim)
    entries, worst = event_entries(stim, block, core_out)
    added = [entry for builder in stim.entry_builders for entry in builder(block, core_out)]
    result = Result(stim, block, core_out, ring_out, entries + added)
    for text, check in stim.expectations:
        if not check(result):
            raise AssertionError(f"{name}: {text}")
    return result, worst, added


def strobes_before(stim, line):
    return [sum(1 for bits in stim.strobes[:line] if bits >> c & 1) for c in range(reg.NUM_CHANNELS)]


def as_in_sections(result, sections):
    """Every checked output line of each section as in the section's own run. Returns the event
    entries of the sections' own runs, which the whole run must also find. An event near the end of
    a section is judged only in the whole run, where the idle lines after it leave room for it, and
    is left out because the strobes of the next section follow its last mark."""
    entries = []
    for name, offset, section in sections:
        ring_start = ring_offset(offset, result.stim.core_period)
        own = section.stim.core_lines
        if result.core_out[offset + FIRST_DEFINED_LINE:offset + own] != section.core_out[FIRST_DEFINED_LINE:own]:
            raise AssertionError(f"{name}: core outputs differ from the section's own run")
        own = min(section.stim.ring_lines, result.stim.ring_lines - ring_start)
        if result.ring_out[ring_start + FIRST_DEFINED_LINE:ring_start + own] != section.ring_out[FIRST_DEFINED_LINE:own]:
            raise AssertionError(f"{name}: ring outputs differ from the section's own run")
        base = strobes_before(result.stim, offset)
        entries += [(c, kind, first + base[c], last + base[c]) for c, kind, first, last in section.entries]
    if not set(entries) <= set(result.entries):
        raise AssertionError("event entries of the sections' own runs missing")
    return entries


CASE_BUILDERS = {
    "workload": case_workload,
    "blanking": case_blanking,
    "kurtosis": case_kurtosis,
    "aligner": case_aligner,
    "map_history": case_map_history,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "handshake": case_handshake,
    "ring": case_ring,
    "random": case_random,
    "erase_commit": lambda: folded(commit_section, span_widen_section, span_two_commits_section, frame_slots_section),
    "erase_reset": lambda: folded(stale_enable_section, reset_section, stale_commit_section, reset_frame_section,
                                  fresh_word_section),
}


def run_parts(name, result):
    """The parts of a run, each section of a folded run or else the whole run, with the counts that the
    bench checks at each part's end, and every STATUS read with the part that holds it."""
    stim = result.stim
    if stim.sections:
        bounds = [(section_name.removesuffix("_section"), offset, ring_offset(offset, stim.core_period))
                  for section_name, offset, section in stim.sections]
    else:
        bounds = [(name, 0, 0)]
    parts = []
    for index, (part_name, first_core, first_ring) in enumerate(bounds):
        last_core = bounds[index + 1][1] - 1 if index + 1 < len(bounds) else stim.core_lines - 1
        last_ring = bounds[index + 1][2] - 1 if index + 1 < len(bounds) else stim.ring_lines - 1
        counts = {key: [0] * reg.NUM_CHANNELS for key in ("erasures", "erased", "impulse_marks")}
        for k in range(max(first_core, FIRST_DEFINED_LINE), last_core + 1):
            valid, codes = result.core_out[k][2], result.core_out[k][3]
            for c in range(reg.NUM_CHANNELS):
                if valid >> c & 1:
                    code = codes >> (2 * c) & 3
                    counts["erasures"][c] += 1
                    counts["erased"][c] += code == ERASED
                    counts["impulse_marks"][c] += code & 1
        parts.append({"name": part_name, "first_core": first_core, "last_core": last_core, "first_ring": first_ring,
                      "last_ring": last_ring, "events": 0, "status_reads": 0, **counts})

    def part_of(line, key):
        return next(i for i, part in enumerate(parts) if part["first_" + key] <= line <= part["last_" + key])

    for c, kind, first, last in result.entries:
        parts[part_of(result.strobe_lines[c][first], "core")]["events"] += 1
    status = []
    for frame in sorted(stim.status_reads):
        value = result.read_value(frame) if frame + 3 < stim.ring_lines else None
        if value is None:
            continue
        part = part_of(frame, "ring")
        parts[part]["status_reads"] += 1
        status.append((part, frame, value))
    return parts, status


def build(name, out=CASES):
    started = time.time()
    stim = CASE_BUILDERS[name]()
    sections = []
    for section_name, offset, section in stim.sections:
        result, worst, added = checked_run(f"{name} section {section_name}", section)
        base = strobes_before(stim, offset)
        stim.entry_builders.append(lambda block, core_out, added=added, base=base: [
            (c, kind, first + base[c], last + base[c]) for c, kind, first, last in added])
        sections.append((section_name, offset, result))
    result, worst, _ = checked_run(name, stim)
    if sections:
        result.entries = as_in_sections(result, sections)
    stale = stale_pairs(result)
    undecided = undecided_lookups(result)
    windows, skipped = restart_windows(result)
    parts, status = run_parts(name, result)
    write_case(os.path.join(out, name), stim, result.core_out, result.ring_out, result.entries, parts, status)
    return {
        "name": name,
        "core_lines": stim.core_lines,
        "ring_lines": stim.ring_lines,
        "events": len(result.entries),
        "alignment_error": worst,
        "loads": len(result.core.loads),
        "ring_writes": len(result.ring.writes),
        "refused": sum(1 for write in result.ring.writes if write[3]),
        "stale": stale,
        "undecided": undecided,
        "windows": windows,
        "skipped": skipped,
        "seconds": time.time() - started,
    }


def use_level(period, channels):
    use_core_period(period)
    reg.use_channels(channels)
    use_stale_channels()


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors of every run into tests/cases.")
    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ps", type=int, default=CORE_PERIOD_PS, choices=sorted(CORE_CLOCK_HZ),
                        help="core clock period of the speed grade (default %(default)s)")
    parser.add_argument("--channels", type=int, default=8, choices=(6, 8),
                        help="channel count of the level (default %(default)s)")
    parser.add_argument("--out", default=CASES, help="folder of the case folders (default tests/cases)")
    args = parser.parse_args()
    for name in args.names:
        if name not in CASE_BUILDERS:
            parser.error(f"unknown run {name}")

    use_level(args.period_ps, args.channels)
    print(f"core period {args.period_ps} ps, {CORE_CLOCK_HZ[args.period_ps] / 1e9:g} GHz, {args.channels} channels, "
          f"into {args.out}")
    with Pool(min(args.jobs, len(args.names)), initializer=use_level, initargs=(args.period_ps, args.channels)) as pool:
        results = pool.map(partial(build, out=args.out), args.names)
    total = 0
    for result in results:
        total += result["core_lines"]
        print(
            f"{result['name']:18s} core {result['core_lines']:6d}  ring {result['ring_lines']:5d}  "
            f"events {result['events']:3d}  alignment {result['alignment_error']}  loads {result['loads']:3d}  "
            f"ring writes {result['ring_writes']:3d} refused {result['refused']:2d}  stale pairs {result['stale']:5d}  "
            f"undecided {result['undecided']:5d}  "
            f"windows {len(result['windows']):3d} ({result['skipped']} skipped)  {result['seconds']:.1f} s"
        )
    print(f"total core lines {total}")
    report_reset_windows(results)
    return 0


WINDOW_CASES = ("enable", "core reset, commit pending", "core reset, commit after it", "change of H", "DELAY change")


def window_case(row):
    if row["kind"] == "span":
        return "change of H"
    if row["kind"] == "delay":
        return "DELAY change"
    if row["pending"]:
        return "core reset, commit pending"
    return "core reset, commit after it" if row["after_reset"] else "enable"


def report_reset_windows(results):
    """The runs of 11s checked against their derived windows, by case: how many, how many the
    closed form gives exactly, and the longest."""
    print("runs of 11 held to their derived windows (strobe cycles)")
    for case in WINDOW_CASES:
        found = [(row, result["name"]) for result in results for row in result["windows"] if window_case(row) == case]
        closed = sum(1 for row, name in found if row["closed_form"])
        if not found:
            print(f"  {case}: none")
            continue
        row, name = max(found, key=lambda item: item[0]["length"])
        exact = f"{closed} equal to the closed form" if case != "DELAY change" else "all within 16 f1 + 33 - L strobe cycles"
        print(f"  {case}: {len(found)} windows, {exact}, {sum(row['miss'] > 0 for row, _ in found)} "
              f"with misses; longest {row['length']} in {name} (channel {row['channel']}, load in cycle {row['load']}, "
              f"DELAY - H {row['read_delay']}, H {row['half']}, {row['samples']} strobes without a map code, "
              f"{row['forced']} forced, {row['miss']} miss, {row['unwritten']} unwritten)")
    print(f"  skipped: {sum(result['skipped'] for result in results)}; look-ups whose window reaches back before a "
          f"reset, the warm-up or a change of H, all 11: {sum(result['undecided'] for result in results)}")


if __name__ == "__main__":
    sys.exit(main())
