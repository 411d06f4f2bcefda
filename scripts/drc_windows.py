#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import json
import math
import os
import re
import sys

import klayout.db as db

# ASAP7 layer numbers: the die outline, and the router's metals and vias (M2 to M9, V1 to V8). Pins (datatype 251)
# are merged into their metal in the window files, so the design's pins count as metal too.
DIEAREA = (235, 0)
ROUTING = (20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)
PIN_DATATYPE = 251

# The deck runs on windows of 10 um, as the sign-off's decks help states, cut from an even grid over the die's
# bounding box. Each window file also carries every wire and via within MARGIN_UM of its window.
WINDOW_UM = 10.0
MARGIN_UM = 0.6


def fail(message):
    sys.exit(f"drc_windows: {message}")


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def die_region(layout, top, path):
    index = layout.find_layer(*DIEAREA)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()
    if region.is_empty():
        fail(f"{path} has no die outline on {DIEAREA[0]}/{DIEAREA[1]}")
    return region


def routing_layers(layout):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer in ROUTING and layout.get_info(index).datatype in (0, PIN_DATATYPE)]


# Every wire and via of the router that touches a box, each shape once, as its layer and box in database units.
def routing_shapes(layout, top, box=None):
    shapes = set()
    for index in routing_layers(layout):
        info = layout.get_info(index)
        region = top.bbox() if box is None else box
        iterator = db.RecursiveShapeIterator(layout, top, index, region)
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_text():
                bbox = shape.bbox().transformed(iterator.trans())
                shapes.add((info.layer, bbox.left, bbox.bottom, bbox.right, bbox.top))
            iterator.next()
    return shapes


