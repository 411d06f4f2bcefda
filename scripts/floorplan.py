#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_M4 = 0.048
TRACK_M5 = 0.048
# Macro origins sit on 2.16 um in y, where rows (0.27) and M4 tracks (0.048) meet, so
# that the SRAM pins lie on tracks and the macro edges on row boundaries.
MACRO_Y_GRID = 2.16
MARGIN = 2.16

# OUTLINE
UTILIZATION = 0.54
# The die grows in steps of 0.864 by 0.54 um, which keeps it exactly 1.6:1 and puts the notch
# corner on the site and row grid.
DIE_STEP_X = 0.864
DIE_STEP_Y = 0.54
# Each level's outline is frozen at a step of its own (--step; the eight-channel levels at 243 steps,
# 209.952 x 131.220 um), so a netlist that has grown since fills it above the target instead of moving the
# pins. The step that the sizing rule gives for the netlist at hand is reported beside it.

# MACROS
SRAM_MASTER = "fakeram_256x64"
PIN_HALO = 4.0
HALO = 2.0
MIN_ROW_WIDTH = 14.0
EAST_COLUMN = 16.0
PAIR_GAP = 20.0
MIN_PAIR_GAP = 8.0
STACK_GAP = 4.32
SOUTH_PAIRS = 2
CHANNEL_NAME = re.compile(r"g_channel\\?\[(\d+)\\?\]")

# SCAN SWAP
SCAN_TWINS = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFHx\1_\2"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), r"SDFLx\1_\2"),
]
SYNC_FIRST_STAGE = re.compile(r"(^|[./])sync_stage1(\[|\$|$)")
SCAN_ENABLE_BUFFER = "BUFx4f_ASAP7_75t_{vt}"
SCAN_ENABLE_LOADS = 24

# PIN ORDER
# West and east edges run south to north, north and south edges west to east. A pair in
# the list puts the bits of two buses side by side (scan_in[i] beside scan_out[i]).
WEST_PINS = ["adc_valid", "adc_data"]
EAST_PINS = ["blk_valid", "blk_data"]
NORTH_RING_PINS = ["ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data",
                   "ring_rst_n", "ring_clk"]
NORTH_CORE_PINS = ["test_mode", "scan_en", ("scan_in", "scan_out"), "core_rst_n", "core_clk"]
CHANNEL_PINS = ["ch_strobe[{c}]", "ch_erasure[{e0}]", "ch_erasure[{e1}]", "ch_erasure_valid[{c}]"]
SIDE_PITCH = 0.576
TOP_PITCH = 0.96
SOUTH_PITCH = 0.96
MIN_PIN_PITCH = 0.096
PIN_EDGE_CLEARANCE = 2.0
HORIZONTAL_PIN_LAYER = "M4"
VERTICAL_PIN_LAYER = "M5"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0",
            "supply1", "tri"}


class Unfit(Exception):
    pass


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def um(value):
    return round(value, 4)


# LIBRARY
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        fail("no MACRO sizes found in the LEF files")
    return sizes


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set and no --lef was given")
    lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    return [lef_dir / name for name in names] + [lef_dir / f"{SRAM_MASTER}.lef"]


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        ports = []
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout)\b\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                            statement, flags=re.S)
            if head:
                for port in head.group(5).split(","):
                    port = port.strip()
                    if head.group(2):
                        high, low = int(head.group(3)), int(head.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append((head.group(1), f"{port}[{bit}]", port))
                    else:
                        ports.append((head.group(1), port, port))
                continue
            cell = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                            statement, flags=re.S)
            if cell and cell.group(1) not in KEYWORDS:
                instances.append((cell.group(1), cell.group(2).lstrip("\\")))
        modules[name.lstrip("\\")] = {"ports": ports, "instances": instances}
    if not modules:
        fail(f"no module found in {path}")
    return modules


def flatten(modules, top, sizes, prefix=""):
    for master, name in modules[top]["instances"]:
        full = prefix + name
        if master in sizes:
            yield master, full
        elif master in modules:
            yield from flatten(modules, master, sizes, full + ".")
        else:
            fail(f"cell {master} of {full} is neither in the LEF files nor in the netlist")


