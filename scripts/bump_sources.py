#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PAD = 16.0
POINT_SPACING = 4.0
SRAM_MASTER = "fakeram_256x64"
SOURCE_LAYER = "M9"
CROSS_LAYER = "M8"
RAILS = ("VDD", "VSS")
# Straps end up to 1.3 um inside the core edge (the stitch pair along the notch wall).
EDGE_TOLERANCE = 1.5
GRID_SETTINGS = ("bump_pitch", "bump_origin")
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def fail(message):
    sys.exit(f"bump_sources: {message}")


# GRID SETTINGS
def read_grid(path):
    text = Path(path).read_text()
    values = {}
    for name in GRID_SETTINGS:
        match = re.search(rf"^set {name} ([0-9.]+)\s*$", text, flags=re.M)
        if not match:
            fail(f"{path} sets no {name}")
        values[name] = float(match.group(1))
    return values


# DEF
def section(tokens, name):
    try:
        start = tokens.index(name)
        end = next(i for i in range(start, len(tokens) - 1) if tokens[i] == "END" and tokens[i + 1] == name)
    except (ValueError, StopIteration):
        fail(f"the DEF has no {name} section")
    return tokens[start:end]


def read_def(path):
    text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
    tokens = TOKEN.findall(text)
    units = int(tokens[tokens.index("UNITS") + 3])
    die_start = tokens.index("DIEAREA")
    die_end = tokens.index(";", die_start)
    numbers = [int(t) / units for t in tokens[die_start + 1:die_end] if t not in "()"]
    die = list(zip(numbers[::2], numbers[1::2]))

    straps = {rail: {SOURCE_LAYER: [], CROSS_LAYER: []} for rail in RAILS}
    special = section(tokens, "SPECIALNETS")
    net = None
    index = 0
    while index < len(special):
        token = special[index]
        if token == "-":
            net = special[index + 1]
            index += 2
            continue
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and net in straps:
            layer = special[index + 1]
            width = int(special[index + 2]) / units
            corners = []
            cursor = index + 3
            while cursor < len(special) and special[cursor] not in ("NEW", ";", "-") and len(corners) < 2:
                if special[cursor] == "(":
                    x, y = special[cursor + 1], special[cursor + 2]
                    previous = corners[-1] if corners else (None, None)
                    corners.append((previous[0] if x == "*" else int(x) / units,
                                    previous[1] if y == "*" else int(y) / units))
                    cursor += 4
                else:
                    cursor += 1
            if layer in straps[net] and len(corners) == 2:
                (x0, y0), (x1, y1) = corners
                half = width / 2
                straps[net][layer].append((min(x0, x1) - half, min(y0, y1) - half,
                                           max(x0, x1) + half, max(y0, y1) + half))
            index = cursor
            continue
        index += 1

    rows = [i for i, token in enumerate(tokens) if token == "ROW"]
    if not rows:
        fail("the DEF has no rows")
    margin = min(min(int(tokens[i + 3]), int(tokens[i + 4])) for i in rows) / units - min(x for x, _ in die)

    srams = []
    components = section(tokens, "COMPONENTS")
    for index, token in enumerate(components[:-2]):
        if token == "-" and components[index + 2] == SRAM_MASTER:
            place = components.index("(", index)
            srams.append((int(components[place + 1]) / units, int(components[place + 2]) / units))
    return die, margin, straps, srams


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# BUMPS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pdn", required=True, help="the power grid script, which sets the bump grid")
    parser.add_argument("--lef", required=True, help="the SRAM LEF, for its size")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grid = read_grid(args.pdn)
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", Path(args.lef).read_text())
    if not size:
        fail(f"{args.lef} gives no SIZE")
    sram_width, sram_height = float(size.group(1)), float(size.group(2))
    die, margin, straps, srams = read_def(args.def_file)
    for rail in RAILS:
        if not straps[rail][SOURCE_LAYER] or not straps[rail][CROSS_LAYER]:
            fail(f"{rail} has no {SOURCE_LAYER} or {CROSS_LAYER} straps in {args.def_file}")

    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    notch_x, notch_y = next((x, y) for x, y in die if 0 < x < width and 0 < y < height)
    pitch, origin = grid["bump_pitch"], grid["bump_origin"]
    half = PAD / 2
    sources = {rail: [] for rail in RAILS}
    bumps = {rail: 0 for rail in RAILS}
    over_sram = 0
    problems = []
    unfed = []
    column = 0
    while origin + column * pitch < width:
        row = 0
        x = origin + column * pitch
        while origin + row * pitch < height:
            y = origin + row * pitch
            rail = RAILS[(column + row) % 2]
            row += 1
            if not inside((x, y), die):
                continue
            bumps[rail] += 1
            pad = (x - half, y - half, x + half, y + half)
            fed = False
            for x0, y0, x1, y1 in straps[rail][SOURCE_LAYER]:
                if x1 <= pad[0] or x0 >= pad[2] or y1 <= pad[1] or y0 >= pad[3]:
                    continue
                centre = (x0 + x1) / 2
                low, high = max(y0, pad[1]), min(y1, pad[3])
                count = max(1, int((high - low) // POINT_SPACING))
                step = (high - low) / count
                for point in range(count):
                    sources[rail].append((centre, low + step * (point + 0.5)))
                fed = True
            if not fed:
                unfed.append(f"{rail} bump at ({x:.1f}, {y:.1f}) has no {SOURCE_LAYER} strap of its rail under its pad")
                bumps[rail] -= 1

            sram_below = any(sx < pad[2] and sx + sram_width > pad[0] and sy < pad[3] and sy + sram_height > pad[1]
                             for sx, sy in srams)
            if sram_below:
                over_sram += 1
                core_right = (width if y + half <= notch_y else notch_x) - margin
                core_top = (height if x + half <= notch_x else notch_y) - margin
                low_x, high_x = max(pad[0], margin), min(pad[2], core_right)
                low_y, high_y = max(pad[1], margin), min(pad[3], core_top)
                vertical = any(x0 < pad[2] and x1 > pad[0] and y0 <= low_y + EDGE_TOLERANCE
                               and y1 >= high_y - EDGE_TOLERANCE for x0, y0, x1, y1 in straps[rail][SOURCE_LAYER])
                horizontal = any(y0 < pad[3] and y1 > pad[1] and x0 <= low_x + EDGE_TOLERANCE
                                 and x1 >= high_x - EDGE_TOLERANCE for x0, y0, x1, y1 in straps[rail][CROSS_LAYER])
                if not (vertical and horizontal):
                    problems.append(f"{rail} bump at ({x:.1f}, {y:.1f}) over an SRAM lacks a full"
                                    f" {CROSS_LAYER} and {SOURCE_LAYER} strap pair")
        column += 1

    lines = ["[power]"]
    for rail in RAILS:
        points = ", ".join(f'["{SOURCE_LAYER}", {x:.3f}, {y:.3f}]' for x, y in sources[rail])
        lines.append(f"sources.{rail} = [{points}]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    for rail in RAILS:
        print(f"{rail}: {bumps[rail]} bumps, {len(sources[rail])} source points on {SOURCE_LAYER}")
    for bump in unfed:
        print(f"  left out: {bump}")
    print(f"{over_sram} bumps over SRAMs, each with a full {CROSS_LAYER} and {SOURCE_LAYER} pair of its rail"
          if not problems else f"{len(problems)} problems")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
