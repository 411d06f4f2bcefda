import registers as reg
from registers import PAIR_WRAP, decode
from registers import STATUS_BURST, STATUS_IMPULSE, status_miss, status_unwritten

ZERO_LANES = (0, 0, 0, 0)
HIT, MISS, UNWRITTEN = 0, 1, 2
ERASED = 3  # code of a lookup with no history for its pair
FRESH_CYCLE = 88  # history_fresh is set at the end of this cycle after a core reset
ARMED_LAG = 139  # armed cycles before the code of cycle u is known: 75, and the longest hold-off of 64 cycles
UNKNOWN_CODE = 0xF  # both pairs of a cycle coded 11
ACC_MASK = (1 << 24) - 1


def split_lanes(word):
    lanes = []
    for j in range(4):
        value = (word >> (12 * j)) & 0xFFF
        lanes.append(value - 4096 if value & 0x800 else value)
    return tuple(lanes)


def join_lanes(lanes):
    word = 0
    for j, value in enumerate(lanes):
        word |= (value & 0xFFF) << (12 * j)
    return word


def reanchor(acc, phase_inc, cycle, read_delay):
    """Accumulator after a strobe sampled in `cycle`, for scalars and numpy arrays alike."""
    total = (acc + phase_inc) & ACC_MASK
    cycle_part = ((2 * cycle - read_delay) & (PAIR_WRAP - 1)) >> 1
    return (cycle_part << 12) | (total & 0xFFF)


class ResetSynchronizer:
    def __init__(self):
        self.first = 0
        self.second = 0

    @property
    def active(self):
        return not self.second

    def clock(self, pin):
        self.second, self.first = self.first, pin


class Synchronizer:
    def __init__(self):
        self.first = 0
        self.q = 0

    def clock(self, value):
        self.q, self.first = self.first, value


class MapRam:
    """Map SRAM that overwrites. A word never written since power-up reads as None."""

    def __init__(self):
        self.words = [None] * 256

    def write(self, address, data):
        self.words[address] = data

    def read(self, address):
        return self.words[address]


class Envelope:
    def __init__(self):
        self.q = []
        self.sums = []
        self.running = 0
        self.valid_cycles = 0
        self.load_cycle = None
        self.average = []
        self.threshold = []
        self.flags = []

    def clock(self, n, q, valid, settings):
        # sliding sums of cycle n (stages 3 and 4)
        old = self.q[n - 16] if n >= 16 else ZERO_LANES
        prefix = 0
        sums = []
        for j in range(4):
            prefix += q[j] - old[j]
            sums.append(self.running + prefix)
        self.running = sums[3]
        self.q.append(q)
        self.sums.append(sums)
        self.valid_cycles += valid
        if self.load_cycle is None and self.valid_cycles == 16:
            self.load_cycle = n

        # threshold of cycle n-3 (stage 4)
        if n >= 3:
            i = n - 3
            average = self.average[i - 2] if i >= 2 else 0
            self.threshold.append(settings.ratio * (average >> 16))

        # average and raw flags of cycle n-4 (stage 5)
        if n >= 4:
            i = n - 4
            target = self.sums[i][3] << 16
            if self.load_cycle is None or i < self.load_cycle:
                average = 0
            elif i == self.load_cycle:
                average = target
            else:
                previous = self.average[i - 1]
                average = previous + ((target - previous) >> settings.iir_shift)
            self.average.append(average)

            flags = 0
            if self.load_cycle is not None and self.load_cycle <= i - 2:
                threshold = self.threshold[i]
                for j in range(4):
                    if 16 * self.sums[i][j] > threshold:
                        flags |= 1 << j
            self.flags.append(flags)


