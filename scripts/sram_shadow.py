#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import deque
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.X | re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
DECLARATIONS = {"input", "output", "inout", "wire"}


def fail(message):
    print(f"sram-shadow: FAIL: {message}")
    sys.exit(1)


# LIBERTY
# Only the pins, their directions and the kind of cell are read. Directions are the same at every corner.
LIBERTY_ITEM = re.compile(r"""
    \bcell\s*\(\s*"?(?P<cell>[^\s")]+)"?\s*\)
  | \b(?:pin|bus)\s*\(\s*"?(?P<pin>[^\s")]+)"?\s*\)
  | \bdirection\s*:\s*"?(?P<direction>\w+)
  | \b(?P<sequential>ff|latch|ff_bank|latch_bank)\s*\(
  | \b(?P<gate>clock_gating_integrated_cell)\s*:
""", re.X)


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not path.is_file():
            fail(f"no Liberty file at {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("cell"):
                cell = cells.setdefault(match.group("cell"), {"pins": {}, "kind": "logic"})
                pin = None
            elif cell is None:
                continue
            elif match.group("pin"):
                pin = match.group("pin")
            elif match.group("direction") and pin:
                if match.group("direction") in ("input", "output", "inout"):
                    cell["pins"][pin] = match.group("direction")
            elif match.group("sequential") and cell["kind"] == "logic":
                cell["kind"] = "flop"
            elif match.group("gate"):
                cell["kind"] = "gate"
    return cells


# NETLIST
def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"netlist line {line} does not parse at: {text[position:position + 40].splitlines()[0]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            yield kind, value.lstrip("\\") if kind == "escaped" else value, line
        line += value.count("\n")
        position = match.end()


class Netlist:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.aliases = {}
        self.instances = []
        self.parse()

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", 0)

    def take(self, value=None):
        kind, text, line = self.peek()
        if kind == "end" or (value is not None and text != value):
            wanted = f"'{value}'" if value else "more text"
            fail(f"netlist line {line} does not parse: {wanted} expected, '{text}' found")
        self.index += 1
        return kind, text, line

    def identifier(self):
        kind, text, line = self.take()
        if kind not in ("name", "escaped") or text in KEYWORDS:
            fail(f"netlist line {line} does not parse: a name expected, '{text}' found")
        return text

    def parse(self):
        while self.peek()[0] != "end":
            kind, text, line = self.peek()
            if text == "module":
                if self.module is not None:
                    fail(f"netlist line {line}: a second module, so the netlist is not flat")
                self.take()
                self.module = self.identifier()
                if self.peek()[1] == "(":
                    self.take("(")
                    while self.peek()[1] != ")":
                        self.identifier()
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take(")")
                self.take(";")
            elif text == "endmodule":
                self.take()
            elif text in DECLARATIONS:
                self.declaration()
            elif text == "assign":
                self.assignment()
            elif kind in ("name", "escaped") and self.module is not None:
                self.instance()
            else:
                fail(f"netlist line {line} does not parse: '{text}'")
        if self.module is None:
            fail("the netlist holds no module")

    def declaration(self):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            bits = self.bit_range()
        while True:
            name = self.identifier()
            if bits is not None:
                self.ranges[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bit_range(self):
        self.take("[")
        left = int(self.take()[1])
        self.take(":")
        right = int(self.take()[1])
        self.take("]")
        step = 1 if right >= left else -1
        return list(range(left, right + step, step))

    def assignment(self):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        if len(target) != len(source):
            fail(f"netlist line {self.peek()[2]}: an assignment of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            self.aliases.setdefault(left, []).append(right)

    def expression(self):
        kind, text, line = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width = text.split("'")[0].strip()
            return ["'const"] * (int(width) if width else 1)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = 1 if last >= first else -1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in self.ranges[name]]
        return [name]

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            fail(f"netlist line {self.peek()[2]}: parameters on an instance of {cell}")
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            line = self.peek()[2]
            if self.peek()[1] != ".":
                fail(f"netlist line {line}: {name} is connected by position, which this script does not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


# GRAPH
# Nodes are instances. Each net keeps its driving and its loading pins, and the ports stand at its ends.
def build(netlist, library, sram_cell, excluded, damage):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, sources in netlist.aliases.items():
        for source in sources:
            if source != "'const":
                parent[root(target)] = root(source)

    drivers = {}
    loads = {}
    cells = []
    unknown = set()
    for cell, name, pins in netlist.instances:
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in excluded):
            continue
        if cell not in library:
            unknown.add(cell)
            continue
        directions = library[cell]["pins"]
        kind = library[cell]["kind"]
        if cell == sram_cell:
            kind = "flop" if damage == "sram_as_flop" else "sram"
        node = len(cells)
        inputs = []
        outputs = []
        connected = 0
        for pin, nets in pins.items():
            if pin not in directions:
                fail(f"{name} ({cell}) connects pin {pin}, which the Liberty does not give")
            for net in nets:
                connected += 1
                if net == "'const":
                    continue
                net = root(net)
                if directions[pin] == "output":
                    outputs.append(net)
                    drivers.setdefault(net, []).append(node)
                else:
                    inputs.append(net)
                    loads.setdefault(net, []).append(node)
        cells.append({"cell": cell, "name": name, "kind": kind, "inputs": inputs, "outputs": outputs,
                      "pins": connected, "single": len(directions) == 2 and len(inputs) == 1 and len(outputs) == 1})
    if unknown:
        fail(f"no Liberty cell for {len(unknown)} cell types of the netlist, such as {sorted(unknown)[0]}")
    port_in = set()
    port_out = set()
    for port, direction in netlist.ports.items():
        bits = [f"{port}[{bit}]" for bit in netlist.ranges[port]] if port in netlist.ranges else [port]
        for bit in bits:
            (port_out if direction == "output" else port_in).add(root(bit))
            if direction == "inout":
                port_out.add(root(bit))
    return cells, drivers, loads, port_in, port_out


def clock_tree(cells, loads, clock_ports):
    tree = set()
    queue = deque(clock_ports)
    seen = set(clock_ports)
    while queue:
        net = queue.popleft()
        for node in loads.get(net, []):
            cell = cells[node]
            if cell["kind"] == "gate" or (cell["kind"] == "logic" and cell["single"]):
                if cell["kind"] == "logic":
                    tree.add(node)
                for output in cell["outputs"]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return tree


# REACH
# A mask per combinational cell: bit 0 for a flop or a port, bit 1 + i for SRAM i. Forward it collects the
# ends that a cell's outputs reach, backward the starts that its inputs come from.
def combinational_order(cells, drivers):
    waiting = {}
    users = {}
    for node, cell in enumerate(cells):
        if cell["kind"] in ("logic", "gate"):
            sources = {driver for net in cell["inputs"] for driver in drivers.get(net, [])
                       if cells[driver]["kind"] in ("logic", "gate")}
            waiting[node] = len(sources)
            for source in sources:
                users.setdefault(source, []).append(node)
    ready = deque(node for node, count in waiting.items() if count == 0)
    order = []
    while ready:
        node = ready.popleft()
        order.append(node)
        for user in users.get(node, []):
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(waiting):
        stuck = next(node for node, count in waiting.items() if count > 0)
        fail(f"a combinational loop runs through {cells[stuck]['name']}")
    return order


def reach(cells, drivers, loads, port_in, port_out, srams, order):
    forward = {}
    for node in reversed(order):
        mask = 0
        for net in cells[node]["outputs"]:
            if net in port_out:
                mask |= 1
            for load in loads.get(net, []):
                kind = cells[load]["kind"]
                mask |= 1 if kind == "flop" else srams[load] if kind == "sram" else forward[load]
        forward[node] = mask
    backward = {}
    for node in order:
        mask = 0
        for net in cells[node]["inputs"]:
            if net in port_in:
                mask |= 1
            for driver in drivers.get(net, []):
                kind = cells[driver]["kind"]
                mask |= 1 if kind == "flop" else srams[driver] if kind == "sram" else backward[driver]
        backward[node] = mask
    return forward, backward


# DAMAGE
def damaged(text, kind, sram_cell):
    if kind == "drop_sram":
        start = text.find(f"{sram_cell} ")
        if start < 0:
            fail("the netlist has no SRAM to take out")
        end = text.index(";", start)
        print(f"sram-shadow: damaged copy, the first {sram_cell} taken out")
        return text[:start] + text[end + 1:]
    if kind == "unparsed":
        end = text.rindex("endmodule")
        print("sram-shadow: damaged copy, a line that no netlist holds put before endmodule")
        return text[:end] + " always @(posedge core_clk) x <= y;\n" + text[end:]
    return text


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="flat gate-level netlist of the block")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="cell and SRAM Liberty files")
    parser.add_argument("--sram-cell", default="fakeram_256x64")
    parser.add_argument("--srams", type=int, default=8, help="map SRAMs that the netlist must hold")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--exclude", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    parser.add_argument("--damage", choices=["none", "sram_as_flop", "drop_sram", "unparsed"], default="none")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    library = read_liberty(args.liberty)
    if args.sram_cell not in library:
        fail(f"no Liberty cell {args.sram_cell}")
    text = damaged(args.netlist.read_text(), args.damage, args.sram_cell)
    netlist = Netlist(text)
    cells, drivers, loads, port_in, port_out = build(netlist, library, args.sram_cell, args.exclude, args.damage)

    sram_nodes = [node for node, cell in enumerate(cells) if cell["cell"] == args.sram_cell]
    if len(sram_nodes) != args.srams:
        fail(f"{len(sram_nodes)} instances of {args.sram_cell} in the netlist, {args.srams} expected")
    srams = {node: 2 << position for position, node in enumerate(sram_nodes)}
    missing = [port for port in args.clocks if port not in port_in]
    if missing:
        fail(f"no clock port {missing[0]} in the netlist")

    tree = clock_tree(cells, loads, args.clocks)
    order = combinational_order(cells, drivers)
    forward, backward = reach(cells, drivers, loads, port_in, port_out, srams, order)

    # Every standard cell counts except the clock tree's buffers and inverters, and the SRAMs count with their
    # own pins. A flop that loads an SRAM output straight is a cut point, but its data pin sees only the SRAM.
    counted = [node for node, cell in enumerate(cells) if cell["kind"] != "sram" and node not in tree]
    sram_pins = {node: 2 * cells[node]["pins"] for node in sram_nodes if cells[node]["kind"] == "sram"}
    total_sites = sum(2 * cells[node]["pins"] for node in counted) + sum(sram_pins.values())

    def sram_only(mask):
        return 0 if mask & 1 else mask >> 1

    def row_of(owners):
        return owners.bit_length() - 1 if owners & (owners - 1) == 0 else len(sram_nodes)

    rows = {position: [0, 0, 0, 0, 0] for position in range(len(sram_nodes) + 1)}
    for position, node in enumerate(sram_nodes):
        rows[position][4] = sram_pins.get(node, 0)
    for node in counted:
        cell = cells[node]
        if cell["kind"] == "flop":
            for net in cell["inputs"]:
                mask = 1 if net in port_in else 0
                for driver in drivers.get(net, []):
                    kind = cells[driver]["kind"]
                    mask |= 1 if kind == "flop" else srams[driver] if kind == "sram" else backward[driver]
                if sram_only(mask):
                    rows[row_of(sram_only(mask))][3] += 2
            continue
        hidden = sram_only(forward[node])
        blind = sram_only(backward[node])
        if hidden:
            rows[row_of(hidden)][0] += 1
            rows[row_of(hidden)][1] += 2 * cell["pins"]
        if blind:
            rows[row_of(blind)][2] += 1
            rows[row_of(blind)][3] += 2 * cell["pins"]

    name_width = max(len(cells[node]["name"]) for node in sram_nodes) + 2
    lines = [f"map SRAM shadow in capture, {args.netlist}" + ("" if args.damage == "none" else
                                                             f", damage {args.damage}"),
             f"counted: {len(counted)} cells and {len(sram_pins)} SRAMs, {total_sites} stuck-at fault sites "
             f"(2 per connected pin); left out: {len(tree)} clock tree buffers and inverters",
             "not observable: cells whose every path forward ends at SRAM inputs",
             "not controllable: cells whose every path backward starts at SRAM outputs, and flop data pins "
             "loaded from them",
             f"{'SRAM':{name_width}s} {'not observable':>18s} {'not controllable':>18s} {'SRAM pins':>10s} "
             f"{'sites':>8s} {'share':>7s}",
             f"{'':{name_width}s} {'cells':>7s} {'sites':>10s} {'cells':>7s} {'sites':>10s} {'sites':>10s}"]
    total = [0, 0, 0, 0, 0]
    for row, values in rows.items():
        if row == len(sram_nodes):
            if not any(values):
                continue
            label = "several SRAMs"
        else:
            label = cells[sram_nodes[row]]["name"]
        total = [sum(pair) for pair in zip(total, values)]
        sites = values[1] + values[3] + values[4]
        lines.append(f"{label:{name_width}s} {values[0]:7d} {values[1]:10d} {values[2]:7d} {values[3]:10d} "
                     f"{values[4]:10d} {sites:8d} {100.0 * sites / total_sites:6.2f}%")
    sites = total[1] + total[3] + total[4]
    lines.append(f"{'total':{name_width}s} {total[0]:7d} {total[1]:10d} {total[2]:7d} {total[3]:10d} "
                 f"{total[4]:10d} {sites:8d} {100.0 * sites / total_sites:6.2f}%")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
