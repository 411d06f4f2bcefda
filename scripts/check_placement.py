#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.015
ASPECT = 1.6
SRAM_MASTER = "fakeram_256x64"
HALO = 2.0
PIN_HALO = 4.0
MIN_ROW_WIDTH = 14.0
SOUTH_PAIRS = 2
CORE_CLOCK_REACH = 10.0
CHAINS = 20
MAX_CHAIN = 600
MAX_ROUTING_LAYER = "M7"
MIN_ROUTING_LAYER = "M2"
SUPPLY_LAYERS = ("M8", "M9")
SIDE_LAYER = "M4"
TOP_LAYER = "M5"
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
HOOKS = {
    "FOOTPRINT_TCL": "floorplan.tcl",
    "POST_FLOORPLAN_TCL": "scan_swap.tcl",
    "PDN_TCL": "pdn.tcl",
    "POST_GLOBAL_PLACE_TCL": "global_place.tcl",
}
FIRST_STAGE = re.compile(r"(^|[./])sync_stage1(\\?\[|\$|$)")
SPARE_NAME = re.compile(r"^spare_c\d+_")
CHANNEL_NAME = re.compile(r"g_channel\\?\[(\d+)\\?\]")
PIN_SIDES = [
    (re.compile(r"^adc_"), "west"),
    (re.compile(r"^blk_"), "east"),
    (re.compile(r"^ch_"), "south"),
    (re.compile(r"^(ring_|core_clk$|core_rst_n$|scan_en$|test_mode$|scan_in\[|scan_out\[)"), "north"),
]
EPSILON = 1e-3


class Unreadable(Exception):
    pass


# LEF
def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"LEF {path} is missing")
        macro = pin = site = None
        definitions = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif macro is not None and words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif macro is not None and words[1] == name:
                    macro = None
                elif words[1] == site:
                    site = None
    if not macros:
        raise Unreadable("no MACRO in the LEF files")
    return sites, macros


# DEF
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
SKIPPED_SECTIONS = {"VIAS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                    "STYLES", "SCANCHAINS", "COMPONENTMASKSHIFT"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS",
          "GCELLGRID", "NAMESCASESENSITIVE"}


def statements(tokens, start):
    statement = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == ";":
            return statement, index
        statement.append(token)
    raise Unreadable("DEF ends inside a statement")


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            values.append(words[index + 1:index + 3])
            index += 4
        else:
            index += 1
    return values


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"DEF {path} is missing")
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    tokens = TOKEN.findall(text)
    design = {"units": None, "die": [], "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": defaultdict(set), "blockages": [], "net_layers": set()}
    index = 0
    ended = False
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "END" and tokens[index + 1] == "DESIGN":
            ended = True
            break
        if keyword in HEADER:
            _, index = statements(tokens, index)
        elif keyword == "UNITS":
            words, index = statements(tokens, index)
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            words, index = statements(tokens, index)
            design["die"] = [(int(x), int(y)) for x, y in points(words[1:])]
        elif keyword == "ROW":
            words, index = statements(tokens, index)
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "count": int(words[7]), "step": int(words[11])})
        elif keyword in SKIPPED_SECTIONS or keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                                          "BLOCKAGES"):
            if keyword != "PROPERTYDEFINITIONS":
                _, index = statements(tokens, index)
            else:
                index += 1
            while not (tokens[index] == "END" and tokens[index + 1] == keyword):
                words, index = statements(tokens, index)
                if keyword in SKIPPED_SECTIONS:
                    continue
                if not words or words[0] != "-":
                    raise Unreadable(f"unparsed {keyword} statement: {' '.join(words[:8])}")
                reader = {"COMPONENTS": read_component, "PINS": read_pin, "NETS": read_net,
                          "SPECIALNETS": read_special_net, "BLOCKAGES": read_blockage}[keyword]
                reader(words, design)
            index += 2
        else:
            raise Unreadable(f"unparsed DEF statement at '{' '.join(tokens[index:index + 6])}'")
    if not ended or design["units"] is None or not design["die"]:
        raise Unreadable(f"{path} lacks END DESIGN, UNITS or DIEAREA")
    return design


def read_component(words, design):
    component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"unparsed component {words[1]}: {' '.join(words[index:index + 4])}")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            component.update(status=key, x=int(words[index + 3]), y=int(words[index + 4]),
                             orient=words[index + 6])
            index += 7
        elif key == "UNPLACED":
            component["status"] = key
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif key in ("HALO", "ROUTEHALO", "PROPERTY"):
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise Unreadable(f"unparsed component {words[1]}: + {key}")
    design["components"][words[1]] = component


