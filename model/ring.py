from core import ResetSynchronizer, Synchronizer
import registers as reg
from registers import COMMIT, ID, RING_NODE, STATUS
from registers import STATUS_CORE_RESET, STATUS_WRITE_REFUSED


class RingNode:
    def __init__(self):
        self.reset()

    def reset(self):
        self.armed = 0
        self.count = 0
        self.header = 0
        self.high = 0
        self.low = 0
        self.value = 0

    def addressed(self):
        return self.header >> 12 == RING_NODE

    def clock(self, valid, data, read):
        """Returns the output beat and a completed write (address, value) or None."""
        if not self.armed:
            if not valid:
                self.armed = 1
            return 0, 0, None

        if not valid:
            write = None
            if self.count == 3 and self.addressed() and self.header >> 11 & 1:
                write = (self.header & 0xFF, (self.high << 16) | self.low)
            self.count = 0
            return 0, 0, write

        out = data
        if self.count == 0:
            self.header = data
        elif self.count == 1:
            self.high = data
        elif self.count == 2:
            self.low = data

        # read data replaces beats 1 and 2
        if self.addressed() and not self.header >> 11 & 1:
            if self.count == 1:
                self.value = read(self.header & 0xFF)
                out = self.value >> 16
            elif self.count == 2:
                out = self.value & 0xFFFF

        self.count = min(self.count + 1, 4)
        return 1, out, None


class RingSide:
    def __init__(self):
        self.reset_sync = ResetSynchronizer()
        self.ack_sync = Synchronizer()
        self.status_sync = Synchronizer()
        self.core_reset_sync = Synchronizer()
        self.node = RingNode()
        self.registers = dict(reg.DEFAULTS)
        self.previous_reset = 0
        self.request = 0
        self.clear_status = 0
        self.write_refused = 0
        self.core_reset_seen = 0
        self.out = (0, 0)
        self.writes = []

    def clock(self, line, rst_n, in_valid, in_data, core):
        reset = self.reset_sync.active
        ack = self.ack_sync.q
        core_status = self.status_sync.q
        core_reset = self.core_reset_sync.q
        busy = int(self.request or ack)
        status = core_status | (self.write_refused * STATUS_WRITE_REFUSED) | (self.core_reset_seen * STATUS_CORE_RESET)
        registers = self.registers

        self.reset_sync.clock(rst_n)
        self.ack_sync.clock(core.acknowledge)
        self.status_sync.clock(core.status)
        self.core_reset_sync.clock(core.reset_level)

        # request drops in the first reset cycle, the settings one cycle later
        if reset:
            self.node.reset()
            self.request = 0
            self.write_refused = 0
            self.core_reset_seen = 0
            if self.previous_reset:
                self.registers = dict(reg.DEFAULTS)
                self.clear_status = 0
            self.previous_reset = 1
            self.out = (0, 0)
            return
        self.previous_reset = 0

        def read(address):
            if address == ID:
                return reg.ID_VALUE
            if address == COMMIT:
                return busy
            if address == STATUS:
                return status
            return registers.get(address, 0)

        out_valid, out_data, write = self.node.clock(in_valid, in_data, read)
        self.out = (out_valid, out_data)

        # register write at the idle after beat 2
        refused = 0
        clear = 0
        if write is not None:
            address, value = write
            self.writes.append((line, address, value, busy))
            if busy:
                refused = 1
            elif address == COMMIT:
                if value & 1:
                    self.request = 1
                    self.clear_status = (value >> 1) & 1
                    clear = self.clear_status
            elif address in reg.FIELD_MASK:
                self.registers = dict(registers)
                self.registers[address] = value & reg.FIELD_MASK[address]

        # handshake and ring-side status
        if ack:
            self.request = 0
        self.write_refused = int((self.write_refused and not clear) or refused)
        self.core_reset_seen = int((self.core_reset_seen and not clear) or core_reset)

    def outputs(self):
        return self.out
