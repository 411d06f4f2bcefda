import bisect

from core import HIT

IMPULSE = 1
BURST = 2
SEARCH = 4
ISOLATION = 6


def blank_spans(epoch):
    """Runs of blanked samples, as (first, last) sample indices of the epoch."""
    spans = []
    start = None
    sample = -1
    for cycle, bits in enumerate(epoch.blanker.final):
        for j in range(4):
            sample = 4 * cycle + j
            if bits >> j & 1:
                if start is None:
                    start = sample
            elif start is not None:
                spans.append((start, sample - 1))
                start = None
    if start is not None:
        spans.append((start, sample))
    return spans


def burst_spans(epoch):
    spans = []
    start = None
    for window, flag in enumerate(epoch.kurtosis.flags):
        if flag and start is None:
            start = window
        elif not flag and start is not None:
            spans.append((256 * start, 256 * window - 1))
            start = None
    if start is not None:
        spans.append((256 * start, 256 * len(epoch.kurtosis.flags) - 1))
    return spans


class ChannelStrobes:
    """Every strobe of one channel over the run, with its exact sample time where known."""

    def __init__(self, stim, channel):
        self.channel = channel
        self.lines = [k for k, bits in enumerate(stim.strobes) if bits >> channel & 1]
        times = stim.sample_times.get(channel, {})
        self.times = [times.get(k) for k in self.lines]

    def index_range(self, low_time, high_time, first_line, end_line):
        """Strobe indices whose exact time lies in [low_time, high_time], strobes on
        lines [first_line, end_line) with known times only."""
        lo = bisect.bisect_left(self.lines, first_line)
        hi = bisect.bisect_left(self.lines, end_line)
        marked = [i for i in range(lo, hi) if self.times[i] is not None and low_time <= self.times[i] <= high_time]
        return marked


def event_entries(stim, block, core_out, channels=None):
    """Entries for every isolated impulse and burst mark, and the model's own largest
    alignment error. Raises if the model is more than one channel sample off."""
    core = block.core
    channels = range(core.num_channels) if channels is None else channels
    strobes = [ChannelStrobes(stim, c) for c in channels]
    ranges = {}
    candidates = []
    for epoch in core.epochs:
        end_line = min(epoch.start_line + len(epoch.settings), stim.core_lines) - 5
        lookups = [{n: outcome for n, pair, outcome in aligner.lookups} for aligner in epoch.aligners]
        spans = [(IMPULSE, span) for span in blank_spans(epoch)] + [(BURST, span) for span in burst_spans(epoch)]
        for kind, span in spans:
            for index, c in enumerate(channels):
                marked = ideal_marks(epoch, end_line, strobes[index], span)
                if not marked:
                    continue
                ranges.setdefault((c, kind), []).append(marked)
                entry = checked_entry(epoch, end_line, strobes[index], lookups[c], kind, span, marked, core_out)
                if entry is not None:
                    candidates.append(entry)

    # isolation between the ideal ranges of one channel and bit
    entries = []
    worst = 0
    for c, kind, first, last, model_first, model_last in candidates:
        near = [
            other for other in ranges[(c, kind)]
            if other[0] <= last + ISOLATION + 2 and other[1] >= first - ISOLATION - 2
        ]
        if len(near) > 1:
            continue
        error = max(abs(model_first - first), abs(model_last - last))
        if error > 1:
            raise AssertionError(f"channel {c} kind {kind}: model marks {model_first}..{model_last}, ideal {first}..{last}")
        worst = max(worst, error)
        entries.append((c, kind, first, last))
    return entries, worst


def span_settings(epoch, strobes, span):
    first_cycle = span[0] // 4
    last_cycle = span[1] // 4
    if last_cycle + 80 >= len(epoch.settings):
        return None
    settings = epoch.settings[first_cycle + 80].channels[strobes.channel]
    if not settings.enable or epoch.settings[last_cycle + 80].channels[strobes.channel] != settings:
        return None
    return settings


def ideal_marks(epoch, end_line, strobes, span):
    """First and last strobe index that the exact sample times mark, or None.

    Channel sample i is centred on pair 2 * (t_i - start) - DELAY and covers H pairs
    either side. Sample s of the epoch lies at pair position s / 2."""
    settings = span_settings(epoch, strobes, span)
    if settings is None:
        return None
    start = epoch.start_line
    half = settings.half_span
    low_time = start + (span[0] / 2 + settings.delay - half) / 2
    high_time = start + (span[1] / 2 + settings.delay + half) / 2
    marked = strobes.index_range(low_time, high_time, start, end_line)
    if not marked:
        return None
    return marked[0], marked[-1]


def checked_entry(epoch, end_line, strobes, lookups, kind, span, marked, core_out):
    c = strobes.channel
    settings = span_settings(epoch, strobes, span)
    start = epoch.start_line
    first, last = marked
    if first - ISOLATION < 0 or last + ISOLATION >= len(strobes.lines):
        return None

    # the marked strobes and one either side must read the map with these settings
    bit = 1 if kind == IMPULSE else 2
    model_marks = []
    for i in range(first - ISOLATION, last + ISOLATION + 1):
        line = strobes.lines[i]
        n = line - start
        if line + 5 >= len(core_out):
            return None
        if first - 1 <= i <= last + 1:
            if strobes.times[i] is None or n < 0 or line >= end_line:
                return None
            if epoch.settings[n + 2].channels[c] != settings or lookups.get(n) != HIT:
                return None
        valid, codes = core_out[line + 5][2] >> c & 1, core_out[line + 5][3] >> (2 * c) & 3
        if valid and codes & bit:
            model_marks.append(i)
    if not model_marks or model_marks[-1] - model_marks[0] + 1 != len(model_marks):
        return None
    if model_marks[0] < first - SEARCH or model_marks[-1] > last + SEARCH:
        return None
    return (c, kind, first, last, model_marks[0], model_marks[-1])
