#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
CLONE = re.compile(r"^(?P<source>.+)_clone\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
KEYWORDS = {"module", "endmodule", "input", "output", "wire", "assign", "inout"}


def read_netlist(path):
    instances = {}
    order = []
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in KEYWORDS:
            index += 1
            continue
        start = index
        text = lines[index]
        while not re.search(r"\)\s*;\s*$", text):
            index += 1
            if index >= len(lines):
                sys.exit(f"fold_clones: unterminated instance at {path}:{start + 1}")
            text += " " + lines[index]
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(text)}
        instances[name] = {"cell": match.group(1), "pins": pins, "lines": (start, index)}
        order.append(name)
        index += 1
    return lines, instances, order


def root_of(net, drivers, instances):
    # Follows a net back through buffers and inverters; returns the first other driver and the parity.
    parity = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net, parity
        cell = instances[driver]["cell"]
        if BUFFER.match(cell) or INVERTER.match(cell):
            parity ^= bool(INVERTER.match(cell))
            net = instances[driver]["pins"].get("A")
            continue
        return driver, parity
    sys.exit(f"fold_clones: buffer chain too long behind {net}")


def main():
    parser = argparse.ArgumentParser(description="Fold register clones into their sources for an equivalence check.")
    parser.add_argument("--output-pin", action="append", default=["QN", "Q", "Y"])
    parser.add_argument("--same-pin", action="append", default=["D", "CLK", "SE"])
    parser.add_argument("--report", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    lines, instances, order = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"fold_clones: no instance found in {args.netlist}")
    drivers = {}
    for name, instance in instances.items():
        for pin in args.output_pin:
            net = instance["pins"].get(pin)
            if net:
                drivers[net] = name

    renamed = {}
    removed = set()
    faults = []
    rows = []
    for name in order:
        match = CLONE.match(name)
        if not match or match.group("source") not in instances:
            continue
        source = match.group("source")
        clone, original = instances[name], instances[source]
        if clone["cell"] != original["cell"]:
            faults.append(f"{name} is a {clone['cell']}, its source a {original['cell']}")
        # Repair and the clock tree put buffers in front of either register, so each input is traced back
        # through buffers and inverters to its first other driver, with the parity of the inverters.
        for pin in args.same_pin:
            if pin not in clone["pins"] and pin not in original["pins"]:
                continue
            if pin not in clone["pins"] or pin not in original["pins"]:
                faults.append(f"{name}/{pin} is connected on one of clone and source only")
                continue
            ours = root_of(clone["pins"][pin], drivers, instances)
            theirs = root_of(original["pins"][pin], drivers, instances)
            if ours != theirs:
                faults.append(f"{name}/{pin} comes from {ours}, its source's from {theirs}")
        outputs = [pin for pin in args.output_pin if pin in clone["pins"]]
        if len(outputs) != 1 or outputs[0] not in original["pins"]:
            faults.append(f"{name} has no single output pin shared with its source")
            continue
        renamed[clone["pins"][outputs[0]]] = original["pins"][outputs[0]]
        removed.add(name)
        rows.append(f"{name}\t{source}")

    with open(args.report, "w") as report:
        report.write(f"clones {len(rows)}\nfaults {len(faults)}\n")
        for fault in faults:
            report.write(f"fault\t{fault}\n")
        for row in rows:
            report.write(f"folded\t{row}\n")
    if faults:
        for fault in faults[:20]:
            print(f"fold_clones: {fault}", file=sys.stderr)
        sys.exit(f"fold_clones: {len(faults)} clones differ from their sources")

    skip = set()
    for name in removed:
        start, end = instances[name]["lines"]
        skip.update(range(start, end + 1))
    pattern = re.compile("|".join(re.escape(net) for net in sorted(renamed, key=len, reverse=True))) if renamed else None
    out = []
    for number, line in enumerate(lines):
        if number in skip:
            continue
        if pattern and "(" in line:
            line = re.sub(r"\(\s*(" + pattern.pattern + r")\s*\)", lambda found: "(" + renamed[found.group(1)] + ")", line)
        out.append(line)
    with open(args.output, "w") as text:
        text.write("\n".join(out))
    print(f"fold_clones: folded {len(rows)} clones into their sources")


if __name__ == "__main__":
    main()
