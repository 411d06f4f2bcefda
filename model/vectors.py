import os

import registers as reg
from block import RING_PERIOD_PS

FIRST_DEFINED_LINE = 3


def first_checked_line(pin):
    """Outputs are defined from the cycle after the first reset edge, edge 2."""
    if pin[0] or pin[1]:
        raise ValueError("a run must start with its reset pins low for two lines")
    return FIRST_DEFINED_LINE


def packed(fields):
    """Hex digits of the fields, most significant first, each (value, width in bits)."""
    word = 0
    width = 0
    for value, bits in fields:
        if not 0 <= value < 1 << bits:
            raise ValueError(f"{value:#x} does not fit a {bits}-bit field")
        word = (word << bits) | value
        width += bits
    return f"{word:0{width // 4}x}"


def core_line(stim, k, out, check):
    """The channel fields are NUM_CHANNELS bits wide and packed without padding, so the line has
    112 + 4 x NUM_CHANNELS bits (144 at eight channels)."""
    blk_valid, blk_data, erasure_valid, erasure = out if check else (0, 0, 0, 0)
    channels = reg.NUM_CHANNELS
    return packed([
        (stim.core_rst[k], 4), (stim.adc_valid[k], 4), (stim.adc_data[k], 48), (stim.strobes[k], channels),
        (check, 4), (blk_valid, 4), (blk_data, 48), (erasure_valid, channels), (erasure, 2 * channels),
    ])


def ring_line(stim, m, out, check):
    out_valid, out_data = out if check else (0, 0)
    return (
        f"{stim.ring_rst[m]:x}{stim.ring_valid[m]:x}{stim.ring_data[m]:04x}"
        f"{check:x}{out_valid:x}{out_data:04x}"
    )


def event_line(channel, kind, first, last):
    return f"{channel:02x}{kind:02x}{first:06x}{last:06x}"


def part_line(part):
    name = part["name"].encode("ascii")
    if len(name) > 16:
        raise ValueError(f"part name {part['name']} is longer than 16 characters")
    fields = f"{int.from_bytes(name, 'big'):032x}"
    fields += "".join(f"{part[key]:08x}" for key in ("first_core", "last_core", "first_ring", "last_ring"))
    fields += f"{part['events']:04x}{part['status_reads']:04x}"
    for key in ("erasures", "erased", "impulse_marks"):
        fields += "".join(f"{part[key][c]:04x}" for c in reversed(range(len(part[key]))))
    return fields


def status_line(part, line, value):
    return f"{part:02x}{line:08x}{value:08x}"


def write_case(folder, stim, core_out, ring_out, events, parts, status):
    os.makedirs(folder, exist_ok=True)
    core_first = first_checked_line(stim.core_rst)
    ring_first = first_checked_line(stim.ring_rst)

    lines = [core_line(stim, k, core_out[k], int(k >= core_first)) for k in range(stim.core_lines)]
    with open(os.path.join(folder, "core.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [ring_line(stim, m, ring_out[m], int(m >= ring_first)) for m in range(stim.ring_lines)]
    with open(os.path.join(folder, "ring.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = [event_line(*entry) for entry in events] or ["0" * 16]
    with open(os.path.join(folder, "events.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(folder, "parts.hex"), "w") as handle:
        handle.write("\n".join(part_line(part) for part in parts) + "\n")

    lines = [status_line(*read) for read in status] or ["0" * 18]
    with open(os.path.join(folder, "status.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    meta = [stim.core_lines, stim.ring_lines, len(events), stim.core_period, RING_PERIOD_PS, len(parts), len(status)]
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.write("\n".join(f"{value:08x}" for value in meta) + "\n")

