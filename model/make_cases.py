#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time
from collections import Counter
from multiprocessing import Pool

import registers as reg
from block import Block, core_edge_time, ring_edge_time
from core import HIT, MISS, UNWRITTEN
from events import IMPULSE, event_entries
from stimulus import Stimulus, cycles_per_sample, phase_increment
from vectors import write_case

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


def ring_at_core(stim, core_line):
    stim.ring_goto(max(stim.cursor, stim.ring_line_after(core_line)))


def commit_edge_line(frame_start):
    """Ring line whose edge takes a write frame that starts on frame_start (the idle after beat 2)."""
    return frame_start + 3


def predicted_load(stim, frame):
    """Core line that loads a commit written by the frame that starts on ring line
    `frame`, with the core out of reset and no handshake under way."""
    request_time = ring_edge_time(commit_edge_line(frame))
    return (request_time - core_edge_time(0)) // stim.core_period + 3


def epoch_start_before(stim, line):
    last_low = max(k for k in range(line) if stim.core_rst[k] == 0)
    return last_low + 3


def timed_commit(stim, earliest, residues, writes=lambda residue: []):
    """A commit whose load falls on a cycle n with n mod 16 in `residues`, so that cycle
    n+1 is a chosen map slot. The ring edges step the load by about 10.6 cycles, so
    only a few residues come round soon. writes(residue) gives the register writes
    sent just ahead of the commit. Returns the load line and its residue."""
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
    channels = {
        0: (1, 24, 1600, OFDM), 1: (1, 40, 2400, OFDM), 2: (1, 16, 900, OFDM), 3: (1, 64, 3200, OFDM),
        4: (1, 800, 5200, SCQAM_A), 5: (1, 1200, 7000, SCQAM_A), 6: (1, 1000, 6100, SCQAM_B), 7: (1, 600, 4400, SCQAM_B),
    }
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
    stim.expect("isolated events on every channel", lambda r: all(len([e for e in r.entries if e[0] == c]) >= (8 if c < 4 else 5) for c in range(8)))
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
    stim = Stimulus(23500)
    power_up(stim)
    trial_span = {6: 255, 7: 20}
    channels = {
        0: (1, 0, 225, rate_inc(OFDM)),
        1: (1, 4095, 8031, rate_inc(OFDM)),
        2: (1, 255, 352, rate_inc(OFDM)),
        3: (1, 0, 7904, rate_inc(OFDM)),
        4: (1, 16, 2000, rate_inc(OFDM)),
        5: (1, 8, 1500, 20480),
        6: (0, trial_span[6], 1600, rate_inc(SCQAM_A)),
        7: (0, trial_span[7], 1200, rate_inc(OFDM)),
    }
    configure(stim, blank=blank_word(16, 255), kurtosis=0x0A0, channels=channels)
    noise(stim, rng, EPOCH_START, stim.core_lines, 200)
    for c in range(4):
        strobes_at_rate(stim, rng, c, OFDM, 50, stim.core_lines)
    period = cycles_per_sample(OFDM)
    stim.strobe_schedule(4, 50.4, period, stim.core_lines, pauses=[(3000, 48), (7000, 48), (15000, 48)])
    stim.strobe_schedule(5, 50.7, period, stim.core_lines)

    # trials: enable channels 6 and 7, first strobe at a chosen offset from the load, one impulse
    offsets = [(-1, 0), (0, 1), (1, 2), (2, 3), (5, -1), (13, 4)]
    line = 1500
    for _ in offsets:
        ring_at_core(stim, line)
        stim.write(reg.ch_control(6), control_word(1, trial_span[6]))
        stim.write(reg.ch_control(7), control_word(1, trial_span[7]))
        stim.commit()
        impulse(stim, rng, line + 250, rng.randint(3, 10))
        ring_at_core(stim, line + 1700)
        stim.write(reg.ch_control(6), control_word(0, trial_span[6]))
        stim.write(reg.ch_control(7), control_word(0, trial_span[7]))
        stim.commit()
        line += 1850

    # more impulses for the other channels after the trials
    while line < 19000:
        impulse(stim, rng, line, rng.randint(2, 12))
        line += rng.randint(600, 900)

    # loads do not depend on strobes, so the first pass places the trial strobes
    block, _, _ = simulate(stim)
    loads = block.core.loads
    trial_loads = loads[1::2]
    off_loads = loads[2::2]
    assert len(trial_loads) == len(offsets) and len(off_loads) == len(offsets), loads
    for (offset6, offset7), load, off in zip(offsets, trial_loads, off_loads):
        for c, offset, rate in ((6, offset6, SCQAM_A), (7, offset7, OFDM)):
            period = cycles_per_sample(rate)
            first = load + offset
            fraction = (rate_inc(rate) % 4096) / 4096
            stim.strobe_schedule(c, first + fraction, period, off + 3)

    ring_at_core(stim, 22000)
    stim.read(reg.STATUS)
    stim.expect("strobes leave the loads where the first pass put them", lambda r: r.core.loads == loads)

    def settled(r, c):
        after = loads[0] - EPOCH_START + channels[c][2] // 2 + 80
        outcomes = r.outcomes(r.core.epochs[0], c, after)
        return outcomes[HIT] > 1000 and outcomes[MISS] == 0 and outcomes[UNWRITTEN] == 0

    stim.expect("no miss or unwritten read at DELAY - H of 225 and 7,904", lambda r: all(settled(r, c) for c in range(4)))
    stim.expect("aligned after every strobe pause", lambda r: all(
        r.entries_near(4, IMPULSE, pause + 1000, 1000) for pause, _ in ((3000, 48), (7000, 48), (15000, 48))))
    stim.expect("coarse increment still aligned long after a word would have slipped", lambda r: r.entries_near(5, IMPULSE, 18000, 3000))
    stim.expect("trial channels aligned after most first-strobe offsets", lambda r: all(
        sum(1 for load in trial_loads if r.entries_near(c, IMPULSE, load + 250 + channels[c][2] // 2, 400)) >= 4 for c in (6, 7)))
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
        assert ring_edge_time(target) < core_edge_time(pin_low + length - 2)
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
        first_capture = (request_time - core_edge_time(0)) // stim.core_period + 1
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

    # commits under traffic, loaded in the set-up cycle of a map slot: channels 3 to 7
    # are enabled with one of them about to write a word that holds an impulse, and
    # later the delay of one of them moves by two words just before its read slot
    ring_at_core(stim, 10900)
    stim.write(reg.ch_delay(0), 900)
    stim.write(reg.ch_phase_inc(2), rate_inc(SCQAM_B))
    stim.write(reg.ENVELOPE, envelope_word(0x30, 10))
    for c in range(3, 8):
        stim.write(reg.ch_control(c), control_word(1, 0))
        stim.write(reg.ch_delay(c), 600)
        stim.write(reg.ch_phase_inc(c), 4096)
        strobes_at_rate(stim, rng, c, EVERY_CYCLE, 60, stim.core_lines)
    enable_load, write_channel = timed_commit(stim, 11300, range(3, 8))
    start = epoch_start_before(stim, enable_load)
    skipped_word = (enable_load - start - 97 - write_channel) // 16
    impulse(stim, rng, start + 16 * skipped_word + 4, 4, amplitude=1800)
    delay_load, residue = timed_commit(stim, 11900, range(11, 16), lambda residue: [(reg.ch_delay(residue - 8), 536)])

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
    first_accepted = (drop_time - core_edge_time(0)) // stim.core_period + 1
    stim.core_reset(first_accepted - 60, 58)
    stim.commit()
    stim.ring_reset(request_line - 1, RING_RESET_MIN)
    stim.ring_goto(request_line + RING_RESET_MIN + 3)
    stim.read(reg.COMMIT)
    stim.read(reg.ch_delay(0))

    # both resets together at their minimum lengths, then a fresh commit
    line = 13700
    ring_line = stim.ring_line_after(line)
    core_line = (ring_edge_time(ring_line) - core_edge_time(0)) // stim.core_period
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
    stim = Stimulus(9000)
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
    for address in (reg.ID, reg.STATUS, 0x03, 0x07, 0x0F, 0x13, 0x2F, 0x30, 0x80, 0xFF):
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
    strobe_line = (sampled - 1 - core_edge_time(0)) // stim.core_period - 3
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
        core_line = (ring_edge_time(ring_line) - core_edge_time(0)) // stim.core_period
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
}


def build(name):
    started = time.time()
    stim = CASE_BUILDERS[name]()
    block, core_out, ring_out = simulate(stim)
    entries, worst = event_entries(stim, block, core_out)
    result = Result(stim, block, core_out, ring_out, entries)
    for text, check in stim.expectations:
        if not check(result):
            raise AssertionError(f"{name}: {text}")
    write_case(os.path.join(CASES, name), stim, core_out, ring_out, entries)
    return {
        "name": name,
        "core_lines": stim.core_lines,
        "ring_lines": stim.ring_lines,
        "events": len(entries),
        "alignment_error": worst,
        "loads": len(block.core.loads),
        "ring_writes": len(block.ring.writes),
        "refused": sum(1 for write in block.ring.writes if write[3]),
        "seconds": time.time() - started,
    }


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors of every run into tests/cases.")
    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    for name in args.names:
        if name not in CASE_BUILDERS:
            parser.error(f"unknown run {name}")

    with Pool(min(args.jobs, len(args.names))) as pool:
        results = pool.map(build, args.names)
    total = 0
    for result in results:
        total += result["core_lines"]
        print(
            f"{result['name']:12s} core {result['core_lines']:6d}  ring {result['ring_lines']:5d}  "
            f"events {result['events']:3d}  alignment {result['alignment_error']}  loads {result['loads']:3d}  "
            f"ring writes {result['ring_writes']:3d} refused {result['refused']:2d}  {result['seconds']:.1f} s"
        )
    print(f"total core lines {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
