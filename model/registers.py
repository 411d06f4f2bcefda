from dataclasses import dataclass

NUM_CHANNELS = 8
RING_NODE = 1
PAIR_WRAP = 8192

# ADDRESSES
ID = 0x00
COMMIT = 0x01
STATUS = 0x02
BLANK = 0x04
ENVELOPE = 0x05
KURTOSIS = 0x06


def ch_control(channel):
    return 0x10 + 4 * channel


def ch_delay(channel):
    return 0x11 + 4 * channel


def ch_phase_inc(channel):
    return 0x12 + 4 * channel


REVISION = 0x10

# STATUS BITS
STATUS_IMPULSE = 1 << 0
STATUS_BURST = 1 << 1
STATUS_WRITE_REFUSED = 1 << 4
STATUS_CORE_RESET = 1 << 5


def status_miss(channel):
    return 1 << (8 + channel)


def status_unwritten(channel):
    return 1 << (16 + channel)




@dataclass(frozen=True)
class ChannelSettings:
    enable: int
    span: int
    delay: int
    phase_inc: int

    @property
    def half_span(self):
        return self.span >> 1

    @property
    def read_delay(self):
        return (self.delay - self.half_span) % PAIR_WRAP


@dataclass(frozen=True)
class Settings:
    guard: int
    holdoff: int
    ratio: int
    iir_shift: int
    k: int
    channels: tuple


def decode(registers):
    blank = registers[BLANK]
    envelope = registers[ENVELOPE]
    channels = tuple(
        ChannelSettings(
            enable=registers[ch_control(c)] & 1,
            span=(registers[ch_control(c)] >> 8) & 0xFFF,
            delay=registers[ch_delay(c)] & 0x1FFF,
            phase_inc=registers[ch_phase_inc(c)] & 0xFFFFFF,
        )
        for c in range(NUM_CHANNELS)
    )
    return Settings(
        guard=min(blank & 0x3F, 32),
        holdoff=(blank >> 8) & 0xFF,
        ratio=envelope & 0xFF,
        iir_shift=min((envelope >> 8) & 0x1F, 16),
        k=registers[KURTOSIS] & 0xFFF,
        channels=channels,
    )


# CHANNEL COUNT OF THE LEVEL
def use_channels(count):
    """Sets the level's channel count, with the ID value, register map and reset values that follow from it."""
    global NUM_CHANNELS, ID_VALUE, FIELD_MASK, DEFAULTS, DEFAULT_SETTINGS
    if not 1 <= count <= 8:
        raise ValueError(f"the register map holds 1 to 8 channels, not {count}")
    NUM_CHANNELS = count
    ID_VALUE = 0x4A460000 | (REVISION << 8) | count
    FIELD_MASK = {BLANK: 0x0000FF3F, ENVELOPE: 0x00001FFF, KURTOSIS: 0x00000FFF}
    DEFAULTS = {BLANK: 0, ENVELOPE: 0x0C40, KURTOSIS: 0x030}
    for c in range(count):
        FIELD_MASK[ch_control(c)] = 0x000FFF01
        FIELD_MASK[ch_delay(c)] = 0x00001FFF
        FIELD_MASK[ch_phase_inc(c)] = 0x00FFFFFF
        DEFAULTS[ch_control(c)] = 0
        DEFAULTS[ch_delay(c)] = 1024
        DEFAULTS[ch_phase_inc(c)] = 0
    DEFAULT_SETTINGS = decode(DEFAULTS)


use_channels(NUM_CHANNELS)
