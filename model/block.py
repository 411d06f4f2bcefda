from collections import namedtuple

from core import Core
from ring import RingSide

CORE_PERIOD_PS = 941
CORE_CLOCK_HZ = {941: 1.0625e9, 833: 1.2e9}  # nominal core clock of each speed grade, by period in ps
RING_PERIOD_PS = 10000
CORE_FIRST_EDGE_PS = 1000
RING_FIRST_EDGE_PS = 3137

RingView = namedtuple("RingView", "request clear_status registers")
CoreView = namedtuple("CoreView", "acknowledge status reset_level")


def core_edge_time(line, period):
    return CORE_FIRST_EDGE_PS + line * period


def ring_edge_time(line):
    return RING_FIRST_EDGE_PS + line * RING_PERIOD_PS


def ring_lines_for(core_lines, period):
    """Ring lines whose edges fall within the core lines' time."""
    last = core_edge_time(core_lines - 1, period)
    return max(0, (last - RING_FIRST_EDGE_PS) // RING_PERIOD_PS + 1)


class Block:
    def __init__(self, core_period=CORE_PERIOD_PS):
        self.core_period = core_period
        self.core = Core()
        self.ring = RingSide()

    def run(self, core_in, ring_in):
        """Takes the input lists (rst_n, adc_valid, adc_data, ch_strobe) and (rst_n, valid, data)
        and returns the outputs shown on every line of both clocks. Line 0 shows power-up
        values (None)."""
        core_rst, adc_valid, adc_data, strobes = core_in
        ring_rst, ring_valid, ring_data = ring_in
        core_lines = len(core_rst)
        ring_lines = len(ring_rst)
        core_out = [None] * core_lines
        ring_out = [None] * ring_lines
        core = self.core
        ring = self.ring

        k = 0
        m = 0
        while k < core_lines or m < ring_lines:
            core_time = core_edge_time(k, self.core_period) if k < core_lines else None
            ring_time = ring_edge_time(m) if m < ring_lines else None
            if ring_time is None or (core_time is not None and core_time <= ring_time):
                time = core_time
            else:
                time = ring_time

            # each side samples the other's registers as they were before this instant
            ring_view = RingView(ring.request, ring.clear_status, ring.registers)
            core_view = CoreView(core.acknowledge, core.status, core.reset_level)

            if core_time == time:
                core.clock(k, core_rst[k], adc_valid[k], adc_data[k], strobes[k], ring_view)
                if k + 1 < core_lines:
                    core_out[k + 1] = core.outputs()
                k += 1
            if ring_time == time:
                ring.clock(m, ring_rst[m], ring_valid[m], ring_data[m], core_view)
                if m + 1 < ring_lines:
                    ring_out[m + 1] = ring.outputs()
                m += 1
        return core_out, ring_out
