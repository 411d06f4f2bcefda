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
  | \bfunction\s*:\s*"(?P<function>[^"]*)"
  | \bclock\s*:\s*(?P<clock>true)\b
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
                cell = cells.setdefault(match.group("cell"), {"pins": {}, "kind": "logic", "functions": {},
                                                               "clocks": set()})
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
            elif match.group("function") is not None and pin:
                cell["functions"][pin] = match.group("function")
            elif match.group("clock") and pin:
                cell["clocks"].add(pin)
    return cells


# CELL FUNCTIONS
# Liberty expressions with ! (or a trailing '), ^, * or & or a space, + or |, in falling precedence.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text, cell):
    items = []
    position = 0
    while position < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            fail(f"cell {cell}: function '{text}' does not parse")
        items.append(match.group(1))
        position = match.end()
    items.append(None)
    index = [0]

    def peek():
        return items[index[0]]

    def take():
        index[0] += 1
        return items[index[0] - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return lambda values: int(any(term(values) for term in terms))

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return lambda values: int(all(term(values) for term in terms))

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return lambda values: sum(term(values) for term in terms) & 1

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda values: 1 - inner(values)
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"cell {cell}: function '{text}' has an open parenthesis")
        elif token in ("0", "1"):
            inner = (lambda constant: lambda values: constant)(int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            inner = (lambda name: lambda values: values[name])(token)
        else:
            fail(f"cell {cell}: function '{text}' does not parse at '{token}'")
        while peek() == "'":
            take()
            inner = (lambda term: lambda values: 1 - term(values))(inner)
        return inner

    result = either()
    if peek() is not None:
        fail(f"cell {cell}: function '{text}' does not parse at '{peek()}'")
    return result


def truth_tables(library, used):
    # Row r of a table sets input i to bit i of r. Only the combinational cells that the netlist uses are read.
    tables = {}
    for name in used:
        cell = library[name]
        if cell["kind"] != "logic":
            continue
        inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        outputs = sorted(pin for pin, direction in cell["pins"].items() if direction != "input")
        rows = {}
        for pin in outputs:
            if pin not in cell["functions"]:
                fail(f"cell {name}: output {pin} has no Liberty function")
            function = parse_function(cell["functions"][pin], name)
            try:
                rows[pin] = [function({input_pin: (row >> bit) & 1 for bit, input_pin in enumerate(inputs)})
                             for row in range(1 << len(inputs))]
            except KeyError as missing:
                fail(f"cell {name}: function of {pin} reads {missing}, which is not an input")
        tables[name] = (inputs, outputs, rows)
    return tables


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
        input_pins = []
        output_pins = []
        connected = 0
        literal = 0
        for pin, nets in pins.items():
            if pin not in directions:
                fail(f"{name} ({cell}) connects pin {pin}, which the Liberty does not give")
            for bit, net in enumerate(nets):
                connected += 1
                if net == "'const":
                    literal += 1
                    continue
                net = root(net)
                if directions[pin] == "output":
                    outputs.append(net)
                    output_pins.append((pin if len(nets) == 1 else f"{pin}[{bit}]", net))
                    drivers.setdefault(net, []).append(node)
                else:
                    inputs.append(net)
                    input_pins.append((pin if len(nets) == 1 else f"{pin}[{bit}]", net))
                    loads.setdefault(net, []).append(node)
        cells.append({"cell": cell, "name": name, "kind": kind, "inputs": inputs, "outputs": outputs,
                      "input_pins": input_pins, "output_pins": output_pins, "literal": literal,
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


# CONSTANTS
# Tie cells and the ports held in test give constant nets. An input pin is blocked where no output of its cell
# depends on it with the other inputs at those constants.
def pin_loads(cells):
    load_pins = {}
    for node, cell in enumerate(cells):
        for pin, net in cell["input_pins"]:
            load_pins.setdefault(net, []).append((node, pin))
    return load_pins


def depends(rows, outputs, width, bit, fixed_mask, fixed_bits):
    mask = fixed_mask & ~(1 << bit)
    bits = fixed_bits & ~(1 << bit)
    return any(rows[pin][row] != rows[pin][row ^ (1 << bit)]
               for row in range(1 << width) if row & mask == bits for pin in outputs)


def propagate(cells, order, tables, held):
    value = dict(held)
    blocked = set()
    for node in order:
        cell = cells[node]
        if cell["kind"] != "logic":
            continue
        if cell["literal"]:
            fail(f"{cell['name']} has a pin tied to a literal constant, which this script does not read")
        inputs, outputs, rows = tables[cell["cell"]]
        nets = dict(cell["input_pins"])
        fixed_mask = 0
        fixed_bits = 0
        for bit, pin in enumerate(inputs):
            if nets.get(pin) in value:
                fixed_mask |= 1 << bit
                fixed_bits |= value[nets[pin]] << bit
        consistent = [row for row in range(1 << len(inputs)) if row & fixed_mask == fixed_bits]
        for pin, net in cell["output_pins"]:
            seen = {rows[pin][row] for row in consistent}
            if len(seen) == 1:
                value[net] = seen.pop()
        for bit, pin in enumerate(inputs):
            if pin in nets and not depends(rows, outputs, len(inputs), bit, fixed_mask, fixed_bits):
                blocked.add((node, pin))
    return value, blocked


# CLOCK DOMAINS
# Bit i is the domain of clock port i. Flops, clock gates and SRAMs take the domain of their clock pin, and a
# gate's enable ends where the flops and SRAMs behind it are.
def clock_domains(cells, library, load_pins, clock_ports, srams):
    domain = {}
    for bit, port in enumerate(clock_ports):
        queue = deque([port])
        seen = {port}
        while queue:
            net = queue.popleft()
            for node, pin in load_pins.get(net, []):
                cell = cells[node]
                clock_pin = pin in library[cell["cell"]]["clocks"]
                if cell["kind"] in ("flop", "sram", "gate") and clock_pin:
                    domain[node] = domain.get(node, 0) | 1 << bit
                if (cell["kind"] == "gate" and clock_pin) or (cell["kind"] == "logic" and cell["single"]):
                    for output in cell["outputs"]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
    for node, cell in enumerate(cells):
        if cell["kind"] in ("flop", "sram", "gate"):
            if node not in domain:
                fail(f"{cell['name']} ({cell['cell']}) has no clock from a clock port")
            if domain[node] & (domain[node] - 1):
                fail(f"{cell['name']} ({cell['cell']}) is clocked from more than one clock port")

    behind = {}
    for node, cell in enumerate(cells):
        if cell["kind"] != "gate":
            continue
        mask = 0
        queue = deque(cell["outputs"])
        seen = set(cell["outputs"])
        while queue:
            net = queue.popleft()
            for load, pin in load_pins.get(net, []):
                kind = cells[load]["kind"]
                if kind == "flop":
                    mask |= domain[load]
                elif kind == "sram":
                    mask |= srams[load]
                if kind == "gate" or (kind == "logic" and cells[load]["single"]):
                    for output in cells[load]["outputs"]:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
        behind[node] = mask
    return domain, behind


# OBSERVATION
# As in REACH, but a blocked pin passes nothing on.
def observe(cells, load_pins, port_out, srams, order, blocked):
    forward = {}
    for node in reversed(order):
        mask = 0
        for net in cells[node]["outputs"]:
            if net in port_out:
                mask |= 1
            for load, pin in load_pins.get(net, []):
                kind = cells[load]["kind"]
                if kind == "flop":
                    mask |= 1
                elif kind == "sram":
                    mask |= srams[load]
                elif (load, pin) not in blocked:
                    mask |= forward[load]
        forward[node] = mask
    return forward


def untestable(cells, counted, forward, value, blocked):
    sites = set()
    for node in counted:
        cell = cells[node]
        pins = cell["input_pins"] + cell["output_pins"]
        if cell["kind"] in ("logic", "gate") and forward[node] == 0:
            sites.update((node, pin, stuck) for pin, net in pins for stuck in (0, 1))
            continue
        for pin, net in cell["input_pins"]:
            if (node, pin) in blocked:
                sites.update(((node, pin, 0), (node, pin, 1)))
            elif net in value:
                sites.add((node, pin, value[net]))
        for pin, net in cell["output_pins"]:
            if net in value:
                sites.add((node, pin, value[net]))
    return sites


# AT-SPEED CAPTURE
# Launch masks run forward from flops, SRAMs and ports, end masks backward from flop data pins, gate enables,
# SRAMs and ports. A transition is launched and captured at speed only where a pin's launch and end share a
# clock domain.
def at_speed(cells, library, load_pins, drivers, order, port_out, scan_ports, value, blocked, domain, behind,
             port_launch, categories, scan_pins):
    def launch_of(net):
        if net in value:
            return 0
        mask = port_launch.get(net, 0)
        for driver in drivers.get(net, []):
            kind = cells[driver]["kind"]
            mask |= domain[driver] if kind == "flop" else categories["sram"] if kind == "sram" else launch[driver]
        return mask

    # A clock gate's output is a clock and launches no data.
    launch = {}
    for node in order:
        launch[node] = 0
        if cells[node]["kind"] == "gate":
            continue
        for pin, net in cells[node]["input_pins"]:
            if (node, pin) not in blocked:
                launch[node] |= launch_of(net)

    def end_of_pin(node, pin):
        cell = cells[node]
        kind = cell["kind"]
        if pin in library[cell["cell"]]["clocks"]:
            return 0
        if kind == "sram":
            return categories["sram"]
        if pin in scan_pins:
            return categories["scan"]
        if kind == "flop":
            return domain[node]
        if kind == "gate":
            return behind[node]
        return 0 if (node, pin) in blocked else ends[node]

    def ends_of(net):
        mask = 0
        if net in port_out:
            mask = categories["scan"] if net in scan_ports else categories["port"]
        for load, pin in load_pins.get(net, []):
            mask |= end_of_pin(load, pin)
        return mask

    ends = {}
    for node in reversed(order):
        ends[node] = 0
        for net in cells[node]["outputs"]:
            ends[node] |= ends_of(net)

    sites = {}
    for node, cell in enumerate(cells):
        kind = cell["kind"]
        if kind == "sram":
            continue
        clocks = library[cell["cell"]]["clocks"]
        for pin, net in cell["input_pins"]:
            if pin in clocks or pin in scan_pins:
                continue
            sites[(node, pin)] = (launch_of(net), end_of_pin(node, pin))
        if kind == "gate":
            continue
        for pin, net in cell["output_pins"]:
            start = domain[node] if kind == "flop" else 0 if net in value else launch[node]
            sites[(node, pin)] = (start, ends_of(net))
    return sites


# DAMAGE
def damaged(text, kind, sram_cell, library, scan_enable):
    if kind == "unclocked":
        plain = [name for name, cell in library.items()
                 if cell["kind"] == "flop" and scan_enable not in cell["pins"] and name != sram_cell]
        pattern = r"^\s*(" + "|".join(map(re.escape, plain)) + r")\s+(\S+)\s*\("
        match = re.search(pattern, text, re.M) if plain else None
        if not match:
            fail("the netlist has no flop without scan to take the clock from")
        end = text.index(";", match.end())
        clock = sorted(library[match.group(1)]["clocks"])[0]
        instance = re.sub(r"\." + clock + r"\s*\([^)]*\)", f".{clock}()", text[match.start():end])
        print(f"sram-shadow: damaged copy, the clock of {match.group(2)} taken off")
        return text[:match.start()] + instance + text[end:]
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


# OTHER CLASSES
# Rows are exclusive and taken in order: the map SRAM shadow above, the synchronizers' first stages, what
# test_mode blocks, what the tie cells hold. The at-speed rows count transition sites (2 per pin) that no other
# row holds.
def other_classes(args, library, cells, drivers, port_in, port_out, srams, order, counted, shadow, shadow_sites,
                  total_sites):
    for port in [args.test_mode] + args.resets + args.static:
        if port not in port_in:
            fail(f"no port {port} in the netlist")
    tables = truth_tables(library, {cell["cell"] for cell in cells if cell["kind"] == "logic"})
    load_pins = pin_loads(cells)
    domain, behind = clock_domains(cells, library, load_pins, args.clocks, srams)

    scan_enable = args.scan_pins[0]
    first_stages = [node for node in counted
                    if cells[node]["kind"] == "flop" and cells[node]["cell"] != args.sram_cell
                    and scan_enable not in library[cells[node]["cell"]]["pins"]]
    taken = set(shadow)
    for node in first_stages:
        taken.update((node, pin) for pin, net in cells[node]["input_pins"] + cells[node]["output_pins"])

    value_tied, blocked_tied = propagate(cells, order, tables, {})
    value_test, blocked_test = propagate(cells, order, tables, {args.test_mode: 1})
    tied = untestable(cells, counted, observe(cells, load_pins, port_out, srams, order, blocked_tied),
                      value_tied, blocked_tied)
    held = untestable(cells, counted, observe(cells, load_pins, port_out, srams, order, blocked_test),
                      value_test, blocked_test)
    tied = {site for site in tied if site[:2] not in taken}
    held = {site for site in held - tied if site[:2] not in taken}

    def spare(node):
        return cells[node]["name"].startswith(args.spare_prefix)

    def row(label, sites, cell_count):
        return f"{label:44s} {cell_count:7d} {sites:10d} {100.0 * sites / total_sites:6.2f}%"

    def nodes_of(sites):
        return {site[0] for site in sites}

    spare_flop_sites = {site for site in tied if spare(site[0]) and cells[site[0]]["kind"] == "flop"}
    spare_logic_sites = {site for site in tied if spare(site[0]) and cells[site[0]]["kind"] != "flop"}
    other_tied = tied - spare_flop_sites - spare_logic_sites
    first_sites = sum(2 * (len(cells[node]["input_pins"]) + len(cells[node]["output_pins"]))
                      for node in first_stages)

    categories = {"port": 1 << 16, "sram": 1 << 17, "scan": 1 << 18}
    scan_ports = {net for net in port_in | port_out
                  if any(fnmatch.fnmatchcase(net, pattern) for pattern in args.scan_ports)}
    port_launch = {net: categories["scan"] if net in scan_ports else categories["port"]
                   for net in port_in if net not in args.clocks + args.static}
    for position, port in enumerate(args.resets):
        port_launch[port] = 1 << (8 + position)
    resets = sum(1 << (8 + position) for position in range(len(args.resets)))
    domains = (1 << len(args.clocks)) - 1
    pins = at_speed(cells, library, load_pins, drivers, order, port_out, scan_ports, value_test, blocked_test,
                    domain, behind, port_launch, categories, set(args.scan_pins))
    crossing = {}
    reset_only = {}
    ports = {}
    counted_set = set(counted)
    taken |= {site[:2] for site in tied | held}
    for (node, pin), (start, end) in pins.items():
        if node not in counted_set or (node, pin) in taken:
            continue
        launch_domains = start & domains
        end_domains = end & domains
        if launch_domains & end_domains:
            continue
        if launch_domains and end_domains:
            crossing[(node, pin)] = node
        elif end_domains and start & resets and not start & ~resets:
            reset_only[(node, pin)] = node
        elif (end_domains and start & categories["port"]) or (launch_domains and end & categories["port"]):
            ports[(node, pin)] = node

    first_names = sorted({re.sub(r"\[\d+\]", "", cells[node]["name"]).split("$")[0] for node in first_stages})
    lines = ["",
             f"untestable or unobserved classes in capture, test_mode held at 1, "
             f"{len(first_stages)} flops without {scan_enable}",
             f"{'class':44s} {'cells':>7s} {'sites':>10s} {'share':>7s}",
             row("stuck-at: map SRAM shadow (above)", shadow_sites,
                 len(nodes_of(shadow)) + sum(cells[node]["kind"] == "sram" for node in srams)),
             row("stuck-at: synchronizer first stages", first_sites, len(first_stages)),
             row("stuck-at: blocked by test_mode", len(held), len(nodes_of(held))),
             row("stuck-at: spare flops, D tied low", len(spare_flop_sites), len(nodes_of(spare_flop_sites))),
             row("stuck-at: spare logic and tie cells", len(spare_logic_sites), len(nodes_of(spare_logic_sites))),
             row("stuck-at: other tie cells and what they hold", len(other_tied), len(nodes_of(other_tied))),
             row("transition: crossings between clocks", 2 * len(crossing), len(set(crossing.values()))),
             row("transition: reset paths, 10 ns only", 2 * len(reset_only), len(set(reset_only.values()))),
             row("transition: ports held or not measured", 2 * len(ports), len(set(ports.values()))),
             "first stages: " + ", ".join(first_names),
             "blocked by test_mode: " + ", ".join(sorted({cells[node]["name"] for node in nodes_of(held)})),
             "other tie cells: " + ", ".join(sorted({re.sub(r"\[\d+\]", "[*]", cells[node]["name"])
                                                     for node in nodes_of(other_tied)}))]
    return lines


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="flat gate-level netlist of the block")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="cell and SRAM Liberty files")
    parser.add_argument("--sram-cell", default="fakeram_256x64")
    parser.add_argument("--srams", type=int,
                        help="map SRAMs that the netlist must hold (default: one per bit of the port ch_strobe)")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    parser.add_argument("--exclude", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])
    parser.add_argument("--test-mode", default="test_mode", help="port held at 1 through every test")
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "ring_rst_n"])
    parser.add_argument("--static", nargs="+", default=["scan_en", "test_mode"],
                        help="ports that launch no transition in capture")
    parser.add_argument("--scan-pins", nargs="+", default=["SE", "SI"], help="scan enable first")
    parser.add_argument("--scan-ports", nargs="+", default=["scan_in*", "scan_out*"])
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--damage", choices=["none", "sram_as_flop", "drop_sram", "unparsed", "unclocked"],
                        default="none")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    library = read_liberty(args.liberty)
    if args.sram_cell not in library:
        fail(f"no Liberty cell {args.sram_cell}")
    text = damaged(args.netlist.read_text(), args.damage, args.sram_cell, library, args.scan_pins[0])
    netlist = Netlist(text)
    cells, drivers, loads, port_in, port_out = build(netlist, library, args.sram_cell, args.exclude, args.damage)

    sram_nodes = [node for node, cell in enumerate(cells) if cell["cell"] == args.sram_cell]
    if args.srams is None:
        if "ch_strobe" not in netlist.ranges:
            fail("no port ch_strobe in the netlist to count the channels by")
        args.srams = len(netlist.ranges["ch_strobe"])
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
    shadow = set()
    for node in counted:
        cell = cells[node]
        if cell["kind"] == "flop":
            for pin, net in cell["input_pins"]:
                mask = 1 if net in port_in else 0
                for driver in drivers.get(net, []):
                    kind = cells[driver]["kind"]
                    mask |= 1 if kind == "flop" else srams[driver] if kind == "sram" else backward[driver]
                if sram_only(mask):
                    rows[row_of(sram_only(mask))][3] += 2
                    shadow.add((node, pin))
            continue
        hidden = sram_only(forward[node])
        blind = sram_only(backward[node])
        if hidden:
            rows[row_of(hidden)][0] += 1
            rows[row_of(hidden)][1] += 2 * cell["pins"]
        if blind:
            rows[row_of(blind)][2] += 1
            rows[row_of(blind)][3] += 2 * cell["pins"]
        if hidden or blind:
            shadow.update((node, pin) for pin, net in cell["input_pins"] + cell["output_pins"])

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
    lines += other_classes(args, library, cells, drivers, port_in, port_out, srams, order, counted, shadow, sites,
                           total_sites)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