def scan_twin(master):
    for pattern, replacement in SCAN_TWINS:
        if pattern.match(master):
            return pattern.sub(replacement, master)
    return None


def count_cells(modules, top, sizes):
    cell_area = 0.0
    sram = []
    flops = 0
    swap_area = 0.0
    first_stages = 0
    vt = "L"
    for master, name in flatten(modules, top, sizes):
        width, height = sizes[master]
        if master == SRAM_MASTER:
            channel = CHANNEL_NAME.search(name)
            if not channel:
                fail(f"SRAM {name} carries no channel index")
            sram.append((int(channel.group(1)), name))
            continue
        cell_area += width * height
        twin = scan_twin(master)
        if twin is None:
            continue
        if SYNC_FIRST_STAGE.search(name):
            first_stages += 1
            continue
        if twin not in sizes:
            fail(f"scan twin {twin} of {master} is not in the LEF files")
        flops += 1
        vt = master.rsplit("_", 1)[1]
        swap_area += (sizes[twin][0] - width) * height
    buffer = SCAN_ENABLE_BUFFER.format(vt=vt)
    if buffer not in sizes:
        fail(f"{buffer} is not in the LEF files")
    buffers = math.ceil(flops / SCAN_ENABLE_LOADS)
    tree_area = buffers * sizes[buffer][0] * sizes[buffer][1]
    return {
        "cell_area_um2": cell_area,
        "scan_flops": flops,
        "sync_first_stages": first_stages,
        "scan_swap_area_um2": swap_area,
        "scan_enable_buffers": buffers,
        "scan_enable_area_um2": tree_area,
        "sram": sorted(sram),
    }


# OUTLINE
def outline(step, margin):
    width = DIE_STEP_X * step
    height = DIE_STEP_Y * step
    notch_x = width / 2
    notch_y = height / 2
    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    core = [(margin, margin), (width - margin, margin), (width - margin, notch_y - margin),
            (notch_x - margin, notch_y - margin), (notch_x - margin, height - margin),
            (margin, height - margin)]
    area = (width - 2 * margin) * (height - 2 * margin) - notch_x * notch_y
    return {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
            "die": die, "core": core, "core_area": area}


def rule_step(area, margin):
    # The plan's sizing rule: the smallest L on the die's steps whose core holds the area at UTILIZATION.
    step = 1
    while outline(step, margin)["core_area"] * UTILIZATION < area:
        step += 1
    return step


def inside_core(box, shape):
    x0, y0, x1, y1 = box
    low = MARGIN - 1e-6
    if x0 < low or y0 < low or x1 > shape["width"] - MARGIN + 1e-6:
        return False
    if y1 > shape["height"] - MARGIN + 1e-6:
        return False
    in_south_leg = y1 <= shape["notch_y"] - MARGIN + 1e-6
    in_west_leg = x1 <= shape["notch_x"] - MARGIN + 1e-6
    return in_south_leg or in_west_leg


# MACROS
def pair_sites(right_edge, y, sram_width):
    right = snap_down(right_edge - sram_width, SITE_WIDTH)
    left = snap_down(right - 2 * PIN_HALO - sram_width, SITE_WIDTH)
    return left, right, y


def stacked_sites(shape, count, sram_width, sram_height, arrangement):
    height = count * sram_height + (count - 1) * STACK_GAP if arrangement == "column" else sram_height
    bottom = snap_up(shape["notch_y"] - MARGIN, MACRO_Y_GRID)
    if bottom + height > shape["height"] - MARGIN:
        bottom = snap_down(shape["height"] - MARGIN - height, MACRO_Y_GRID)

    # A row starts at the notch wall and runs west. Its gaps narrow from PAIR_GAP down to
    # MIN_PAIR_GAP before the outline has to grow, because the upper leg is too low for a column.
    gap = PAIR_GAP
    if arrangement == "row" and count > 1:
        pair_width = 2 * sram_width + 2 * PIN_HALO
        room = shape["notch_x"] - 2 * MARGIN - HALO - count * pair_width
        gap = max(MIN_PAIR_GAP, min(PAIR_GAP, room / (count - 1)))
    sites = []
    right_edge = shape["notch_x"] - MARGIN
    for level in range(count):
        if arrangement == "column":
            sites.append(pair_sites(right_edge, bottom + level * (sram_height + STACK_GAP), sram_width))
        else:
            sites.append(pair_sites(right_edge, bottom, sram_width))
            right_edge = sites[-1][0] - gap
    return sites


