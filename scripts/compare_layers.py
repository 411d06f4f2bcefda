#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Every layer below the first routing layer is drawn by the cells alone: wells, fins, gates, diffusion, the local
# interconnect, V0 and the implant and Vt layers. M1 holds the cells' own wiring and pins and the rails, and the
# router never draws on it (MIN_ROUTING_LAYER = M2), so a change there moves or alters a cell. The outline, the
# boundary and the text layers come from the cells and the die alone. V1 and above belong to the router.
ROUTED = {"V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}


def layer_names(lyp):
    names = {}
    for props in ElementTree.parse(lyp).getroot().iter("properties"):
        source = props.findtext("source") or ""
        name = props.findtext("name") or ""
        # A name reads like "19   / 0     M1 drawing", and the source like "19/0@1".
        match = re.match(r"\s*(\d+)/(\d+)@", source)
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)", name)
        if match and label:
            names[(int(match.group(1)), int(match.group(2)))] = label.group(1)
    return names


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_layers: {path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare_layers: {path} has {len(tops)} top cells, not one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, which name the layers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--damage", choices=["none", "m1"], default="none",
                        help="m1 adds a 0.1 um square on M1 to the changed layout, which must then fail")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    if not names:
        sys.exit(f"compare_layers: no layer names in {args.lyp}")
    base, base_top, base_layers = read(args.base)
    changed, changed_top, changed_layers = read(args.changed)
    if args.damage == "m1":
        box = changed_top.bbox()
        layer = changed_layers.get((19, 0), changed.layer(19, 0))
        size = int(round(0.1 / changed.dbu))
        changed_top.shapes(layer).insert(db.Box(box.left + 4 * size, box.bottom + 4 * size,
                                                box.left + 5 * size, box.bottom + 5 * size))
        changed_layers[(19, 0)] = layer
    if base.dbu != changed.dbu:
        sys.exit(f"compare_layers: database units differ, {base.dbu} and {changed.dbu}")

    # Both layouts share one store, so that identical cells compare once each, however often they are placed.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    failed = []
    for key in sorted(set(base_layers) | set(changed_layers)):
        name = names.get(key, "?")
        kind = "routed" if name in ROUTED else "base"
        region = {}
        shapes = {}
        texts = {}
        for label, layout, top, layers in (("base", base, base_top, base_layers),
                                           ("changed", changed, changed_top, changed_layers)):
            if key in layers:
                region[label] = db.Region(top.begin_shapes_rec(layers[key]), store)
                shapes[label] = region[label].count()
                texts[label] = db.Texts(top.begin_shapes_rec(layers[key]), store).count()
            else:
                region[label] = db.Region()
                shapes[label] = 0
                texts[label] = 0
        # Labels have no area, so they are compared by count.
        difference = region["base"] ^ region["changed"]
        area = difference.area() * base.dbu * base.dbu
        differs = not difference.is_empty() or texts["base"] != texts["changed"]
        rows.append((f"{key[0]}/{key[1]}", name, kind, shapes["base"] + texts["base"],
                     shapes["changed"] + texts["changed"], area, differs))
        if differs and kind == "base":
            failed.append(f"{key[0]}/{key[1]} {name}")

    with open(args.out, "w") as report:
        report.write(f"base {args.base}\nchanged {args.changed}\ndamage {args.damage}\n")
        report.write(f"{'layer':<8} {'name':<8} {'kind':<7} {'base':>10} {'changed':>10} {'xor um2':>12}  differs\n")
        for layer, name, kind, before, after, area, differs in rows:
            report.write(f"{layer:<8} {name:<8} {kind:<7} {before:>10} {after:>10} {area:>12.4f}  "
                         f"{'yes' if differs else 'no'}\n")
        changed_names = [f"{row[0]} {row[1]}" for row in rows if row[6]]
        report.write(f"changed layers: {', '.join(changed_names) if changed_names else 'none'}\n")
        report.write(f"base layers changed: {', '.join(failed) if failed else 'none'}\n")
        report.write(f"compare_layers: {'FAIL' if failed else 'PASS'}\n")
    with open(args.out) as report:
        print(report.read(), end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
