#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")


def read_def(path):
    """Design name, die outline points and pin names of a DEF."""
    text = path.read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and pins):
        sys.exit(f"check_views: {path} lacks DESIGN, UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    names = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins.group(1), re.M))
    return design.group(1), points, {name.replace("\\", "") for name in names}


def inside(points, x, y):
    """Whether a point lies strictly inside a rectilinear polygon, by crossings of its vertical edges."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and min(y1, y2) < y < max(y1, y2) and x1 > x:
            crossings += 1
    return crossings % 2 == 1


def check_lef(path, design, points, pins, supplies, problems):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        problems.append(f"{path.name}: no MACRO {design}")
        return
    body = macro.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    width = max(x for x, _ in points) - min(x for x, _ in points)
    height = max(y for _, y in points) - min(y for _, y in points)
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        problems.append(f"{path.name}: SIZE is not the die's {width:.3f} x {height:.3f}")
    lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M))
    if lef_pins - supplies != pins - supplies:
        problems.append(f"{path.name}: pins differ from the DEF's, such as {sorted(lef_pins ^ pins)[:4]}")
    if not supplies <= lef_pins:
        problems.append(f"{path.name}: no supply pins {sorted(supplies - lef_pins)}")
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obstructions:
        problems.append(f"{path.name}: no OBS section")
        return
    outside = 0
    for x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", obstructions.group(1)):
        x1, y1, x2, y2 = map(float, (x1, y1, x2, y2))
        corners = [(x1 + 1e-3, y1 + 1e-3), (x1 + 1e-3, y2 - 1e-3), (x2 - 1e-3, y1 + 1e-3), (x2 - 1e-3, y2 - 1e-3)]
        if not all(inside(points, x, y) for x, y in corners):
            outside += 1
    if outside:
        problems.append(f"{path.name}: {outside} obstructions reach outside the die outline")


def liberty_cell(path, design, problems):
    """Nominal voltage, pin names and the largest output delay of each output pin."""
    text = path.read_text()
    if len(re.findall(r"^\s*cell\s*\(", text, re.M)) != 1 or not re.search(rf"cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text):
        problems.append(f"{path.name}: not a single cell {design}")
        return None
    voltage = re.search(r"nom_voltage\s*:\s*(\S+)\s*;", text)
    pins = {}
    for match in re.finditer(r'^\s{4}pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        start = match.end()
        end = re.search(r"^\s{4}\}", text[start:], re.M)
        body = text[start:start + end.start()] if end else ""
        delays = []
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            values = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
            if values:
                delays += [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))]
        pins[match.group(1)] = max(delays) if delays else None
    return float(voltage.group(1)) if voltage else None, pins


def check_liberties(slow, fast, design, pins, supplies, problems):
    views = {}
    for corner, path in (("slow", slow), ("fast", fast)):
        views[corner] = liberty_cell(path, design, problems)
        if views[corner] is None:
            return
        voltage, lib_pins = views[corner]
        if set(lib_pins) != pins - supplies:
            problems.append(f"{path.name}: pins differ from the DEF's, such as {sorted(set(lib_pins) ^ (pins - supplies))[:4]}")
    (slow_voltage, slow_pins), (fast_voltage, fast_pins) = views["slow"], views["fast"]
    if slow_voltage is None or fast_voltage is None or not slow_voltage < fast_voltage:
        problems.append(f"nominal voltages {slow_voltage} (slow) and {fast_voltage} (fast) are not those of two corners")
    outputs = [name for name, delay in slow_pins.items() if delay is not None]
    if not outputs:
        problems.append(f"{slow.name}: no output delay tables")
    # Each corner must carry its own clock-to-output: a fast view with the slow corner's delays hides hold at the top.
    slower = [name for name in outputs if fast_pins.get(name) is None or fast_pins[name] >= slow_pins[name]]
    if slower:
        problems.append(f"{fast.name}: {len(slower)} outputs are no faster than in {slow.name}, such as {slower[0]}")


def check_netlist(path, design, pins, supplies, removed, problems):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        problems.append(f"{path.name}: no module {design}")
        return
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in (one.strip().lstrip("\\") for one in names.split(",")):
            if msb:
                ports |= {f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)}
            else:
                ports.add(name)
    if ports - supplies != pins - supplies:
        problems.append(f"{path.name}: ports differ from the DEF's, such as {sorted((ports ^ pins) - supplies)[:4]}")
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", module.group(2), re.M))
    left = sorted(master for master in masters if any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in removed))
    if left:
        problems.append(f"{path.name}: physical cells are left in, such as {left[0]}")


def check_gds(path, design, points, problems):
    try:
        import klayout.db as kdb
    except ImportError:
        problems.append("the klayout Python module is missing, so the GDS cannot be checked")
        return
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        problems.append(f"{path.name}: top cells are {tops}, not {design}")
        return
    box = layout.top_cell().dbbox()
    xs, ys = [x for x, _ in points], [y for _, y in points]
    if box.left < min(xs) - 1e-3 or box.bottom < min(ys) - 1e-3 or box.right > max(xs) + 1e-3 or box.top > max(ys) + 1e-3:
        problems.append(f"{path.name}: shapes reach outside the die ({box})")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of a block against its final DEF.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--level", help="the level whose timing views these are, when it is not the design's name")
    parser.add_argument("--pin-order", required=True, type=Path, help="the floorplan's written pin order")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--removed", nargs="+", default=["TAPCELL*", "FILLER*", "DECAP*"])
    parser.add_argument("--skip-gds", action="store_true")
    args = parser.parse_args()

    name = args.design
    files = {
        "def": f"{name}.def", "gds": f"{name}.gds", "lef": f"{name}.lef", "netlist": f"{name}.v", "slow_spef": f"{name}_slow.spef",
        "fast_spef": f"{name}_fast.spef", "pin_order": "pin_order.txt",
    }
    for mode in MODES:
        files[f"{mode}_sdc"] = f"{name}.{mode}.sdc"
    for mode in MODES:
        for corner in ("slow", "fast"):
            files[f"{mode}_{corner}_lib"] = f"{args.level or name}_{mode}_{corner}.lib"
    paths = {key: args.views / file for key, file in files.items()}
    missing = [str(path) for path in paths.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        sys.exit(f"check_views: missing or empty: {', '.join(missing)}")

    problems = []
    supplies = set(args.supplies)
    design, points, pins = read_def(paths["def"])
    if design != name:
        problems.append(f"{files['def']}: design {design}, not {name}")
    pins |= supplies
    check_lef(paths["lef"], name, points, pins, supplies, problems)
    for mode in MODES:
        check_liberties(paths[f"{mode}_slow_lib"], paths[f"{mode}_fast_lib"], name, pins, supplies, problems)
    # Each mode's view must come from its own constraints.
    for corner in ("slow", "fast"):
        texts = {mode: re.sub(r"library\s*\(\s*\S+?\s*\)", "", paths[f"{mode}_{corner}_lib"].read_text()) for mode in MODES}
        for first, second in itertools.combinations(MODES, 2):
            if texts[first] == texts[second]:
                problems.append(f"the {corner} views of {first} and {second} are the same model")
    check_netlist(paths["netlist"], name, pins, supplies, args.removed, problems)
    for key in ("slow_spef", "fast_spef"):
        head = paths[key].read_text(errors="replace")[:4000]
        if f'*DESIGN "{name}"' not in head or "*D_NET" not in paths[key].read_text(errors="replace"):
            problems.append(f"{files[key]}: not a SPEF of {name} with nets")
    for key in (f"{mode}_sdc" for mode in MODES):
        text = paths[key].read_text()
        for clock in ("core_clk", "ring_clk"):
            if not re.search(rf"create_clock\s+-name\s+{clock}\b", text):
                problems.append(f"{files[key]}: no clock {clock}")
    if paths["pin_order"].read_bytes() != args.pin_order.read_bytes():
        problems.append(f"pin_order.txt differs from {args.pin_order}")
    if not args.skip_gds:
        check_gds(paths["gds"], name, points, problems)

    for problem in problems:
        print(f"VIEWS FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"VIEWS PASS: {len(files)} views of {name} agree with its DEF")


if __name__ == "__main__":
    main()