def place_srams(shape, channels, sram_width, sram_height):
    pairs = (channels + 1) // 2
    south = min(pairs, SOUTH_PAIRS)
    stacked = pairs - south
    sites = []

    # The east column keeps rows beside the blanked-sample pins. It goes where it would push the
    # west pair more than half out from under the notch.
    pair_width = 2 * sram_width + 2 * PIN_HALO
    free = shape["width"] - MARGIN - shape["notch_x"] - south * pair_width
    east_column = EAST_COLUMN if free >= EAST_COLUMN + (south - 1) * (PAIR_GAP - pair_width / 2) else 0.0
    south_gap = PAIR_GAP

    # A south leg too short for that keeps a column by narrowing the gap between the south pairs to the
    # narrowest that keeps rows, as long as the west pair still reaches under the notch. Without the column the
    # blanked-sample pins would crowd above the east pair. This column is just wide enough for rows, which keep
    # the output registers beside their pins.
    row_gap = snap_up(MIN_ROW_WIDTH + 2 * HALO + SITE_WIDTH, SITE_WIDTH)
    row_column = snap_up(MIN_ROW_WIDTH + HALO + SITE_WIDTH, SITE_WIDTH)
    if south == 2 and not east_column and free >= row_column + row_gap - pair_width:
        east_column = row_column
        south_gap = row_gap
    east_pair = pair_sites(shape["width"] - MARGIN - east_column, MARGIN, sram_width)
    sites.append(east_pair)
    if south == 2:
        preferred_left = snap_up(shape["notch_x"], SITE_WIDTH)
        preferred_right = snap_up(preferred_left + sram_width + 2 * PIN_HALO, SITE_WIDTH)
        latest_right = east_pair[0] - south_gap - sram_width
        if preferred_right > latest_right:
            west_pair = pair_sites(east_pair[0] - south_gap, MARGIN, sram_width)
        else:
            west_pair = (preferred_left, preferred_right, MARGIN)
        sites.insert(0, west_pair)

    if stacked:
        column = stacked_sites(shape, stacked, sram_width, sram_height, "column")
        south_boxes = [[left - HALO, y - HALO, right + sram_width + HALO, y + sram_height + HALO]
                       for left, right, y in sites]
        if any(overlap(box, [left - HALO, y - HALO, right + sram_width + HALO, y + sram_height + HALO])
               for box in south_boxes for left, right, y in column):
            column = stacked_sites(shape, stacked, sram_width, sram_height, "row")
        sites += column

    macros = []
    for pair, (left, right, y) in enumerate(sites):
        for side, (x, orient) in enumerate([(left, "MY"), (right, "R0")]):
            channel = 2 * pair + side
            if channel >= channels:
                continue
            macros.append({"channel": channel, "pair": pair, "x": um(x), "y": um(y),
                           "orient": orient,
                           "box": [um(x), um(y), um(x + sram_width), um(y + sram_height)]})
    return macros


def pair_channels(macros):
    channels = []
    by_pair = {}
    for macro in macros:
        by_pair.setdefault(macro["pair"], []).append(macro)
    for pair, members in sorted(by_pair.items()):
        if len(members) != 2:
            continue
        left, right = sorted(members, key=lambda macro: macro["x"])
        channels.append({"pair": pair, "box": [left["box"][2], left["box"][1], right["box"][0],
                                               right["box"][3]]})
    return channels


