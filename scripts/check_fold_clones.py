#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import subprocess
import sys

CLONE = re.compile(r"^(?P<source>.+)_clone\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
PIN = r"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)"


def fail(message):
    print(f"check-fold: FAIL, {message}")
    sys.exit(1)


def instances_of(lines):
    # Name, first line and last line of every instance.
    found = {}
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            index += 1
            continue
        start = index
        while not re.search(r"\)\s*;\s*$", lines[index]):
            index += 1
            if index >= len(lines):
                fail(f"unterminated instance at line {start + 1}")
        found[match.group(2).strip()] = (start, index)
        index += 1
    return found


def pin_net(lines, span, pin):
    text = " ".join(lines[span[0]:span[1] + 1])
    match = re.search(PIN.format(pin=pin), text)
    return match.group(1).strip() if match else None


def set_pin(lines, span, pin, net):
    # Escaped names keep their closing blank.
    replacement = net + " " if net.startswith("\\") else net
    for number in range(span[0], span[1] + 1):
        line, count = re.subn(PIN.format(pin=pin), lambda found: f".{pin}({replacement})", lines[number], count=1)
        if count:
            lines[number] = line
            return
    fail(f"pin {pin} not found on the instance at line {span[0] + 1}")


def damage(lines, instances, kind):
    # The first clone gets the D or clock net of another register, the most common one for the clock.
    clones = [name for name in instances if CLONE.match(name) and CLONE.match(name).group("source") in instances]
    if not clones:
        fail("the netlist has no clone to damage")
    clone = clones[0]
    source = CLONE.match(clone).group("source")
    pin = "D" if kind == "data" else "CLK"
    own = pin_net(lines, instances[clone], pin)
    if own is None:
        fail(f"{clone} has no {pin} pin")

    family = {name for name in instances if name == source or name.startswith(source + "_clone")}
    nets = collections.Counter()
    for name, span in instances.items():
        if name in family:
            continue
        net = pin_net(lines, span, pin)
        if net and net != own:
            nets[net] += 1
            if kind == "data":
                break
    if not nets:
        fail(f"no other {pin} net to give {clone}")
    other = max(sorted(nets), key=lambda net: nets[net])
    set_pin(lines, instances[clone], pin, other)
    print(f"check-fold: damaged copy, {clone}/{pin} moved from {own} to {other}")
    return clone


def main():
    parser = argparse.ArgumentParser(description="Run the clone folding on a stitched netlist or a damaged copy.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", choices=["none", "data", "clock"], default="none")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"no netlist at {netlist}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = netlist.read_text().split("\n")
    instances = instances_of(lines)
    if not instances:
        fail(f"no instance found in {netlist}")
    damaged_clone = None
    candidate = netlist
    if args.damage != "none":
        damaged_clone = damage(lines, instances, args.damage)
        candidate = out / f"{netlist.stem}_{args.damage}.v"
        candidate.write_text("\n".join(lines))

    # RUN
    report = out / f"clones_{args.damage}.txt"
    folded = out / f"folded_{args.damage}.v"
    report.unlink(missing_ok=True)
    try:
        result = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("fold_clones.py")),
                                 "--report", str(report), str(candidate), str(folded)],
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail("fold_clones.py ran over 300 s")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0:
        for line in messages[:10]:
            print(f"  {line}")
        named = f", naming {damaged_clone}" if damaged_clone and any(damaged_clone in line for line in messages) else ""
        fail(f"fold_clones.py refused {candidate} (exit {result.returncode}){named}")

    # A pass must have folded clones, and its report must agree.
    if not report.is_file():
        fail(f"fold_clones.py wrote no report at {report}")
    counts = dict(line.split(None, 1) for line in report.read_text().splitlines()[:2] if " " in line)
    total = sum(1 for name in instances if CLONE.match(name) and CLONE.match(name).group("source") in instances)
    if counts.get("faults") != "0" or counts.get("clones") != str(total) or total == 0:
        fail(f"report {report} gives {counts}, the netlist holds {total} clones")
    if not folded.is_file() or any(re.search(r"_clone\d+\s*\(", line) for line in folded.read_text().splitlines()):
        fail(f"{folded} is missing or still holds a clone")
    note = " on a damaged copy" if damaged_clone else ""
    print(f"check-fold: PASS{note}, folded {total} clones of {netlist}")


if __name__ == "__main__":
    main()
