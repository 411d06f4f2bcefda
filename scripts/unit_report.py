#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
END = re.compile(r"^\s*\)\s*;")
TOP_INSTANCE = re.compile(r"^\s*(ind_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
LIB_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
REGISTER = re.compile(r"^(DFF|SDF)")
KEYWORDS = {"module", "endmodule", "input", "output", "wire", "assign", "inout"}


def read_libraries(paths):
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = LIB_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = LIB_PIN.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = LIB_AREA.match(line)
                if match and cell and pin is None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                match = LIB_DIRECTION.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return areas, outputs


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as text:
        for line in text:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    current = match.group(2).lstrip("\\")
                    cells[current] = (match.group(1), [])
                continue
            match = CONNECTION.match(line)
            if match:
                cells[current][1].append((match.group(1), match.group(2).strip()))
            elif END.match(line):
                current = None
    return cells


def unit_modules(top_rtl):
    with open(top_rtl) as text:
        return {name: module for module, name in TOP_INSTANCE.findall(text.read())}


def unit_of(path, modules):
    parts = path.split(".")
    for index, part in enumerate(parts[:-1]):
        if part in modules:
            return modules[part], ".".join(parts[: index + 1])
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area of a flat netlist by unit.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top-rtl", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = unit_modules(args.top_rtl)
    if not modules:
        sys.exit(f"unit_report: no unit instance found in {args.top_rtl}")
    areas, outputs = read_libraries(args.lib)
    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"unit_report: no cell instance found in {args.netlist}")
    unknown = sorted({cell for cell, _ in cells.values() if cell not in areas})
    if unknown:
        sys.exit(f"unit_report: no Liberty view for {', '.join(unknown)}")

    # Gates with made-up names join the unit of the nearest named cell that they feed.
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in outputs[cell] and net:
                driver[net] = name
    unit = {}
    place = {}
    queue = deque()
    for name in sorted(cells):
        found, where = unit_of(name, modules)
        if found:
            unit[name], place[name] = found, where
            queue.append(name)
    while queue:
        name = queue.popleft()
        cell, pins = cells[name]
        for pin, net in pins:
            source = driver.get(net)
            if pin not in outputs[cell] and source and source not in unit:
                unit[source], place[source] = unit[name], place[name]
                queue.append(source)

    count = defaultdict(int)
    registers = defaultdict(int)
    area = defaultdict(float)
    places = defaultdict(set)
    for name, (cell, _) in cells.items():
        owner = unit.get(name, "top")
        count[owner] += 1
        registers[owner] += bool(REGISTER.match(cell))
        area[owner] += areas[cell]
        places[owner].add(place.get(name, "top"))

    header = ("unit", "copies", "cells", "registers", "area_um2", "cells_each", "registers_each")
    with open(args.output, "w") as out:
        out.write("\t".join(header) + "\n")
        for owner in sorted(count, key=lambda key: (key == "top", key)):
            copies = len(places[owner])
            row = (owner, copies, count[owner], registers[owner], f"{area[owner]:.1f}",
                   round(count[owner] / copies), round(registers[owner] / copies))
            out.write("\t".join(str(value) for value in row) + "\n")
        total = ("total", "", sum(count.values()), sum(registers.values()), f"{sum(area.values()):.1f}", "", "")
        out.write("\t".join(str(value) for value in total) + "\n")


if __name__ == "__main__":
    main()