def check_macros(shape, macros, channels):
    problems = []
    for macro in macros:
        if not inside_core(macro["box"], shape):
            problems.append(f"SRAM of channel {macro['channel']} lies outside the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            partners = first["pair"] == second["pair"]
            space = 2 * PIN_HALO if partners else 2 * HALO
            grown = [first["box"][0] - space + 1e-6, first["box"][1] - space + 1e-6,
                     first["box"][2] + space - 1e-6, first["box"][3] + space - 1e-6]
            if overlap(grown, second["box"]):
                problems.append(f"SRAMs of channels {first['channel']} and {second['channel']}"
                                f" are closer than {space} um")
    for channel in channels:
        width = channel["box"][2] - channel["box"][0]
        if width < 2 * PIN_HALO - 1e-6:
            problems.append(f"channel of pair {channel['pair']} is {width:.3f} um wide")
    return problems


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ROWS
def row_pieces(shape, macros, channels):
    pieces = []
    removed = []
    obstacles = [[m["box"][0] - HALO, m["box"][1] - HALO, m["box"][2] + HALO, m["box"][3] + HALO]
                 for m in macros]
    obstacles += [c["box"] for c in channels]
    rows = round((shape["height"] - 2 * MARGIN) / ROW_HEIGHT)
    for row in range(rows):
        bottom = MARGIN + row * ROW_HEIGHT
        top = bottom + ROW_HEIGHT
        right = shape["width"] - MARGIN if top <= shape["notch_y"] - MARGIN + 1e-6 else shape["notch_x"] - MARGIN
        spans = [(MARGIN, right)]
        for box in obstacles:
            if box[1] >= top - 1e-6 or box[3] <= bottom + 1e-6:
                continue
            cut = []
            for start, end in spans:
                if box[2] <= start or box[0] >= end:
                    cut.append((start, end))
                    continue
                if box[0] > start:
                    cut.append((start, snap_down(box[0], SITE_WIDTH)))
                if box[2] < end:
                    cut.append((snap_up(box[2], SITE_WIDTH), end))
            spans = cut
        for start, end in spans:
            (pieces if end - start >= MIN_ROW_WIDTH - 1e-6 else removed).append((bottom, start, end))
    return pieces, removed


# PINS
def expand(name, ports):
    bits = [port for port in ports if port[2] == name]
    if not bits:
        fail(f"port {name} is not in the netlist")
    return [bit[1] for bit in sorted(bits, key=lambda bit: bit_index(bit[1]))]


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


def ordered(groups, ports):
    names = []
    for group in groups:
        if isinstance(group, tuple):
            buses = [expand(name, ports) for name in group]
            if len({len(bus) for bus in buses}) != 1:
                fail(f"buses {group} differ in width")
            for bits in zip(*buses):
                names.extend(bits)
        else:
            names.extend(expand(group, ports))
    return names


def spread(names, centre, pitch, low, high, grid):
    if len(names) > 1:
        pitch = min(pitch, (high - low) / (len(names) - 1))
    pitch = snap_down(pitch, grid)
    if pitch < MIN_PIN_PITCH - 1e-6:
        raise Unfit(f"no room for {len(names)} pins between {low:.2f} and {high:.2f} um")
    span = pitch * (len(names) - 1)
    start = min(max(centre - span / 2, low), high - span)
    return [(name, snap_down(start + index * pitch, grid)) for index, name in enumerate(names)]


def place_pins(shape, macros, ports):
    pins = []
    width, height = shape["width"], shape["height"]
    low = MARGIN + PIN_EDGE_CLEARANCE
    leg_top = shape["notch_y"] - MARGIN - PIN_EDGE_CLEARANCE

    west = ordered(WEST_PINS, ports)
    for name, y in spread(west, height / 4, SIDE_PITCH, low, leg_top, TRACK_M4):
        pins.append({"port": name, "edge": "west", "layer": HORIZONTAL_PIN_LAYER, "x": 0.0, "y": um(y)})

    east = ordered(EAST_PINS, ports)
    east_low = low
    flush = [m["box"][3] for m in macros if m["box"][2] > width - MARGIN - MIN_ROW_WIDTH - HALO]
    if flush:
        east_low = max(flush) + HALO
    for name, y in spread(east, (east_low + leg_top) / 2, SIDE_PITCH, east_low, leg_top, TRACK_M4):
        pins.append({"port": name, "edge": "east", "layer": HORIZONTAL_PIN_LAYER, "x": um(width), "y": um(y)})

    top_end = shape["notch_x"] - MARGIN - PIN_EDGE_CLEARANCE
    ring = ordered(NORTH_RING_PINS, ports)
    core = ordered(NORTH_CORE_PINS, ports)
    pitch = snap_down(min(TOP_PITCH, (top_end - low) / (len(ring) + len(core))), TRACK_M5)
    ring_span = pitch * (len(ring) - 1)
    core_span = pitch * (len(core) - 1)
    for name, x in spread(ring, low + ring_span / 2, pitch, low, top_end, TRACK_M5):
        pins.append({"port": name, "edge": "north", "layer": VERTICAL_PIN_LAYER, "x": um(x), "y": um(height)})
    for name, x in spread(core, top_end - core_span / 2, pitch, low, top_end, TRACK_M5):
        pins.append({"port": name, "edge": "north", "layer": VERTICAL_PIN_LAYER, "x": um(x), "y": um(height)})

    # Channel pins sit beside their own pair: the east pair's in the gap between the south
    # pairs, the west pair's just west of it, and the stacked pairs' under their column.
    by_pair = {}
    for macro in macros:
        by_pair.setdefault(macro["pair"], []).append(macro)
    blocked = [(m["box"][0] - HALO, m["box"][2] + HALO) for m in macros if m["box"][1] <= MARGIN + 1e-6]
    def on_south_edge(pair):
        return by_pair[pair][0]["y"] <= MARGIN + 1e-6

    def west_edge(pair):
        return min(m["box"][0] for m in by_pair[pair])

    south_row = sorted((p for p in by_pair if on_south_edge(p)), key=west_edge, reverse=True)
    stacked = sorted(p for p in by_pair if not on_south_edge(p))
    cursor = None
    for pair in south_row + stacked:
        members = sorted(by_pair[pair], key=lambda m: m["channel"])
        names = []
        for macro in members:
            c = macro["channel"]
            names += [pattern.format(c=c, e0=2 * c, e1=2 * c + 1) for pattern in CHANNEL_PINS]
        for name in names:
            if name not in {port[1] for port in ports}:
                fail(f"port {name} is not in the netlist")
        span = SOUTH_PITCH * (len(names) - 1)
        west = west_edge(pair)
        east = max(m["box"][2] for m in members)
        if on_south_edge(pair):
            neighbours = [m["box"][2] for m in macros if m["box"][1] <= MARGIN + 1e-6 and m["box"][2] <= west]
            if neighbours and west - max(neighbours) > span + 2 * (HALO + PIN_EDGE_CLEARANCE):
                centre = (west + max(neighbours)) / 2
            else:
                centre = west - HALO - PIN_EDGE_CLEARANCE - span / 2
        else:
            centre = (west + east) / 2
        if cursor is not None:
            centre = min(centre, cursor - SOUTH_PITCH * 2 - span / 2)
        placed = spread(names, centre, SOUTH_PITCH, low, width - MARGIN - PIN_EDGE_CLEARANCE, TRACK_M5)
        for name, x in placed:
            if any(start < x < end for start, end in blocked):
                raise Unfit(f"pin {name} at x {x:.3f} would lie under an SRAM")
            pins.append({"port": name, "edge": "south", "layer": VERTICAL_PIN_LAYER, "x": um(x), "y": 0.0})
        cursor = placed[0][1]

    placed_ports = {pin["port"] for pin in pins}
    missing = [port[1] for port in ports if port[1] not in placed_ports]
    if missing:
        fail(f"ports without a place in the pin order: {' '.join(missing[:10])}")
    if len(placed_ports) != len(pins):
        fail("a port appears twice in the pin order")
    return pins


# OUTPUT
def polygon_words(points):
    return " ".join(f"{um(x):g} {um(y):g}" for x, y in points)


def write_make(path, shape):
    path.write_text(f"export DIE_AREA = {polygon_words(shape['die'])}\n"
                    f"export CORE_AREA = {polygon_words(shape['core'])}\n")


def write_pin_order(path, pins):
    lines = [f"{'edge':6} {'index':>5} {'port':24} {'layer':5} {'x_um':>9} {'y_um':>9}"]
    for edge in ("west", "north", "east", "south"):
        along = "y" if edge in ("west", "east") else "x"
        members = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[along])
        for index, pin in enumerate(members):
            lines.append(f"{edge:6} {index:5d} {pin['port']:24} {pin['layer']:5} {pin['x']:9.3f} {pin['y']:9.3f}")
    path.write_text("\n".join(lines) + "\n")


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, plan):
    shape = plan["outline"]
    lines = []
    lines.append("# MACROS")
    lines.append(f"set sram_master {SRAM_MASTER}")
    lines.append("set sram_sites {")
    for macro in plan["macros"]:
        lines.append(f"  {macro['channel']} {{{macro['x']:.3f} {macro['y']:.3f} {macro['orient']}}}")
    lines.append("}")
    lines.append(f"set channels {len(plan['macros'])}")
    lines.append("""
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {g_channel\\\\?\\[([0-9]+)\\\\?\\]} [$inst getName] -> channel]} {
    utl::error FLW 901 "SRAM [$inst getName] carries no channel index"
  }
  if {![dict exists $sram_sites $channel] || $channel in $placed} {
    utl::error FLW 902 "SRAM [$inst getName] has no site of its own"
  }
  lassign [dict get $sram_sites $channel] x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend placed $channel
  set box [$inst getBBox]
  utl::info FLW 903 "channel $channel SRAM [$inst getName] $orient at\\
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
if {[llength $placed] != $channels} {
  utl::error FLW 904 "placed [llength $placed] SRAMs, the floorplan has $channels"
}
""")
    lines.append("# ROWS AND KEEP-OUTS")
    lines.append(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO} -row_min_width {MIN_ROW_WIDTH}")
    lines.append("")
    lines.append("# Pair channels stay free for the routes to the SRAM pins.")
    for channel in plan["pair_channels"]:
        x0, y0, x1, y1 = channel["box"]
        lines.append(f"create_blockage -region {{{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}}}")
    lines.append(f"""
set narrow 0
foreach row [$block getRows] {{
  set box [$row getBBox]
  if {{[$box xMax] - [$box xMin] < {MIN_ROW_WIDTH} * $dbu}} {{
    incr narrow
  }}
}}
if {{$narrow}} {{
  utl::error FLW 905 "$narrow rows are under {MIN_ROW_WIDTH} um wide"
}}
utl::info FLW 906 "[llength [$block getRows]] rows, none under {MIN_ROW_WIDTH} um"
""")
    lines.append("""# FLAG NETS
# The flag cloning after global placement looks for these nets by name, which buffer removal
# before it would otherwise take. A flag without a kept net is found by its register.
foreach flag $::env(FLAG_NETS) {
  set net [$block findNet $flag]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {/ .} $flag]]
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
""")
    for edge in ("west", "north", "east", "south"):
        lines.append(f"# PINS, {edge.upper()} EDGE")
        for pin in (pin for pin in plan["pins"] if pin["edge"] == edge):
            lines.append(f"place_pin -pin_name {tcl_name(pin['port'])} -layer {pin['layer']}"
                         f" -location {{{pin['x']:.3f} {pin['y']:.3f}}} -force_to_die_boundary")
        lines.append("")
    lines.append("""set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 907 "ports without a pin: [lrange $unplaced 0 9]"
}
""")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="jawfish_ind")
    parser.add_argument("--out", required=True)
    parser.add_argument("--channels", type=int)
    parser.add_argument("--step", type=int, required=True, help="the level's frozen outline step")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef or default_lefs())
    if SRAM_MASTER not in sizes:
        fail(f"{SRAM_MASTER} is not in the LEF files")
    sram_width, sram_height = sizes[SRAM_MASTER]
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"top module {args.top} is not in {args.netlist}")
    cells = count_cells(modules, args.top, sizes)
    channels = len(cells["sram"])
    if [channel for channel, _ in cells["sram"]] != list(range(channels)):
        fail(f"SRAM channel indices are {[channel for channel, _ in cells['sram']]}")
    if args.channels is not None and args.channels != channels:
        fail(f"the netlist has {channels} SRAMs, {args.channels} were asked for")
    if channels < 1 or channels > 8:
        fail(f"{channels} channels is outside the floorplan's range")

    # AREA
    sram_area = channels * sram_width * sram_height
    cell_area = cells["cell_area_um2"] + cells["scan_swap_area_um2"] + cells["scan_enable_area_um2"]
    step = args.step
    rule = rule_step(cell_area + sram_area, MARGIN)

    # MACROS, ROWS AND PINS
    shape = outline(step, MARGIN)
    try:
        macros = place_srams(shape, channels, sram_width, sram_height)
        channel_boxes = pair_channels(macros)
        problems = check_macros(shape, macros, channel_boxes)
        if problems:
            raise Unfit("; ".join(problems))
        pins = place_pins(shape, macros, modules[args.top]["ports"])
    except Unfit as reason:
        fail(f"the frozen outline, {shape['width']:.3f} um wide, does not hold the floorplan: {reason}")
    pieces, removed = row_pieces(shape, macros, channel_boxes)
    row_area = sum(end - start for _, start, end in pieces) * ROW_HEIGHT
    narrowest = min(end - start for _, start, end in pieces)

    fill = (cell_area + sram_area) / shape["core_area"]
    plan = {
        "design": args.top,
        "netlist": str(Path(args.netlist).resolve()),
        "channels": channels,
        "utilization_target": UTILIZATION,
        "utilization": round(fill, 4),
        "frozen_step": step,
        "rule_step": rule,
        "cell_area_um2": round(cells["cell_area_um2"], 3),
        "scan_swap_area_um2": round(cells["scan_swap_area_um2"], 3),
        "scan_enable_area_um2": round(cells["scan_enable_area_um2"], 3),
        "scan_flops": cells["scan_flops"],
        "sync_first_stages": cells["sync_first_stages"],
        "sram_area_um2": round(sram_area, 3),
        "row_area_um2": round(row_area, 3),
        "row_utilization": round(cell_area / row_area, 4),
        "narrowest_row_um": round(narrowest, 3),
        "removed_row_pieces": len(removed),
        "halo_um": HALO,
        "pin_halo_um": PIN_HALO,
        "min_row_width_um": MIN_ROW_WIDTH,
        "outline": {key: shape[key] for key in ("width", "height", "notch_x", "notch_y", "core_area")},
        "die": shape["die"],
        "core": shape["core"],
        "macros": macros,
        "pair_channels": channel_boxes,
        "pins": pins,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "floorplan.mk", shape)
    write_tcl(out / "floorplan.tcl", plan)
    write_pin_order(out / "pin_order.txt", pins)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    print(f"channels {channels}, cells {cells['cell_area_um2']:.1f} um2 + scan swap"
          f" {cells['scan_swap_area_um2']:.1f} + scan enable {cells['scan_enable_area_um2']:.1f},"
          f" SRAM {sram_area:.1f} um2")
    print(f"die {shape['width']:.2f} x {shape['height']:.2f} um, notch from ({shape['notch_x']:.2f},"
          f" {shape['notch_y']:.2f}), core L {shape['core_area']:.1f} um2, utilization {100 * fill:.2f}%")
    print(f"outline step {step} (frozen), the sizing rule gives {rule} for this netlist"
          + ("" if rule == step else "; the frozen step stands"))
    print(f"rows: {len(pieces)} pieces, narrowest {narrowest:.2f} um, {len(removed)} pieces under"
          f" {MIN_ROW_WIDTH} um removed, cells fill {100 * cell_area / row_area:.1f}% of the rows")
    for macro in macros:
        print(f"  channel {macro['channel']} pair {macro['pair']} {macro['orient']:2} at"
              f" ({macro['x']:.3f}, {macro['y']:.3f})")


if __name__ == "__main__":
    main()