class Kurtosis:
    def __init__(self):
        self.s2 = 0
        self.s4 = 0
        self.totals = []
        self.flags = []

    def clock(self, n, q, settings):
        # window accumulators (stages 3 to 6)
        if n % 64 == 0:
            self.s2 = 0
            self.s4 = 0
        self.s2 += q[0] + q[1] + q[2] + q[3]
        self.s4 += q[0] * q[0] + q[1] * q[1] + q[2] * q[2] + q[3] * q[3]
        if n % 64 == 63:
            self.totals.append((self.s2, self.s4))

        # compare with K read eight cycles after the window closes
        if n >= 71 and (n - 71) % 64 == 0:
            s2, s4 = self.totals[(n - 71) // 64]
            self.flags.append(int((s4 << 12) > settings.k * s2 * s2))

    def flag_event(self, n):
        if n >= 73 and (n - 73) % 64 == 0:
            return self.flags[(n - 73) // 64]
        return 0


class Blanker:
    def __init__(self):
        self.latest = []
        self.final = []

    def add_flags(self, cycle, flags):
        for j in range(4):
            if flags >> j & 1:
                self.latest.append(4 * cycle + j)
            else:
                self.latest.append(self.latest[-1] if self.latest else -1)

    def clock(self, n, settings):
        # final blank bits of cycle n-18 (stage 19)
        if n < 18:
            return
        cycle = n - 18
        bits = 0
        for j in range(4):
            sample = 4 * cycle + j
            flagged = self.latest[sample + settings.guard]
            if flagged >= 0 and flagged >= sample - settings.holdoff:
                bits |= 1 << j
        self.final.append(bits)


class Aligner:
    def __init__(self, channel, ram):
        self.channel = channel
        self.ram = ram
        self.hold = [0, 0]
        self.widened = []
        self.words_written = 0
        self.last_word = 0
        self.buffer = [(0, 0, 0, None)] * 4
        self.last_half_span = None
        self.restart = None  # cycle t of the last change of H

        # Pairs widened from forced 11s alone, kept beside the map, so that a look-up can tell a
        # forced 11 from a genuine mark. No port sees them.
        self.forced_hold = [0, 0]
        self.forced_widened = []
        self.forced_words = {}
        self.forced_buffer = [0] * 4
        self.lookup_codes = {}  # strobe cycle -> (erasure, forced)
        self.read_data = None
        self.setup = reg.DEFAULT_SETTINGS.channels[channel]
        self.events = 0
        self.acc = 0
        self.strobe_pipe = [0, 0]
        self.updated = False
        self.lookup = (0, 0)
        self.output = (0, 0)
        self.lookups = []

    def clock(self, n, code, forced, strobe, settings):
        enabled = settings.enable
        setup = self.setup
        self.setup = settings

        # a new H restarts the history in this cycle
        span_changed = self.last_half_span is not None and settings.half_span != self.last_half_span
        self.last_half_span = settings.half_span
        if span_changed:
            self.restart = n
            code = UNKNOWN_CODE
            forced = True

        # output port register, and the events of the last lookup one cycle after it
        self.output = self.lookup
        events = self.events
        self.events = 0

        # lookup of the strobe whose accumulator was updated at the last edge
        if self.updated:
            pair = self.acc >> 11
            entry = (pair >> 5) & 3
            present, tag, valid, data = self.buffer[entry]
            forced_code = 0
            if not present:
                erasure = ERASED
                outcome = UNWRITTEN
                self.events = status_unwritten(self.channel)
            elif tag != pair >> 5:
                erasure = ERASED
                outcome = MISS
                self.events = status_miss(self.channel)
            elif not valid:
                erasure = ERASED
                outcome = UNWRITTEN
                self.events = status_unwritten(self.channel)
            else:
                erasure = (data >> (2 * (pair & 31))) & 3
                forced_code = (self.forced_buffer[entry] >> (2 * (pair & 31))) & 3
                outcome = HIT
            self.lookup = (1, erasure)
            self.lookups.append((n - 3, pair, outcome))
            self.lookup_codes[n - 3] = (erasure, forced_code == 3)
        else:
            self.lookup = (0, 0)

        # word buffer, loaded the cycle after the read with wc and lw of that cycle
        if not enabled or span_changed:
            self.buffer = [(0, tag, valid, data) for _, tag, valid, data in self.buffer]
        elif self.read_data is not None:
            address, data = self.read_data
            valid = int((self.last_word - address) % 256 < min(self.words_written, 240))
            if valid and data is None:
                raise AssertionError(f"channel {self.channel} uses map word {address} that was never written")
            self.buffer[address & 3] = (1, address, valid, data)
            self.forced_buffer[address & 3] = self.forced_words.get(address, 0)
        self.read_data = None

        # phase accumulator for the strobe sampled two edges ago
        self.updated = False
        if not enabled:
            self.acc = 0
        elif self.strobe_pipe[1]:
            self.acc = reanchor(self.acc, settings.phase_inc, n - 2, settings.read_delay)
            self.updated = True
        self.strobe_pipe = [strobe, self.strobe_pipe[0]]

        # widening of the code of cycle n-80
        self.widened.append(self.widen(self.hold, code, settings.half_span))
        self.forced_widened.append(self.widen(self.forced_hold, UNKNOWN_CODE if forced else 0, settings.half_span))

        # map write in slot c and read in slot c+8, both set up in the cycle before
        written = None
        if n % 16 == (self.channel + 1) % 16 and setup.enable:
            word = (n - 97 - self.channel) // 16
            written = word % 256
            self.ram.write(written, self.word_data(self.widened, word))
            self.forced_words[written] = self.word_data(self.forced_widened, word)
        elif n % 16 == (self.channel + 9) % 16 and setup.enable:
            frame = (n - 9 - self.channel) // 16
            address = ((((32 * (frame + 1) - setup.read_delay) % PAIR_WRAP) >> 5) + 1) % 256
            self.read_data = (address, self.ram.read(address))
        if not enabled or span_changed:
            self.words_written = 0
            self.last_word = 0
        elif written is not None:
            if self.counted(n - 1):
                self.words_written = min(self.words_written + 1, 256)
            self.last_word = written

        return events

    def counted(self, setup_cycle):
        """A write counts once history_fresh is set, and not within 16 + c cycles of a change of H,
        whose words hold pairs widened with the old H."""
        if setup_cycle <= FRESH_CYCLE:
            return False
        return self.restart is None or setup_cycle > self.restart + 15 + self.channel

    @staticmethod
    def widen(hold, code, half_span):
        widened = 0
        for pair in range(2):
            for bit in range(2):
                position = 2 * pair + bit
                if code >> position & 1:
                    hold[bit] = 2 * half_span
                    widened |= 1 << position
                elif hold[bit] > 0:
                    hold[bit] -= 1
                    widened |= 1 << position
        return widened

    @staticmethod
    def word_data(widened, word):
        """Map word k: the widened codes presented in cycles 16k + 80 to 16k + 95."""
        data = 0
        for i in range(16):
            presented = 16 * word + i + 80
            if presented >= 0:
                data |= widened[presented] << (4 * i)
        return data


class Epoch:
    """Datapath state from one core reset to the next."""

    def __init__(self, start_line, rams):
        self.start_line = start_line
        self.samples = []
        self.valid = []
        self.envelope = Envelope()
        self.kurtosis = Kurtosis()
        self.blanker = Blanker()
        self.aligners = [Aligner(c, rams[c]) for c in range(len(rams))]
        self.settings = []

    def armed_cycles(self, n):
        """Cycles before cycle n in which the envelope was armed, saturating at 255. It is armed from
        cycle n_a + 4, in which it forms the raw flags of n_a, the first cycle that it can flag."""
        load = self.envelope.load_cycle
        if load is None:
            return 0
        first_armed = load + 2 + 4
        return max(0, min(255, n - first_armed))

    def code_known(self, cycle):
        """The decisions of cycle u are complete when the armed count in cycle u + 79 covers the
        longest hold-off, whatever HOLDOFF holds."""
        return self.armed_cycles(cycle + 79) >= ARMED_LAG

    def code(self, cycle):
        blank = self.blanker.final[cycle]
        burst = self.kurtosis.flags[cycle >> 6]
        code = 0
        if blank & 0x3:
            code |= 1
        if blank & 0xC:
            code |= 4
        if burst:
            code |= 0xA
        return code


class Core:
    def __init__(self, num_channels=None):
        self.num_channels = num_channels or reg.NUM_CHANNELS
        self.reset_sync = ResetSynchronizer()
        self.request_sync = Synchronizer()
        self.rams = [MapRam() for _ in range(self.num_channels)]
        self.epochs = []
        self.loads = []
        self.clear()

    def clear(self):
        self.n = -1
        self.epoch = None
        self.shadow = reg.DEFAULT_SETTINGS
        self.acknowledge = 0
        self.status = 0
        self.blk = (0, 0)
        self.erasure_valid = 0
        self.erasure = 0

    @property
    def reset_level(self):
        return int(not self.reset_sync.second)

    def clock(self, line, rst_n, adc_valid, adc_data, strobes, ring):
        reset = self.reset_sync.active
        request = self.request_sync.q
        self.reset_sync.clock(rst_n)
        self.request_sync.clock(ring.request)
        if reset:
            self.clear()
            return

        self.n += 1
        n = self.n
        if n == 0:
            self.epoch = Epoch(line, self.rams)
            self.epochs.append(self.epoch)
        epoch = self.epoch
        settings = self.shadow
        epoch.settings.append(settings)

        # input register and squarer
        samples = split_lanes(adc_data) if adc_valid else ZERO_LANES
        epoch.samples.append(samples)
        epoch.valid.append(adc_valid)
        q = tuple((x * x) >> 7 for x in samples)

        # detectors and blanker
        epoch.envelope.clock(n, q, adc_valid, settings)
        epoch.kurtosis.clock(n, q, settings)
        if n >= 4:
            epoch.blanker.add_flags(n - 4, epoch.envelope.flags[n - 4])
        epoch.blanker.clock(n, settings)

        # output register (stage 20)
        if n >= 19:
            cycle = n - 19
            blank = epoch.blanker.final[cycle]
            lanes = [0 if blank >> j & 1 else x for j, x in enumerate(epoch.samples[cycle])]
            self.blk = (epoch.valid[cycle], join_lanes(lanes))

        # code stream and aligners
        known = n >= 80 and epoch.code_known(n - 80)
        code = epoch.code(n - 80) if known else UNKNOWN_CODE
        events = 0
        valid_bits = 0
        erasure = 0
        for c, aligner in enumerate(epoch.aligners):
            events |= aligner.clock(n, code, not known, strobes >> c & 1, settings.channels[c])
            valid_bits |= aligner.output[0] << c
            erasure |= aligner.output[1] << (2 * c)
        self.erasure_valid = valid_bits
        self.erasure = erasure

        # sticky status events
        if n >= 6 and epoch.envelope.flags[n - 6]:
            events |= STATUS_IMPULSE
        if epoch.kurtosis.flag_event(n):
            events |= STATUS_BURST

        # commit handshake and shadow load
        load = request and not self.acknowledge
        if load:
            self.acknowledge = 1
            self.shadow = decode(ring.registers)
            self.loads.append(line)
            if ring.clear_status:
                self.status = 0
        elif not request and self.acknowledge:
            self.acknowledge = 0
        self.status |= events

    def outputs(self):
        return self.blk[0], self.blk[1], self.erasure_valid, self.erasure