class Design:
    def __init__(self, path):
        self.path = path
        self.layout, self.top = read_layout(path)
        self.die = die_region(self.layout, self.top, path)
        self.die_area = self.die.area() * self.layout.dbu ** 2
        box = self.die.bbox().to_dtype(self.layout.dbu)
        self.columns = math.ceil(box.width() / WINDOW_UM - 1e-9)
        self.rows = math.ceil(box.height() / WINDOW_UM - 1e-9)
        self.origin = (box.left, box.bottom)
        self.size = (box.width() / self.columns, box.height() / self.rows)
        self.bbox = box
        with open(path, "rb") as stream:
            self.sha256 = hashlib.sha256(stream.read()).hexdigest()
        self.shapes = {}
        self.empty = None

    def tile(self, column, row, margin=0.0):
        x0 = self.origin[0] + column * self.size[0]
        y0 = self.origin[1] + row * self.size[1]
        return db.DBox(x0 - margin, y0 - margin, x0 + self.size[0] + margin, y0 + self.size[1] + margin)

    def tile_shapes(self, column, row):
        if (column, row) not in self.shapes:
            box = self.tile(column, row, MARGIN_UM).to_itype(self.layout.dbu)
            self.shapes[(column, row)] = routing_shapes(self.layout, self.top, box)
        return self.shapes[(column, row)]

    def die_part(self, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(self.layout.dbu))
        return (region.merged() & self.die).area() * self.layout.dbu ** 2

    # Tiles that hold no wire or via within the margin, which is where a window without any must lie.
    def empty_tiles(self):
        if self.empty is None:
            self.empty = []
            for tile in itertools.product(range(self.columns), range(self.rows)):
                box = self.tile(*tile, MARGIN_UM).to_itype(self.layout.dbu)
                if not any(not db.RecursiveShapeIterator(self.layout, self.top, index, box).at_end()
                           for index in routing_layers(self.layout)):
                    self.empty.append(tile)
        return self.empty


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_run(folder, design):
    drc = os.path.join(folder, "drc")
    paths = sorted((os.path.join(drc, name) for name in os.listdir(drc) if re.fullmatch(r"window\d+\.gds", name))
                   if os.path.isdir(drc) else [], key=window_number)
    if not paths:
        fail(f"{folder} has no drc windows (no drc/window*.gds)")

    # The run's report states how many windows the deck ran on, and which GDS it read.
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        notes = report["checks"]["drc"]["notes"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the drc notes and inputs of {report_path}: {error}")
    counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{report_path} does not state how many windows the deck ran on")
    drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
    if total != design.columns * design.rows:
        fail(f"{folder}: {total} windows on the die, but {design.path} gives {design.columns} x {design.rows}")
    if drawn != len(paths):
        fail(f"{folder}: the deck ran on {drawn} windows, but drc/ holds {len(paths)}")
    if design.sha256 not in inputs.values():
        fail(f"{folder} read another GDS than {design.path}")

    # The windows of a run are placed once for each GDS and kept beside the run, since placing them reads the
    # whole layout for every window.
    cache_path = os.path.join(folder, "drc_windows.json")
    names = [os.path.basename(path)[:-4] for path in paths]
    try:
        with open(cache_path) as stream:
            cache = json.load(stream)
        if cache["gds_sha256"] == design.sha256 and [window["name"] for window in cache["windows"]] == names:
            return [cached_window(window, design) for window in cache["windows"]]
    except (OSError, ValueError, KeyError, TypeError):
        pass

    windows = []
    for path in paths:
        name = os.path.basename(path)[:-4]
        if not os.path.isfile(path[:-4] + ".lyrdb"):
            fail(f"{path} has no marker database, so the deck did not finish on it")
        layout, top = read_layout(path)
        if layout.dbu != design.layout.dbu:
            fail(f"{path} has a database unit of {layout.dbu} um, the design {design.layout.dbu} um")
        if (die_region(layout, top, path) ^ design.die).area():
            fail(f"{path} has another die outline than {design.path}")
        shapes = routing_shapes(layout, top)
        if not shapes:
            windows.append(off_die(name, design))
            continue

        # Every small shape of the window lies in its tile or the tile's margin, so the tiles that hold the centres of
        # the shapes under 1 um are tried in order of their count. The window must hold every wire and via of the
        # design within the tile's margin. It may hold more, such as the SRAMs' LEF shapes, but only inside the margin.
        dbu = layout.dbu
        votes = {}
        for shape in shapes:
            if (shape[3] - shape[1]) * dbu > 1.0 or (shape[4] - shape[2]) * dbu > 1.0:
                continue
            x = (shape[1] + shape[3]) / 2 * dbu
            y = (shape[2] + shape[4]) / 2 * dbu
            column = min(max(int((x - design.origin[0]) // design.size[0]), 0), design.columns - 1)
            row = min(max(int((y - design.origin[1]) // design.size[1]), 0), design.rows - 1)
            votes[(column, row)] = votes.get((column, row), 0) + 1
        found = None
        tried = []
        # A window off the die beside its edge holds only the shapes within its margin, whose vias vote for the
        # neighbouring tile on the die, so each voted tile's neighbours are tried after it.
        ranked = sorted(votes, key=lambda tile: (-votes[tile], tile))[:4]
        candidates = []
        for column, row in ranked:
            for tile in [(column, row)] + [(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]:
                if tile not in candidates and 0 <= tile[0] < design.columns and 0 <= tile[1] < design.rows:
                    candidates.append(tile)
        for column, row in candidates:
            expected = design.tile_shapes(column, row)
            reach = design.tile(column, row, MARGIN_UM).to_itype(dbu)
            outside = [shape for shape in shapes - expected if not reach.touches(db.Box(*shape[1:5]))]
            tried.append(f"tile ({column}, {row}) lacks {len(expected - shapes)} and has {len(outside)} outside")
            if not expected - shapes and not outside:
                found = (column, row)
                break
        if found is None:
            fail(f"{path} matches no window: {'; '.join(tried) or 'it holds no shape under 1 um'}")
        column, row = found
        box = design.tile(column, row)
        windows.append({"name": name, "tile": (column, row), "box": box, "die_um2": design.die_part([box])})
    with open(cache_path, "w") as stream:
        json.dump({"gds_sha256": design.sha256, "windows": [
            {key: value for key, value in window.items() if key != "box"} for window in windows]}, stream)
    return windows


def cached_window(window, design):
    if window["tile"] is None:
        return window
    tile = tuple(window["tile"])
    return {"name": window["name"], "tile": tile, "box": design.tile(*tile), "die_um2": window["die_um2"]}


def off_die(name, design):
    empty = design.empty_tiles()
    on_die = [tile for tile in empty if design.die_part([design.tile(*tile)]) > 0]
    if not empty or on_die:
        fail(f"{name} holds no wire or via, and {len(on_die)} of the {len(empty)} tiles without any lie on the die")
    return {"name": name, "tile": None, "candidates": len(empty), "die_um2": 0.0}


def share(design, windows, margin=0.0):
    boxes = [design.tile(*window["tile"], margin) for window in windows if window["tile"] is not None]
    return 100.0 * design.die_part(boxes) / design.die_area


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows of sign-off runs and the share of the die "
                                     "that they judged.")
    parser.add_argument("--gds", required=True, help="the design's GDS that the runs read")
    parser.add_argument("--run", action="append", required=True, help="a sign-off output folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    design = Design(args.gds)
    labels = [os.path.basename(os.path.normpath(folder)) for folder in args.run]
    if len(set(labels)) != len(labels):
        labels = [os.path.normpath(folder) for folder in args.run]
    runs = {label: read_run(folder, design) for label, folder in zip(labels, args.run)}

    lines = [
        f"design {design.path}",
        f"die {design.die_area:.2f} um2, bounding box {design.bbox.width():.3f} x {design.bbox.height():.3f} um",
        f"windows {design.columns} x {design.rows} of {design.size[0]:.3f} x {design.size[1]:.3f} um, "
        f"margin {MARGIN_UM} um",
        "",
    ]
    for label, folder in zip(labels, args.run):
        windows = runs[label]
        placed = [window for window in windows if window["tile"] is not None]
        lines.append(f"run {label} ({folder}): {len(windows)} windows, {len(windows) - len(placed)} off the die")
        lines.append(f"  {'window':<10} {'column':>6} {'row':>4} {'x0_um':>8} {'y0_um':>8} {'x1_um':>8} {'y1_um':>8} "
                     f"{'die_um2':>8}")
        for window in windows:
            if window["tile"] is None:
                lines.append(f"  {window['name']:<10} off the die: no wire or via, so one of the "
                             f"{window['candidates']} tiles in the notch")
                continue
            box = window["box"]
            lines.append(f"  {window['name']:<10} {window['tile'][0]:>6} {window['tile'][1]:>4} {box.left:>8.3f} "
                         f"{box.bottom:>8.3f} {box.right:>8.3f} {box.top:>8.3f} {window['die_um2']:>8.2f}")
        lines.append(f"  share of the die {share(design, windows):.2f}%, {share(design, windows, MARGIN_UM):.2f}% "
                     f"with the margins")
        lines.append("")

    # Windows off the die have no known tile, so two runs draw the same windows when their placed windows are the
    # same and they have as many off the die.
    def placed(label):
        return {window["tile"] for window in runs[label] if window["tile"] is not None}

    def off(label):
        return sum(window["tile"] is None for window in runs[label])

    if len(labels) > 1:
        lines.append("runs compared (windows on the die)")
        for first, second in itertools.combinations(labels, 2):
            common = len(placed(first) & placed(second))
            same = placed(first) == placed(second) and off(first) == off(second)
            lines.append(f"  {first:<12} {second:<12} {common:>3} shared of {len(placed(first)):>3} and "
                         f"{len(placed(second)):>3}, {'same windows' if same else 'different windows'}")
        lines.append("")
    union = [window for label in labels for window in runs[label]]
    judged = set().union(*map(placed, labels))
    on_die = [tile for tile in itertools.product(range(design.columns), range(design.rows))
              if design.die_part([design.tile(*tile)]) > 0]
    never = sorted(tile for tile in on_die if tile not in judged)
    lines.append(f"union of {len(labels)} runs: {len(judged)} windows on the die, "
                 f"share of the die {share(design, union):.2f}%, {share(design, union, MARGIN_UM):.2f}% with the "
                 f"margins")
    lines.append(f"windows on the die never drawn: {len(never)} of {len(on_die)}")

    # Each row of the grid, bottom up, with the never-drawn windows on the die marked.
    if never:
        lines.append(f"  {'row':>4} {'y0_um':>8}  columns never drawn")
        for row in range(design.rows):
            columns = [column for column, tile_row in never if tile_row == row]
            if columns:
                lines.append(f"  {row:>4} {design.tile(0, row).bottom:>8.3f}  {' '.join(str(column) for column in columns)}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
