#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

SCAN_CHAINS = 20
BENCH = "tb/checks/scan_shift_tb.sv"
TOP = "scan_shift_tb"
ROW = re.compile(r"^(\d+)\s+(core_clk|ring_clk)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+\S")
CHANNEL_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+ch_strobe\s*;", re.MULTILINE)


def fail(message):
    print(f"check-scan: FAIL, {message}")
    sys.exit(1)


# CHAIN REPORT
def read_report(path):
    if not path.is_file():
        fail(f"no chain report at {path}")
    lengths = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("chain"):
        fail(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path} line {number} is not a chain row: {line[:80]}")
        chain, clock, length, port_in, port_out = match.groups()
        chain = int(chain)
        if int(port_in) != chain or int(port_out) != chain or chain in lengths:
            fail(f"{path} line {number} mixes up chain {chain}")
        expected_clock = "ring_clk" if chain == SCAN_CHAINS - 1 else "core_clk"
        if clock != expected_clock:
            fail(f"chain {chain} is on {clock}, not {expected_clock}")
        lengths[chain] = int(length)
    if sorted(lengths) != list(range(SCAN_CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {SCAN_CHAINS - 1}")
    return [lengths[chain] for chain in range(SCAN_CHAINS)]


# CHAIN LISTING
# The stitching lists every flop from scan_in to scan_out. The bench reads each flop's output after
# the shift, so the order that test patterns are written for is checked as well as the ends.
def read_listing(path, lengths):
    if not path.is_file():
        fail(f"no chain listing at {path}")
    chains = [[] for _ in lengths]
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= len(lengths):
            fail(f"{path} line {number} is not a chain entry: {line[:80]}")
        chains[int(fields[0])].append(fields[1].replace("\\[", "[").replace("\\]", "]"))
    for chain, (names, length) in enumerate(zip(chains, lengths)):
        if len(names) != length:
            fail(f"{path} lists {len(names)} flops on chain {chain}, the report {length}")
    return chains


def write_order(chains, path):
    with path.open("w") as order:
        order.write("task automatic check_order(int cycle);\n")
        for chain, names in enumerate(chains):
            for position, name in enumerate(names, start=1):
                order.write(f"  check_flop(cycle, {chain}, {position}, dut.\\{name} .QN);\n")
        order.write("endtask\n")


# LEVEL PACKAGE
# The bench takes the channel count from the level package, which is written here from the width of the
# netlist's channel ports.
def write_level_package(netlist, path):
    match = CHANNEL_PORT.search(netlist.read_text())
    if not match:
        fail(f"no ch_strobe port found in {netlist}")
    channels = int(match.group(1)) + 1
    path.write_text(f"package ind_level_pkg;\n  localparam int NUM_CHANNELS = {channels};\nendpackage\n")
    return channels


# DAMAGED COPY
# Either swaps the scan inputs of two flops of one chain or ties one of them low, to show that
# the check catches a broken chain.


def scan_input(text, name):
    instance = re.search(r"(?:\\)?" + re.escape(name) + r"\s+\(", text)
    if not instance:
        fail(f"flop {name} not found in the netlist")
    end = text.index(";", instance.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, instance.end(), end)
    if not pin:
        fail(f"flop {name} has no SI connection")
    return pin


def damage(netlist, names, mode, copy):
    text = netlist.read_text()
    if len(names) < 201:
        fail(f"chain 3 has {len(names)} flops, too few to damage")
    first = scan_input(text, names[100])
    second = scan_input(text, names[200])
    if mode == "swap":
        edits = [(first, second.group(1)), (second, first.group(1))]
        where = "SI of flops 100 and 200 swapped"
    elif mode == "tie":
        edits = [(first, "1'b0")]
        where = "SI of flop 100 tied low"
    else:
        following = scan_input(text, names[101])
        after = scan_input(text, names[102])
        edits = [(first, after.group(1)), (following, first.group(1)), (after, following.group(1))]
        where = "flops 100 and 101 in reverse order"
    for pin, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:pin.start(1)] + net + text[pin.end(1):]
    copy.write_text(text)
    print(f"check-scan: damaged copy, chain 3 with {where}: {copy}")


# RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the stitching")
    parser.add_argument("--model", type=Path, action="append", default=[], help="cell or SRAM model")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--damage", choices=["none", "swap", "tie", "reorder"], default="none")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", ""))
    if not simulator:
        fail("FOUR_STATE_SIM names no simulator command")
    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    for model in args.model:
        if not model.is_file():
            fail(f"no model at {model}")
    lengths = read_report(args.chains)
    chains = read_listing(args.chains.with_name("scan_chains.txt"), lengths)

    args.out.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if args.damage != "none":
        netlist = args.out / f"damaged_{args.damage}.v"
        damage(args.netlist, chains[3], args.damage, netlist)
    write_order(chains, args.out / "scan_order.svh")
    level_package = args.out / "ind_level_pkg.sv"
    channels = write_level_package(args.netlist, level_package)

    chain_file = args.out / "chains.hex"
    chain_file.write_text("".join(f"{length:x}\n" for length in lengths))
    file_list = args.out / "files.f"
    sources = [level_package, netlist, *args.model, Path(BENCH)]
    file_list.write_text(f"+incdir+{args.out.resolve()}\n" + "".join(f"{source.resolve()}\n" for source in sources))

    log = args.out / f"scan_{args.damage}.log"
    log.unlink(missing_ok=True)
    command = [*simulator, str(file_list), TOP, str(log), f"+chains={chain_file.resolve()}",
               f"+period_ns={args.period_ns}"]
    # The simulator runs in a session of its own, so that a time-out stops its children too.
    try:
        process = subprocess.Popen(command, start_new_session=True)
    except OSError as error:
        fail(f"simulator did not start: {error}")
    try:
        process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"simulation ran over {args.timeout} s, see {log}")

    summary = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SCAN ")] \
        if log.is_file() else []
    if process.returncode == 0 and len(summary) == 1 and summary[0].startswith("SCAN PASS"):
        spares = sum(1 for names in chains for name in names if name.startswith("spare_c"))
        print(f"check-scan: PASS, {SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops at "
              f"{args.period_ns:g} ns, {spares} spare flops among them, {channels} channels, {netlist} ({summary[0]})")
        return
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines()[-12:]:
            print(f"  {line}")
    fail(f"{summary[-1] if summary else 'no result line'} (exit {process.returncode}), see {log}")


if __name__ == "__main__":
    main()
