#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLVT_LIMIT_PCT = 28.0
CLOCK_SLEW_LIMIT_PS = 60.0
STAGE_LOGS = {"cts": ["4_1_cts"], "grt": ["5_1_grt"], "route": ["5_2_route", "5_3_fillcell"], "final": ["6_report"]}


class Missing(Exception):
    pass


def figures(path):
    """The name and value lines of a stage timing report; sram_clock lines are gathered in a list."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    values = {"sram_clock": []}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        if name == "sram_clock":
            values[name].append(value.strip())
        elif name:
            values[name] = value.strip()
    return values


def number(values, name, path):
    if name not in values:
        raise Missing(f"{path} has no {name}")
    match = re.match(r"-?\d+(\.\d+)?", values[name])
    if not match:
        raise Missing(f"{path}: {name} is not a number: {values[name]}")
    return float(match.group(0))


def last_match(path, pattern, what):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    found = re.findall(pattern, path.read_text(), re.M)
    if not found:
        raise Missing(f"{path} has no {what}")
    return found[-1]


def seconds(text):
    parts = [float(part) for part in text.split(":")]
    return sum(part * 60 ** index for index, part in enumerate(reversed(parts)))


def main():
    parser = argparse.ArgumentParser(description="Tabulates the back-end stages and holds the final one to its targets.")
    parser.add_argument("--timing", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--eco", required=True, type=Path)
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    try:
        for stage in args.stages:
            reports = {}
            for mode in MODES:
                for corner in CORNERS:
                    path = args.timing / f"{stage}.{mode}.{corner}.txt"
                    reports[mode, corner] = (figures(path), path)
            row = {"stage": stage}
            for (mode, corner), (values, path) in reports.items():
                for side in ("setup", "hold"):
                    row[f"{mode}_{corner}_{side}"] = number(values, f"{side}_wns_ps", path)
                    row[f"{mode}_{corner}_{side}_tns"] = number(values, f"{side}_tns_ps", path)
                    row[f"{mode}_{corner}_{side}_ends"] = int(number(values, f"{side}_failing", path))
            values, path = reports["func", "slow"]
            for name in ("cells", "cell_area_um2", "slvt_pct", "buffers"):
                row[name] = number(values, name, path)
            tree = "core_clk_skew_ps" in values
            row["skew"] = number(values, "core_clk_skew_ps", path) if tree else None
            row["latency"] = number(values, "core_clk_latency_ps", path) if tree else None
            row["ring_skew"] = number(values, "ring_clk_skew_ps", path) if tree else None
            row["electrical"] = sum(int(number(values, f"{kind}_violations", path))
                                    for kind in ("slew", "capacitance"))
            row["sram"] = values["sram_clock"]
            row["overflow"] = ""
            row["markers"] = ""
            row["runtime"] = ""
            if stage in STAGE_LOGS:
                row["runtime"] = sum(seconds(last_match(args.logs / f"{log}.log", r"Elapsed time: ([\d:.]+)", "elapsed time"))
                                     for log in STAGE_LOGS[stage])
            if stage == "grt":
                congestion = last_match(args.logs / "5_1_grt.log", r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)",
                                        "final congestion report")
                row["overflow"] = int(congestion)
            if stage == "route":
                row["markers"] = int(last_match(args.logs / "5_2_route.log", r"Number of violations = (\d+)", "violation count"))
            if stage == "final":
                markers = 0
                for report in sorted(args.eco.glob("*.txt")):
                    text = report.read_text()
                    found = re.findall(r"^runtime_s (\d+)", text, re.M)
                    if not found:
                        raise Missing(f"{report} has no runtime")
                    row["runtime"] += int(found[-1])
                    markers += sum(int(count) for count in re.findall(r"^router markers (\d+)", text, re.M))
                row["markers"] = markers
                typical = args.timing / "final.func.typical.txt"
                values = figures(typical)
                row["slew_typical"] = max(number(values, f"{clock}_slew_max_ps", typical) for clock in ("core_clk", "ring_clk"))
            rows.append(row)
    except Missing as problem:
        sys.exit(f"backend_summary: {problem}")

    header = ["stage", "func SS setup", "func SS TNS", "func FF setup", "func SS hold", "func FF hold", "shift setup",
              "shift hold", "slew/cap", "cells", "area um2", "SLVT %", "buffers", "skew SS", "latency SS", "overflow",
              "markers", "runtime s"]
    lines = []
    for row in rows:
        shift_setup = min(row[f"shift_{corner}_setup"] for corner in CORNERS)
        shift_hold = min(row[f"shift_{corner}_hold"] for corner in CORNERS)
        runtime = f"{row['runtime']:.0f}" if row["runtime"] != "" else "-"
        lines.append([row["stage"], f"{row['func_slow_setup']:.1f}", f"{row['func_slow_setup_tns']:.1f}",
                      f"{row['func_fast_setup']:.1f}", f"{row['func_slow_hold']:.1f}", f"{row['func_fast_hold']:.1f}",
                      f"{shift_setup:.1f}", f"{shift_hold:.1f}", str(row["electrical"]), f"{row['cells']:.0f}",
                      f"{row['cell_area_um2']:.0f}", f"{row['slvt_pct']:.2f}", f"{row['buffers']:.0f}",
                      "-" if row["skew"] is None else f"{row['skew']:.1f}",
                      "-" if row["latency"] is None else f"{row['latency']:.1f}",
                      str(row["overflow"]) or "-", str(row["markers"]) or "-", runtime])
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    table = ["  ".join(str(cell).rjust(width) for cell, width in zip(line, widths)) for line in [header] + lines]

    final = rows[-1]
    misses = []
    if final["stage"] != "final":
        misses.append("the last stage given is not the final one")
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                if final[f"{mode}_{corner}_{side}"] < 0:
                    misses.append(f"{side} in {mode} at {corner}: {final[f'{mode}_{corner}_{side}']:.1f} ps on "
                                  f"{final[f'{mode}_{corner}_{side}_ends']} ends")
    if final["electrical"]:
        misses.append(f"{final['electrical']} slew or capacitance violations")
    if final["slvt_pct"] > SLVT_LIMIT_PCT:
        misses.append(f"SLVT share {final['slvt_pct']:.2f}% over {SLVT_LIMIT_PCT}%")
    if final.get("slew_typical", 0) > CLOCK_SLEW_LIMIT_PS:
        misses.append(f"clock pin slew {final['slew_typical']:.1f} ps at typical, over {CLOCK_SLEW_LIMIT_PS} ps")
    if final["markers"]:
        misses.append(f"{final['markers']} router markers")
    overflow = [row["overflow"] for row in rows if row["overflow"] != ""]
    if any(overflow):
        misses.append(f"global route overflow {overflow}")

    text = "\n".join(table)
    text += f"\n\nclock pin slew at typical (final, func): {final.get('slew_typical', 0):.1f} ps\n"
    text += f"ring_clk skew SS (final): {final['ring_skew']:.1f} ps\n"
    text += "".join(f"sram clock {line}\n" for line in final["sram"])
    text += "".join(f"MISS: {miss}\n" for miss in misses)
    text += "BACKEND FAIL\n" if misses else "BACKEND PASS\n"
    args.out.write_text(text)
    print(text, end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