def read_pin(words, design):
    pin = {"net": None, "direction": None, "layers": [], "x": None, "y": None, "use": "SIGNAL"}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"unparsed pin {words[1]}: {' '.join(words[index:index + 4])}")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            pin["layers"].append(words[index + 2])
            index += 3
            while index < len(words) and words[index] != "+":
                index += 1
        elif key in ("PLACED", "FIXED", "COVER"):
            pin.update(x=int(words[index + 3]), y=int(words[index + 4]))
            index += 7
        else:
            raise Unreadable(f"unparsed pin {words[1]}: + {key}")
    design["pins"][words[1]] = pin


def read_net(words, design):
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            design["net_layers"].add(words[index + 1])
        index += 1
    design["nets"][words[1]] = connections


def read_special_net(words, design):
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            design["special_layers"][words[1]].add(words[index + 1])


def read_blockage(words, design):
    corners = points(words)
    design["blockages"].append({"kind": words[1], "box": [int(v) for pair in corners[:2] for v in pair]})


# RESULTS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:22} {detail}")
        if not passed:
            self.failures += 1

    @staticmethod
    def note(name, detail):
        print(f"      {name:22} {detail}")


# GEOMETRY
def component_box(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return [x, y, x + width, y + height]


def overlap(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def polygon_area(points_list):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points_list, points_list[1:] + points_list[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def l_shape(die, units):
    xs = sorted({x / units for x, _ in die})
    ys = sorted({y / units for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    corner = (xs[1], ys[1])
    vertices = {(x / units, y / units) for x, y in die}
    if (xs[2], ys[2]) in vertices or corner not in vertices:
        return None
    return {"x0": xs[0], "y0": ys[0], "width": width, "height": height, "notch_x": xs[1],
            "notch_y": ys[1]}


def is_standard_cell(master):
    return master["class"].startswith("CORE")


def is_physical_only(master):
    return master["class"] in ("CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST",
                               "CORE ENDCAP", "CORE ANTENNACELL")


def cell_area(design, macros, standard):
    area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise Unreadable(f"component {name} has master {component['master']}, which no LEF holds")
        if standard and is_standard_cell(master) and not is_physical_only(master):
            area += master["size"][0] * master["size"][1]
        if not standard and component["master"] == SRAM_MASTER:
            area += master["size"][0] * master["size"][1]
    return area


# SETTINGS
def read_vars(path):
    if not Path(path).is_file():
        raise Unreadable(f"settings {path} are missing")
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"export\s+([A-Za-z_]\w*)=(.*)$", line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line")
        if match.group(1) == "FLOW_HOME":
            continue
        try:
            value = " ".join(shlex.split(match.group(2)))
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed value")
        if "${FLOW_HOME}" in value:
            if not os.environ.get("FLOW_HOME"):
                raise Unreadable(f"{path}:{number}: needs FLOW_HOME")
            value = value.replace("${FLOW_HOME}", os.environ["FLOW_HOME"])
        settings[match.group(1)] = value
    return settings


def check_settings(report, settings):
    report.check("routing layers", settings.get("MIN_ROUTING_LAYER") == MIN_ROUTING_LAYER
                 and settings.get("MAX_ROUTING_LAYER") == MAX_ROUTING_LAYER,
                 f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER"
                 f" {settings.get('MAX_ROUTING_LAYER')} (signals {MIN_ROUTING_LAYER} to {MAX_ROUTING_LAYER})")
    for variable, script in HOOKS.items():
        value = settings.get(variable, "")
        report.check(f"hook {variable}", Path(value).name == script, value or "unset")
    halos = [settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")]
    report.check("row halo setting", all(h is not None and float(h) >= HALO for h in halos),
                 f"MACRO_ROWS_HALO_X/Y {halos[0]} {halos[1]}")
    length = settings.get("SCAN_CHAIN_LENGTH")
    report.check("chain length setting", length is not None and int(length) <= MAX_CHAIN,
                 f"SCAN_CHAIN_LENGTH {length}")


# FLOORPLAN
def check_outline(report, design):
    shape = l_shape(design["die"], design["units"])
    if shape is None:
        report.check("outline", False, f"die is not an L with its north-east quarter cut: {design['die']}")
        return None
    ratio = shape["width"] / shape["height"]
    quarter = (abs(shape["notch_x"] - shape["x0"] - shape["width"] / 2) < 0.5
               and abs(shape["notch_y"] - shape["y0"] - shape["height"] / 2) < 0.5)
    report.check("outline", abs(ratio - ASPECT) < 0.01 and quarter,
                 f"{shape['width']:.2f} x {shape['height']:.2f} um ({ratio:.3f}:1), notch from"
                 f" ({shape['notch_x']:.2f}, {shape['notch_y']:.2f})")
    return shape


def check_utilization(report, floorplan, placed, macros, settings):
    core = settings.get("CORE_AREA", "").split()
    if len(core) < 8 or len(core) % 2:
        raise Unreadable("CORE_AREA in the settings is not a polygon")
    corners = [(float(core[i]), float(core[i + 1])) for i in range(0, len(core), 2)]
    area = polygon_area(corners)
    sram = cell_area(floorplan, macros, False)
    cells = cell_area(floorplan, macros, True)
    fill = (cells + sram) / area
    report.check("floorplan utilization", abs(fill - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * fill:.2f}% of the {area:.0f} um2 L ({cells:.0f} um2 cells after scan swap,"
                 f" {sram:.0f} um2 SRAM; target {100 * UTILIZATION:.0f}%)")
    placed_cells = cell_area(placed, macros, True)
    report.note("placed utilization", f"{100 * (placed_cells + sram) / area:.2f}% ({placed_cells:.0f} um2 cells)")


def check_rows(report, design, sites):
    narrow = 0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise Unreadable(f"row site {row['site']} is in no LEF")
        width = row["count"] * row["step"] / design["units"]
        narrow += width < MIN_ROW_WIDTH - EPSILON
    report.check("row widths", narrow == 0 and design["rows"],
                 f"{len(design['rows'])} rows, {narrow} under {MIN_ROW_WIDTH} um")


def srams(design, macros):
    found = []
    for name, component in design["components"].items():
        if component["master"] != SRAM_MASTER:
            continue
        channel = CHANNEL_NAME.search(name)
        box = component_box(component, macros[SRAM_MASTER], design["units"]) if component["x"] is not None else None
        found.append({"name": name, "channel": int(channel.group(1)) if channel else None,
                      "orient": component["orient"], "status": component["status"], "box": box})
    return sorted(found, key=lambda sram: (sram["channel"] is None, sram["channel"] or 0))


def check_macros(report, design, macros, shape):
    found = srams(design, macros)
    channels = [sram["channel"] for sram in found]
    report.check("SRAM count", found and channels == list(range(len(found))),
                 f"{len(found)} SRAMs, channels {channels}")
    problems = []
    pairs = []
    for sram in found:
        if sram["box"] is None or sram["status"] not in ("FIXED", "PLACED", "FIRM"):
            problems.append(f"{sram['name']} is not placed")
    if problems:
        report.check("SRAM pairs", False, "; ".join(problems))
        return [], []
    by_channel = {sram["channel"]: sram for sram in found if sram["channel"] is not None}
    for channel in range(0, len(found), 2):
        left = by_channel.get(channel)
        right = by_channel.get(channel + 1)
        if left is None:
            continue
        if left["orient"] != "FN":
            problems.append(f"channel {channel} is {left['orient']}, not MY (FN)")
        if right is None:
            continue
        if right["orient"] != "N":
            problems.append(f"channel {channel + 1} is {right['orient']}, not R0 (N)")
        gap = right["box"][0] - left["box"][2]
        if abs(left["box"][1] - right["box"][1]) > EPSILON or gap < 2 * PIN_HALO - 0.1:
            problems.append(f"channels {channel} and {channel + 1} do not face across a"
                            f" {2 * PIN_HALO} um channel (gap {gap:.3f} um)")
        pairs.append([left["box"][2], left["box"][1], right["box"][0], left["box"][3]])
    detail = "; ".join(problems)
    if not problems:
        narrowest = min((pair[2] - pair[0] for pair in pairs), default=0)
        detail = f"{len(pairs)} pairs MY/R0, channels {narrowest:.2f} um or wider"
    report.check("SRAM pairs", not problems, detail)

    members = defaultdict(list)
    for sram in found:
        members[sram["channel"] // 2].append(sram["box"])
    south = [boxes for boxes in members.values() if min(b[1] for b in boxes) - shape["y0"] < 5]
    stacked = [boxes for boxes in members.values() if min(b[1] for b in boxes) - shape["y0"] >= 5]
    # A south pair stands under the notch with its east SRAM at least, so that the strip above it stays free.
    west_of_notch = [pair for pair, boxes in members.items() if boxes in south
                     and sum(max(boxes, key=lambda box: box[2])[0::2]) / 2 <= shape["notch_x"]]
    # Upper pairs stand in one column or row, and the pair nearest the notch wall touches it.
    nearest_wall = max((max(b[2] for b in boxes) for boxes in stacked), default=shape["notch_x"])
    off_wall = [pair for pair, boxes in members.items() if boxes in stacked
                and abs(max(b[2] for b in boxes) - nearest_wall) >= 5
                and len({round(min(b[1] for b in other), 3) for other in stacked}) > 1]
    if abs(nearest_wall - shape["notch_x"]) >= 5:
        off_wall.append("nearest to the wall")
    detail = f"{len(south)} pairs on the south edge under the notch, {len(stacked)} against the notch wall"
    if west_of_notch or off_wall or len(south) > SOUTH_PAIRS:
        detail = (f"{len(south)} pairs on the south edge (at most {SOUTH_PAIRS}); pairs west of the notch:"
                  f" {west_of_notch or 'none'}; stacked pairs away from the notch wall: {off_wall or 'none'}")
    report.check("SRAM rows", len(south) <= SOUTH_PAIRS and not west_of_notch and not off_wall, detail)

    inside = True
    for sram in found:
        x0, y0, x1, y1 = sram["box"]
        in_bbox = (x0 >= shape["x0"] - EPSILON and y0 >= shape["y0"] - EPSILON
                   and x1 <= shape["x0"] + shape["width"] + EPSILON and y1 <= shape["y0"] + shape["height"] + EPSILON)
        in_notch = x1 > shape["notch_x"] + EPSILON and y1 > shape["notch_y"] + EPSILON
        inside &= in_bbox and not in_notch
    overlaps = sum(overlap(a["box"], b["box"]) for i, a in enumerate(found) for b in found[i + 1:])
    report.check("SRAM legality", inside and overlaps == 0,
                 f"{'inside' if inside else 'outside'} the L, {overlaps} overlaps")
    return found, pairs


def legalized(design, macros):
    rows = {row["y"]: row for row in design["rows"]}
    for component in design["components"].values():
        master = macros[component["master"]]
        if not is_standard_cell(master) or component["x"] is None:
            continue
        row = rows.get(component["y"])
        if row is None or (component["x"] - row["x"]) % row["step"]:
            return False
    return True


def check_keepouts(report, design, macros, sites, shape, found, pairs):
    units = design["units"]
    notch = [shape["notch_x"], shape["notch_y"], shape["x0"] + shape["width"], shape["y0"] + shape["height"]]
    halos = [[s["box"][0] - HALO, s["box"][1] - HALO, s["box"][2] + HALO, s["box"][3] + HALO] for s in found]
    blocked = all(any(b["kind"] == "PLACEMENT" and overlap([v / units for v in b["box"]], pair)
                      for b in design["blockages"]) for pair in pairs)

    def hits(boxes):
        counts = [0, 0, 0]
        examples = []
        for name, box in boxes:
            found_hits = [overlap(box, notch), any(overlap(box, pair) for pair in pairs),
                          any(overlap(box, halo) for halo in halos)]
            counts = [count + hit for count, hit in zip(counts, found_hits)]
            if any(found_hits) and len(examples) < 3:
                examples.append(name)
        return counts, examples

    row_boxes = []
    for index, row in enumerate(design["rows"]):
        height = sites[row["site"]][1]
        row_boxes.append((f"row {index}", [row["x"] / units, row["y"] / units,
                                           (row["x"] + row["count"] * row["step"]) / units, row["y"] / units + height]))
    counts, examples = hits(row_boxes)
    report.check("keep-outs (rows)", sum(counts) == 0 and blocked,
                 f"rows in the notch {counts[0]}, in pair channels {counts[1]}, within {HALO} um of an SRAM"
                 f" {counts[2]}; channels under placement blockages: {'yes' if blocked else 'no'}"
                 + (f" ({', '.join(examples)})" if examples else ""))

    if not legalized(design, macros):
        report.note("keep-outs (cells)", "not judged here: the cells are not yet legalized (global placement),"
                    " so the rows above bound where detailed placement puts them")
        return
    cell_boxes = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if is_standard_cell(master) and component["x"] is not None:
            cell_boxes.append((name, component_box(component, master, units)))
    counts, examples = hits(cell_boxes)
    report.check("keep-outs (cells)", sum(counts) == 0,
                 f"cells in the notch {counts[0]}, in pair channels {counts[1]}, within {HALO} um of an"
                 f" SRAM {counts[2]}" + (f" ({', '.join(examples)})" if examples else ""))


def edge_of(pin, shape, units):
    x, y = pin["x"] / units, pin["y"] / units
    tolerance = 0.5
    if abs(x - shape["x0"]) < tolerance:
        return "west"
    if abs(y - shape["y0"]) < tolerance:
        return "south"
    if abs(x - shape["x0"] - shape["width"]) < tolerance and y < shape["notch_y"]:
        return "east"
    if abs(y - shape["y0"] - shape["height"]) < tolerance and x < shape["notch_x"]:
        return "north"
    if abs(y - shape["notch_y"]) < tolerance or abs(x - shape["notch_x"]) < tolerance:
        return "notch"
    return "inside"


def check_pins(report, design, shape):
    wrong = []
    layers = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(pin, shape, design["units"])
        wanted = next((side for pattern, side in PIN_SIDES if pattern.search(name)), None)
        if wanted is None or edge != wanted:
            wrong.append(f"{name} on {edge}, wants {wanted}")
        layer = SIDE_LAYER if wanted in ("west", "east") else TOP_LAYER
        if pin["layers"] != [layer]:
            layers.append(f"{name} on {'/'.join(pin['layers'])}")
    detail = f"{count} pins: adc west, blk east, ch south, ring, clocks, resets and test north on the west leg"
    if wrong:
        detail = f"{count} pins, {len(wrong)} wrong: {'; '.join(wrong[:4])}"
    report.check("pin sides", not wrong, detail)
    report.check("pin layers", not layers, f"{SIDE_LAYER} on west and east, {TOP_LAYER} on north and south"
                 + (f"; {'; '.join(layers[:4])}" if layers else ""))
    clock = design["pins"].get("core_clk")
    if clock and clock["x"] is not None:
        reach = shape["notch_x"] - clock["x"] / design["units"]
        report.check("core_clk position", 0 <= reach <= CORE_CLOCK_REACH,
                     f"{reach:.2f} um west of the inner corner (at most {CORE_CLOCK_REACH})")
    else:
        report.check("core_clk position", False, "core_clk has no pin")


# SCAN CHAINS
def check_chains(report, design, macros):
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net

    def master_of(instance):
        return macros[design["components"][instance]["master"]]

    def pins_with(instance, use=None, direction=None):
        return [pin for pin, data in master_of(instance)["pins"].items()
                if (use is None or data["use"] == use) and (direction is None or data["direction"] == direction)]

    def transparent(instance):
        master = master_of(instance)
        signal = [data for data in master["pins"].values() if data["use"] in ("SIGNAL", "CLOCK")]
        return (len(signal) == 2 and sorted(d["direction"] for d in signal) == ["INPUT", "OUTPUT"]
                and not master["class"].startswith("BLOCK"))

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif master_of(instance)["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (instance, pin)
        return None

    def source_port(net):
        for _ in range(64):
            found = driver(net)
            if found is None:
                return None
            instance, pin = found
            if instance == "PIN":
                return pin
            clock_inputs = pins_with(instance, use="CLOCK", direction="INPUT")
            if clock_inputs:
                net = pin_net.get((instance, clock_inputs[0]))
            elif transparent(instance):
                net = pin_net.get((instance, pins_with(instance, direction="INPUT")[0]))
            else:
                return None
            if net is None:
                return None
        return None

    def next_in_chain(net):
        reached = []
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN":
                    if design["pins"][pin]["direction"] == "OUTPUT" and pin.startswith("scan_out["):
                        reached.append(("PIN", pin))
                elif pin == "SI":
                    reached.append((instance, pin))
                elif (transparent(instance) and master_of(instance)["pins"][pin]["direction"] == "INPUT"):
                    output = pins_with(instance, direction="OUTPUT")[0]
                    if (instance, output) in pin_net:
                        frontier.append(pin_net[(instance, output)])
        return reached

    # Spare flops are on the chains like every other scan flop.
    registers = {}
    spares = 0
    for name, component in design["components"].items():
        master = macros[component["master"]]
        pins = master["pins"]
        if "CLK" in pins and pins["CLK"]["use"] == "CLOCK" and ("QN" in pins or "Q" in pins):
            registers[name] = "SI" in pins
            spares += bool(SPARE_NAME.match(name))
    plain = [name for name, scan in registers.items() if not scan and not FIRST_STAGE.search(name)]
    report.check("scan flops", not plain, f"{sum(registers.values())} scan flops, {spares} of them spares, "
                 f"{sum(not scan for scan in registers.values())} plain (synchronizer first stages only)"
                 + (f"; plain: {', '.join(plain[:3])}" if plain else ""))

    chains = []
    problems = []
    absent = [f"scan_in[{chain}]" for chain in range(CHAINS) if f"scan_in[{chain}]" not in design["pins"]]
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port in absent:
            continue
        members = []
        net = pin_net.get(("PIN", port))
        end = None
        while net is not None and len(members) <= len(registers):
            reached = next_in_chain(net)
            if len(reached) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(members)} flops ({len(reached)} next)")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                end = pin
                break
            members.append(instance)
            net = pin_net.get((instance, "QN")) or pin_net.get((instance, "Q"))
        clocks = {source_port(pin_net.get((member, "CLK"))) for member in members}
        chains.append({"chain": chain, "members": members, "end": end, "clocks": clocks})

    counted = defaultdict(int)
    for chain in chains:
        for member in chain["members"]:
            counted[member] += 1
        wanted_clock = "ring_clk" if chain["chain"] == CHAINS - 1 else "core_clk"
        if chain["end"] != f"scan_out[{chain['chain']}]":
            problems.append(f"chain {chain['chain']} ends at {chain['end']}")
        if len(chain["members"]) > MAX_CHAIN or not chain["members"]:
            problems.append(f"chain {chain['chain']} holds {len(chain['members'])} flops")
        if chain["clocks"] != {wanted_clock}:
            problems.append(f"chain {chain['chain']} is clocked by {sorted(map(str, chain['clocks']))}")
        if chain["members"] and FIRST_STAGE.search(chain["members"][-1]):
            problems.append(f"chain {chain['chain']} ends on {chain['members'][-1]}")
    missing = [name for name, scan in registers.items() if scan and counted[name] != 1]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain or in two, such as {missing[0]}")
    if absent:
        problems.append(f"no ports {', '.join(absent[:3])}{' and more' if len(absent) > 3 else ''}")
    lengths = [len(chain["members"]) for chain in chains]
    report.check("scan chains", not problems,
                 f"{len(chains)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}"
                 f" (at most {MAX_CHAIN}), 0 to {CHAINS - 2} core_clk, {CHAINS - 1} ring_clk"
                 + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_supply(report, design):
    layers = {net: sorted(layers) for net, layers in design["special_layers"].items()}
    supplies = [net for net in ("VDD", "VSS") if net in layers]
    ok = len(supplies) == 2 and all(set(SUPPLY_LAYERS) <= set(layers[net]) for net in supplies)
    above = sorted(layer for layer in design["net_layers"] if layer not in SIGNAL_LAYERS)
    report.check("supply layers", ok, ", ".join(f"{net} {'/'.join(layers[net])}" for net in supplies) or "no supply nets")
    report.check("signal layers", not above, f"signal wires above {MAX_ROUTING_LAYER}: {above or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--vars", required=True, help="the flow's settings as written by make vars")
    parser.add_argument("--lef", action="append", help="default: the technology, cell and SRAM LEFs of the settings")
    args = parser.parse_args()

    try:
        settings = read_vars(args.vars)
        lefs = args.lef
        if not lefs:
            lefs = [settings.get("TECH_LEF"), settings.get("SC_LEF")] + settings.get("ADDITIONAL_LEFS", "").split()
            if None in lefs:
                raise Unreadable("no LEF named: give --lef, or settings with TECH_LEF and SC_LEF")
        sites, macros = read_lef(lefs)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed_def)

        report = Report()
        check_settings(report, settings)
        shape = check_outline(report, placed)
        if shape is None:
            print("FAIL  placement checks: the outline is no L, so the floorplan checks cannot follow")
            sys.exit(1)
        check_utilization(report, floorplan, placed, macros, settings)
        check_rows(report, placed, sites)
        found, pairs = check_macros(report, placed, macros, shape)
        check_keepouts(report, placed, macros, sites, shape, found, pairs)
        check_pins(report, placed, shape)
        check_chains(report, placed, macros)
        check_supply(report, placed)
    except Unreadable as error:
        print(f"FAIL  cannot run: {error}")
        sys.exit(2)
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL  cannot run: unreadable input ({type(error).__name__}: {error})")
        sys.exit(2)
    print(f"{'FAIL' if report.failures else 'PASS'}  placement checks: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
