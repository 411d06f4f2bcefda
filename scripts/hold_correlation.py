#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"hold-correlation: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no table at {path}")
    ends = {}
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                ends[row["pin"]] = (row["class"], float(row["hold_ps"]))
            except (KeyError, TypeError, ValueError):
                fail(f"{path} has a line that does not parse: {row}")
    if not ends:
        fail(f"{path} lists no ends")
    return ends


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", type=Path, required=True, help="folder of MODE.grt.tsv and MODE.route.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--band", type=float, nargs=2, default=[0.0, 30.0],
                        help="ends whose global-route slack lies in this band, ps")
    parser.add_argument("--aim", type=float, default=12.0, help="extracted slack that the ECO repairs to, ps")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"drop of hold slack from global route to extraction, FF, ends with {args.band[0]:g} to "
             f"{args.band[1]:g} ps at global route",
             f"{'mode':6s} {'class':12s} {'ends':>6s} {'median':>7s} {'p90':>7s} {'p99':>7s} {'p99.9':>7s} "
             f"{'max':>7s} {'below':>6s}"]
    for mode in args.modes:
        routed = read_table(args.tables / f"{mode}.route.tsv")
        placed = read_table(args.tables / f"{mode}.grt.tsv")
        missing = [pin for pin in placed if pin not in routed]
        if missing:
            lines.append(f"{mode}: {len(missing)} ends of global route not in the extracted table, such as {missing[0]}")
        drops = {}
        for pin, (end_class, slack) in placed.items():
            if pin in routed and args.band[0] <= slack <= args.band[1]:
                drops.setdefault(end_class, []).append((slack - routed[pin][1], routed[pin][1]))
        every = []
        for end_class in sorted(drops):
            values = [drop for drop, _ in drops[end_class]]
            every.extend(drops[end_class])
            below = sum(1 for _, extracted in drops[end_class] if extracted < args.aim)
            lines.append(f"{mode:6s} {end_class:12s} {len(values):6d} {percentile(values, 0.5):7.2f} "
                         f"{percentile(values, 0.9):7.2f} {percentile(values, 0.99):7.2f} "
                         f"{percentile(values, 0.999):7.2f} {max(values):7.2f} {below:6d}")
        if every:
            values = [drop for drop, _ in every]
            below = sum(1 for _, extracted in every if extracted < args.aim)
            lines.append(f"{mode:6s} {'all':12s} {len(values):6d} {percentile(values, 0.5):7.2f} "
                         f"{percentile(values, 0.9):7.2f} {percentile(values, 0.99):7.2f} "
                         f"{percentile(values, 0.999):7.2f} {max(values):7.2f} {below:6d}")
        worst = sorted((slack, end_class, pin) for pin, (end_class, slack) in routed.items())[:5]
        lines.append(f"{mode}: worst extracted ends: "
                     + ", ".join(f"{pin} ({end_class}) {slack:.1f}" for slack, end_class, pin in worst))
    lines.append(f"below: ends under {args.aim:g} ps after extraction")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
