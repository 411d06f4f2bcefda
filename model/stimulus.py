import math

from block import CORE_CLOCK_HZ, CORE_PERIOD_PS, RING_PERIOD_PS, core_edge_time, ring_edge_time, ring_lines_for
from core import join_lanes
from registers import COMMIT, RING_NODE, STATUS

core_period = CORE_PERIOD_PS  # speed grade of the runs being built


def use_core_period(period):
    global core_period
    if period not in CORE_CLOCK_HZ:
        raise ValueError(f"no speed grade has a {period} ps core period")
    core_period = period


def phase_increment(rate):
    """Pairs per channel sample times 2^11, two pairs to a core cycle at the grade's clock."""
    return round(2 * CORE_CLOCK_HZ[core_period] / rate * 2048)


def cycles_per_sample(rate):
    return CORE_CLOCK_HZ[core_period] / rate


class Stimulus:
    """Port values of one bench run, line by line, for both clocks."""

    def __init__(self, core_lines):
        self.core_period = core_period
        self.core_lines = core_lines
        self.ring_lines = ring_lines_for(core_lines, core_period)
        self.core_rst = [1] * core_lines
        self.adc_valid = [0] * core_lines
        self.adc_data = [0] * core_lines
        self.strobes = [0] * core_lines
        self.ring_rst = [1] * self.ring_lines
        self.ring_valid = [0] * self.ring_lines
        self.ring_data = [0] * self.ring_lines
        self.cursor = 0
        self.sample_times = {}
        self.expectations = []
        self.entry_builders = []  # more event entries, each built from the simulated run
        self.sections = []  # (builder name, first core line, stimulus) of runs folded into this one
        self.status_reads = []  # ring line of beat 0 of every STATUS read of this node

    # CLOCK CONVERSIONS
    def ring_line_after(self, core_line):
        """First ring line whose edge comes strictly after core edge core_line."""
        time = core_edge_time(core_line, self.core_period)
        return max(0, (time - ring_edge_time(0)) // RING_PERIOD_PS + 1)

    def core_line_after(self, ring_line):
        time = ring_edge_time(ring_line)
        return max(0, (time - core_edge_time(0, self.core_period)) // self.core_period + 1)

    # RESETS
    def core_reset(self, first, length):
        for k in range(first, first + length):
            self.core_rst[k] = 0

    def ring_reset(self, first, length):
        for m in range(first, first + length):
            self.ring_rst[m] = 0

    # RING PROGRAM
    def ring_goto(self, line):
        if line < self.cursor:
            raise ValueError(f"ring line {line} is before the program cursor {self.cursor}")
        self.cursor = line

    def ring_beats(self, beats, idle=1):
        for data in beats:
            self.ring_valid[self.cursor] = 1
            self.ring_data[self.cursor] = data & 0xFFFF
            self.cursor += 1
        self.cursor += idle
        return self.cursor

    def header(self, address, write, node=RING_NODE):
        return (node << 12) | (write << 11) | (address & 0xFF)

    def write(self, address, value, node=RING_NODE, idle=1):
        start = self.cursor
        self.ring_beats([self.header(address, 1, node), value >> 16, value & 0xFFFF], idle)
        return start

    def read(self, address, node=RING_NODE, idle=1, filler=0):
        start = self.cursor
        if address == STATUS and node == RING_NODE:
            self.status_reads.append(start)
        self.ring_beats([self.header(address, 0, node), filler >> 16, filler & 0xFFFF], idle)
        return start

    def commit(self, clear=0, idle=1):
        return self.write(COMMIT, 1 | (clear << 1), idle=idle)

    def ring_wait(self, lines):
        self.cursor += lines

    # SAMPLES AND STROBES
    def samples(self, line, lanes, valid=1):
        self.adc_valid[line] = valid
        self.adc_data[line] = join_lanes(lanes)

    def strobe_schedule(self, channel, first_time, period, end_line, pauses=()):
        """Strobes at exact times first_time + i * period (in core lines). The strobe of
        a sample at time t is driven on line floor(t). Each pause (line, cycles) delays
        every later sample by a whole number of cycles."""
        times = self.sample_times.setdefault(channel, {})
        shift = 0
        pending = sorted(pauses)
        i = 0
        while True:
            time = first_time + i * period + shift
            if pending and math.floor(time) >= pending[0][0]:
                shift += pending.pop(0)[1]
                continue
            line = math.floor(time)
            if line >= end_line or line >= self.core_lines:
                break
            if self.strobes[line] >> channel & 1:
                raise ValueError(f"two strobes on line {line} for channel {channel}")
            self.strobes[line] |= 1 << channel
            times[line] = time
            i += 1

    def strobe(self, channel, line):
        self.strobes[line] |= 1 << channel

    def expect(self, text, check):
        """A property of the simulated run that the case exists to cover."""
        self.expectations.append((text, check))

    def inputs(self):
        core_in = (self.core_rst, self.adc_valid, self.adc_data, self.strobes)
        ring_in = (self.ring_rst, self.ring_valid, self.ring_data)
        return core_in, ring_in
