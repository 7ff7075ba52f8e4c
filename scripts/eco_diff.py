#!/usr/bin/env python3
"""Functional difference of a new synthesized netlist to a routed netlist.

Both netlists are simulated bit-parallel from the same random register
states, port values and macro outputs. Registers, macros and ports pair by
name. Every register input, clock-gate enable, macro input and output port
whose value differs is an endpoint of the change. For each such endpoint the
new netlist's fan-in cone is walked back until it meets a net of the routed
netlist with the same value in every pattern; only the gates above those nets
are new. Gates of the routed netlist that then drive nothing are removed. The
result is a Tcl file of cell and connection edits that the ECO stage applies.

A match rests on simulation alone. The equivalence check of the ECO netlist
against the new synthesized netlist is what proves the patch.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

PATTERN_BITS = 4096
# Each round draws every free value as the AND or OR of some random words,
# so rare values of wide gates also occur: (operator, words, seed).
ROUNDS = [("and", 1, 11), ("and", 1, 12), ("and", 2, 13), ("or", 2, 14), ("and", 4, 15), ("or", 4, 16)]
# A change behind a rare condition (a field equal to a register and a state
# code at once) can hide from these. More rounds with biased values are then
# drawn, and a round is kept only if it shows an endpoint that differs and was
# not seen yet, up to this many draws.
EXTRA_ROUNDS = [(operator, words, 100 + seed) for seed in range(24)
                for operator, words in (("and", 2), ("and", 3), ("and", 4), ("or", 3))]
HELD_PORTS = {"scan_en": 0}
IGNORED_OUTPUTS = ("scan_out",)
INVERTER = "INVx1_ASAP7_75t_R"


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def groups(text, start, kind):
    """Yield (name, body) of each 'kind (name) { ... }' group from start."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]
        position = index


def to_python(expression):
    """Liberty boolean expression to a Python expression on ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|1|0", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M^{primary()})"
        elif token == "(":
            value = f"({disjunction()})"
            if take() != ")":
                raise ValueError(expression)
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() == "*":
                take()
            value = f"({value}&{primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value}^{conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() == "+":
            take()
            value = f"({value}|{exclusive()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read Liberty function {expression!r}")
    return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}        # pin -> compiled function or None (boundary)
        self.state = None        # (variable, inverted_variable, data_pin, data_inverted)
        self.clock_gate = False
        self.enable_pins = []


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        library = next(groups(text, 0, "library"))[1]
        # Bus pins (a macro's data and address) are read bit by bit.
        ranges = {}
        for name, body in groups(library, 0, "type"):
            bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
            bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
            if bit_from and bit_to:
                ranges[name] = (int(bit_from.group(1)), int(bit_to.group(1)))
        for name, body in groups(library, 0, "cell"):
            cell = Cell(name)
            cell.clock_gate = "clock_gating_integrated_cell" in body
            functions = {}
            for bus, bus_body in groups(body, 0, "bus"):
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                if not bus_type or bus_type.group(1) not in ranges or not direction:
                    raise SystemExit(f"eco_diff: cannot read bus {bus} of {name}")
                high, low = ranges[bus_type.group(1)]
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    if direction.group(1) == "input":
                        cell.inputs.append(f"{bus}[{index}]")
                    else:
                        functions[f"{bus}[{index}]"] = None
            for pin, pin_body in groups(body, 0, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    cell.inputs.append(pin)
                    if "clock_gate_enable_pin" in pin_body or "clock_gate_test_pin" in pin_body:
                        cell.enable_pins.append(pin)
                elif direction == "output":
                    functions[pin] = function.group(1) if function else None
            for header, ff_body in groups(body, 0, "ff"):
                variable, inverted = [part.strip() for part in header.split(",")]
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
                cell.state = (variable, inverted, next_state)
            for pin, function in functions.items():
                if function is None or cell.clock_gate or cell.state is not None:
                    cell.outputs[pin] = None
                else:
                    cell.outputs[pin] = compile(to_python(function), f"{name}.{pin}", "eval")
            cells[name] = cell
    return cells


# NETLIST
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise SystemExit(f"eco_diff: no module in {path}")
        self.top = module.group(1)
        self.header = f"module {module.group(1)} ({module.group(2)});"
        self.declarations = []
        self.vectors = set()
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        self.instances = {}   # name -> (cell, {pin: net})
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                self.declarations.append(statement)
                names = [clean(part) for part in re.split(r",(?![^\[]*\])", declaration.group(5)) if part.strip()]
                if declaration.group(2):
                    self.vectors.update(names)
                bits = []
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        step = -1 if high >= low else 1
                        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                    else:
                        bits.append(name)
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
                elif kind == "inout":
                    raise SystemExit(f"eco_diff: inout port in {path}")
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                self.instances[f"assign {clean(match.group(1))}"] = ("assign", {"Y": clean(match.group(1)),
                                                                           "A": clean(match.group(2))})
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_diff: cannot read statement in {path}: {statement[:80]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    # A concatenation on a bus pin, most significant bit first.
                    bits = [clean(part) for part in net.strip("{} \n").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.instances[clean(match.group(2))] = (match.group(1), pins)


def constant(net):
    match = re.fullmatch(r"1'b([01])", net)
    return int(match.group(1)) if match else None


# SIMULATION
class Simulation:
    """Values of every net of one netlist for one set of patterns."""

    def __init__(self, netlist, cells, operator, words, seed, mask):
        self.netlist = netlist
        self.cells = cells
        self.mask = mask
        self.values = {}
        self.driver = {}
        self.seed = seed
        self.operator = operator
        self.words = words
        for name, (cell_name, pins) in netlist.instances.items():
            if cell_name == "assign":
                self.driver[pins["Y"]] = (name, "Y")
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit(f"eco_diff: no Liberty cell {cell_name} for {name}")
            for pin in cell.outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    def random_word(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        word = generator.getrandbits(PATTERN_BITS)
        for _ in range(self.words - 1):
            if self.operator == "and":
                word &= generator.getrandbits(PATTERN_BITS)
            else:
                word |= generator.getrandbits(PATTERN_BITS)
        # The comparison's witnesses go into the low bits, each several
        # times with other random values around it.
        for bit, value in WITNESS_BITS.get(key, ()):
            if value:
                word |= 1 << bit
            else:
                word &= ~(1 << bit)
        return word

    def register_state(self, instance, cell):
        # The state variable follows the stored data value, which pairs
        # registers of different flavors (Q or QN, scan or plain).
        stored = self.random_word(f"register:{instance}")
        variable, inverted, next_state = cell.state
        first = (self.mask ^ stored) if DATA_INVERTED[cell.name] else stored
        return {variable: first, inverted: self.mask ^ first}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                self.values[current] = self.mask if fixed else 0
                stack.pop()
                continue
            if current in self.driver:
                instance, pin = self.driver[current]
                cell_name, pins = self.netlist.instances[instance]
                if cell_name == "assign":
                    source = pins["A"]
                    if source not in self.values and constant(source) is None:
                        stack.append(source)
                        continue
                    self.values[current] = self.values.get(source, self.mask if constant(source) else 0)
                    stack.pop()
                    continue
                cell = self.cells[cell_name]
                if cell.outputs[pin] is None:
                    self.values[current] = self.boundary(instance, cell, pin)
                    stack.pop()
                    continue
                missing = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.values
                           and constant(pins[p]) is None]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {p: self.values.get(pins[p], 0) if constant(pins[p]) is None
                          else (self.mask if constant(pins[p]) else 0) for p in cell.inputs if p in pins}
                for p in cell.inputs:
                    inputs.setdefault(p, 0)
                self.values[current] = eval(cell.outputs[pin], {"M": self.mask, "v": inputs}) & self.mask
                stack.pop()
                continue
            if current in HELD_PORTS:
                self.values[current] = self.mask if HELD_PORTS[current] else 0
            elif current in self.netlist.inputs:
                self.values[current] = self.random_word(f"port:{current}")
            else:
                self.values[current] = self.random_word(f"undriven:{current}")
            stack.pop()
        return self.values[net]

    def boundary(self, instance, cell, pin):
        if cell.state is not None:
            state = self.register_state(instance, cell)
            return eval(FLOP_OUTPUTS[cell.name][pin], {"M": self.mask, "v": state}) & self.mask
        return self.random_word(f"macro:{instance}.{pin}")


FLOP_OUTPUTS = {}
DATA_INVERTED = {}
WITNESS_BITS = defaultdict(list)
WITNESS_COPIES = 16


def endpoints(netlist, cells):
    """Endpoint key -> (instance, pin, net)."""
    points = {}
    for name, (cell_name, pins) in netlist.instances.items():
        if cell_name == "assign":
            continue
        cell = cells[cell_name]
        if cell.state is not None:
            if "D" in pins:
                points[f"register {name}"] = (name, "D", pins["D"])
        elif cell.clock_gate:
            for pin in cell.enable_pins:
                if pin in pins:
                    points[f"gate {name}.{pin}"] = (name, pin, pins[pin])
        elif all(function is None for function in cell.outputs.values()) and cell.outputs:
            for pin in cell.inputs:
                if pin in pins:
                    points[f"macro {name}.{pin}"] = (name, pin, pins[pin])
    for port in netlist.outputs:
        if not port.startswith(IGNORED_OUTPUTS):
            points[f"port {port}"] = (None, None, port)
    return points


# PLACEMENT OF THE START
def read_locations(path):
    locations = {}
    units = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                   int(match.group(3)) / units)
    return locations


# PATCHED NETLIST
def verilog_name(name, vectors):
    """A net or instance name as Verilog writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or re.fullmatch(r"1'b[01]", name):
        return name
    bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if bit and bit.group(1) in vectors:
        return f"{verilog_name(bit.group(1), vectors)}[{bit.group(2)}]"
    return f"\\{name} "


def write_netlist(path, start, patched, new_nets, clocks):
    """The start's header and declarations with every instance of the patch.

    A new register takes the clock, scan enable and scan input nets of its
    first clock peer here. The ECO stage picks the nearest peer's leaf net,
    which carries the same clock, and stitches the chain; the scan input is
    not read with the scan enable held low.
    """
    lines = [start.header]
    # An escaped name ends at white space, so a statement that ends on one
    # gets a space before its semicolon.
    for statement in start.declarations:
        space = " " if statement.split()[-1].startswith("\\") else ""
        lines.append(f"  {statement}{space};")
    lines.extend(f"  wire {verilog_name(net, start.vectors)} ;" for net in new_nets)
    for name, (cell_name, pins) in patched.instances.items():
        if cell_name == "assign":
            lines.append(f"  assign {verilog_name(pins['Y'], start.vectors)} = {verilog_name(pins['A'], start.vectors)} ;")
            continue
        pins = dict(pins)
        if name in clocks:
            pins.update(clocks[name])
        buses = defaultdict(dict)
        scalars = []
        for pin, net in pins.items():
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit:
                buses[bit.group(1)][int(bit.group(2))] = net
            else:
                scalars.append(f".{pin}({verilog_name(net, start.vectors)})")
        for bus, bits in buses.items():
            nets = ", ".join(verilog_name(bits[index], start.vectors) for index in sorted(bits, reverse=True))
            scalars.append(f".{bus}({{{nets}}})")
        lines.append(f"  {cell_name} {verilog_name(name, start.vectors)} ({', '.join(scalars)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the start")
    parser.add_argument("--start-def", required=True, help="routed DEF of the start, for cell places")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--compare", required=True,
                        help="points that differ and their witnesses, from the equivalence comparison")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--witnesses", nargs="*", default=[],
                        help="more points and witnesses, from checks of earlier patches")
    parser.add_argument("--patched", help="the start with the edits made, as a netlist for the equivalence check")
    parser.add_argument("--through-input-buffers", action="store_true",
                        help="a new gate reads an input port through the start's one buffer on it")
    parser.add_argument("--own-cones", action="store_true",
                        help="no net is replaced; every changed endpoint takes its own new cone")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    for cell in cells.values():
        if cell.state is not None:
            FLOP_OUTPUTS[cell.name] = {}
            probe = {"D": 0, "SE": 0, "SI": 0}
            DATA_INVERTED[cell.name] = eval(compile(to_python(cell.state[2]), "ns", "eval"),
                                            {"M": 1, "v": probe}) == 1
    for path in args.liberty:
        with open_text(path) as handle:
            text = handle.read()
        for name, body in groups(text, 0, "cell"):
            if name in FLOP_OUTPUTS:
                for pin, pin_body in groups(body, 0, "pin"):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        FLOP_OUTPUTS[name][pin] = compile(to_python(function.group(1)), "q", "eval")

    with open(args.compare) as handle:
        comparison = json.load(handle)
    # An endpoint that the check of an earlier patch found wrong takes its
    # own new cone, since the patterns could not tell the right replacement
    # net from a wrong one behind it.
    witnesses = list(comparison["patterns"])
    forced = set()
    for path in args.witnesses:
        with open(path) as handle:
            earlier = json.load(handle)
        witnesses.extend(earlier["patterns"])
        forced.update(earlier["changed"])
    # Each witness goes in several times, and at least half the patterns
    # stay free.
    copies = min(WITNESS_COPIES, PATTERN_BITS // (2 * max(1, len(witnesses))))
    if copies < 1:
        sys.exit(f"eco_diff: {len(witnesses)} witnesses do not fit in {PATTERN_BITS} patterns")
    for copy in range(copies):
        for index, witness in enumerate(witnesses):
            for key, value in witness.items():
                WITNESS_BITS[key].append((copy * len(witnesses) + index, value))

    start = Netlist(args.start)
    new = Netlist(args.new)
    # An earlier ECO on the start may have used the same prefix.
    start_names = set(start.instances)
    for cell_name, pins in start.instances.values():
        start_names.update(pins.values())
    taken = sorted(name for name in start_names if name.startswith(f"{args.prefix}_"))
    if taken:
        sys.exit(f"eco_diff: the start already has names with the prefix {args.prefix}_, such as {taken[:3]}")
    start_points = endpoints(start, cells)
    new_points = endpoints(new, cells)
    report = []

    # Registers that only the new netlist has are added with their names.
    # Every other endpoint pairs by name.
    only_start = sorted(set(start_points) - set(new_points))
    only_new = sorted(set(new_points) - set(start_points))
    added_registers = {key.split(" ", 1)[1] for key in only_new if key.startswith("register ")}
    unpaired = only_start + [key for key in only_new if not key.startswith("register ")]
    if unpaired:
        for key in unpaired[:20]:
            print(f"eco_diff: endpoint without a partner: {key}")
        sys.exit("eco_diff: the two netlists do not pair register by register; no patch written")

    # SIMULATION OF BOTH NETLISTS
    mask = (1 << PATTERN_BITS) - 1
    start_runs = [Simulation(start, cells, *round_, mask) for round_ in ROUNDS]
    new_runs = [Simulation(new, cells, *round_, mask) for round_ in ROUNDS]

    def signature(runs, net):
        return tuple(run.value(net) for run in runs)

    # The comparison counts the endpoints that changed and lists some. The
    # simulation must see each listed one differ, with its witness, and a
    # difference that it sees is a fact, so the endpoints that it sees must
    # reach the count exactly.
    listed = sorted(comparison["changed"])
    unknown = [key for key in listed if key not in new_points]
    if unknown:
        sys.exit(f"eco_diff: the comparison names endpoints that the netlists lack: {unknown[:5]}")
    def differing():
        found = []
        for key in sorted(new_points):
            if key in only_new or \
                    signature(new_runs, new_points[key][2]) != signature(start_runs, start_points[key][2]):
                found.append(key)
        return found

    changed = differing()
    extra = list(EXTRA_ROUNDS)
    while len(changed) < comparison["count"] and extra:
        round_ = extra.pop(0)
        start_runs.append(Simulation(start, cells, *round_, mask))
        new_runs.append(Simulation(new, cells, *round_, mask))
        more = differing()
        if len(more) > len(changed):
            ROUNDS.append(round_)
            changed = more
        else:
            start_runs.pop()
            new_runs.pop()
    report.append(f"pattern rounds: {len(ROUNDS)} of {len(ROUNDS) + len(extra)} drawn kept")
    report.append(f"endpoints compared: {len(new_points)}")
    report.append(f"endpoints changed: {comparison['count']} (by the comparison, {len(listed)} of them listed), "
                  f"{len(changed)} seen in simulation")
    for key in changed:
        report.append(f"  changed {key}")
    missed = sorted(set(listed) - set(changed))
    if missed:
        sys.exit(f"eco_diff: the simulation does not see listed differences such as {missed[:5]}")
    # The comparison's sweep names every endpoint that differs. One that the
    # search gave no witness for and the patterns never tell apart takes its
    # own new cone, as a wrongly patched one does.
    swept = set(comparison.get("swept", []))
    unseen = sorted(swept - set(changed))
    if len(changed) < comparison["count"] and set(changed) <= swept and len(changed) + len(unseen) == comparison["count"] \
            and all(key in new_points for key in unseen):
        report.append(f"endpoints named by the sweep and not seen in simulation: {len(unseen)}")
        for key in unseen:
            report.append(f"  changed {key}")
        changed = sorted(set(changed) | set(unseen))
        forced.update(unseen)
    if len(changed) != comparison["count"]:
        sys.exit(f"eco_diff: {len(changed)} endpoints differ in simulation, {comparison['count']} in the comparison")

    # NETS OF THE START BY VALUE
    # Every net of the start is simulated, so a new cone can end on any of
    # them. Constant values are left out: a pattern set rarely tells them
    # apart.
    for net in list(start_runs[0].driver):
        signature(start_runs, net)
    for net in start.inputs:
        signature(start_runs, net)
    clock_nets = set()
    for name, (cell_name, pins) in start.instances.items():
        if cell_name == "assign":
            continue
        cell = cells[cell_name]
        if cell.clock_gate:
            for pin, function in cell.outputs.items():
                if pin in pins:
                    clock_nets.add(pins[pin])
        if "CLK" in pins and (cell.state is not None or cell.clock_gate):
            clock_nets.add(pins["CLK"])
    by_value = defaultdict(list)
    for net in start_runs[0].values:
        if net in clock_nets or net.startswith("clknet"):
            continue
        values = signature(start_runs, net)
        if all(value == 0 for value in values) or all(value == mask for value in values):
            continue
        by_value[values].append(net)

    locations = read_locations(args.start_def)

    def place_of(instance):
        return locations.get(instance)

    # LOADS OF THE START
    loads = defaultdict(set)
    outputs_of = {}
    for name, (cell_name, pins) in start.instances.items():
        if cell_name == "assign":
            loads[pins["A"]].add((name, "A"))
            continue
        cell = cells[cell_name]
        for pin, net in pins.items():
            if pin in cell.outputs:
                outputs_of.setdefault(name, []).append(net)
            else:
                loads[net].add((name, pin))
    endpoint_keys = defaultdict(list)
    for key, (instance, pin, net) in start_points.items():
        endpoint_keys[(instance, pin) if instance else ("port", net)].append(key)
    start_driver = start_runs[0].driver

    def is_gate(net):
        driver = start_driver.get(net)
        if driver is None:
            return False
        cell_name = start.instances[driver[0]][0]
        return cell_name != "assign" and cells[cell_name].outputs[driver[1]] is not None

    def fanout_cone(net):
        """Nets driven through gates from net, and the endpoint keys reached."""
        nets = {net}
        keys = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in start.outputs:
                keys.update(endpoint_keys.get(("port", current), []))
            for instance, pin in loads[current]:
                keys.update(endpoint_keys.get((instance, pin), []))
                cell_name = start.instances[instance][0]
                if cell_name == "assign":
                    outputs = [start.instances[instance][1]["Y"]]
                else:
                    cell = cells[cell_name]
                    if cell.state is not None or cell.clock_gate or \
                            any(function is None for function in cell.outputs.values()):
                        continue
                    outputs = outputs_of.get(instance, [])
                for output in outputs:
                    if output not in nets:
                        nets.add(output)
                        queue.append(output)
        return nets, keys

    def fanin_gates(nets):
        found = set()
        queue = list(nets)
        while queue:
            current = queue.pop()
            if current in found or not is_gate(current):
                continue
            found.add(current)
            instance, _ = start_driver[current]
            cell_name, pins = start.instances[instance]
            for pin in cells[cell_name].inputs:
                if pin in pins:
                    queue.append(pins[pin])
        return found

    def evaluate(run_index, overrides, cone):
        """Values of the nets in cone with the given nets forced."""
        run = start_runs[run_index]
        memo = dict(overrides)

        def value(net):
            if net in memo:
                return memo[net]
            if net not in cone:
                return run.value(net)
            instance, pin = start_driver[net]
            cell_name, pins = start.instances[instance]
            if cell_name == "assign":
                result = value(pins["A"])
            else:
                cell = cells[cell_name]
                inputs = {}
                for input_pin in cell.inputs:
                    fixed = constant(pins[input_pin]) if input_pin in pins else 0
                    if input_pin not in pins:
                        inputs[input_pin] = 0
                    elif fixed is not None:
                        inputs[input_pin] = mask if fixed else 0
                    else:
                        inputs[input_pin] = value(pins[input_pin])
                result = eval(cell.outputs[pin], {"M": mask, "v": inputs}) & mask
            memo[net] = result
            return result
        return value

    new_endpoint_values = {key: signature(new_runs, new_points[key][2]) for key in new_points}

    def endpoint_value(key, evaluators):
        instance, pin, net = start_points[key]
        return tuple(evaluator(net) for evaluator in evaluators)

    # RECTIFICATION
    # A net of the start is replaced whole where one net can make every
    # endpoint behind it agree with the new netlist. Forcing the net to 0 and
    # to 1 gives, pattern by pattern, the value that it needs, or that either
    # serves. A net of the start or of the new netlist with that value, or its
    # complement, then takes its loads. Nets are tried from the one behind
    # most differing endpoints, and a net of the start is preferred, then the
    # new net that needs the fewest new gates.
    units = tuple(sorted({key.split()[1].split(".")[0] + "." for key in changed}))
    new_nets_of_unit = [net for net in new_runs[0].driver
                        if net.startswith(units) and net not in clock_nets]
    start_nets_of_unit = [net for net in start_runs[0].values
                          if net in start_driver and not net.startswith("clknet") and net not in clock_nets]

    substitutions = {}          # start net -> (source, from the new netlist, inverted)
    overrides = [dict() for _ in ROUNDS]
    dirty = set()
    wrong = set(changed) - set(only_new) - forced
    candidates = sorted(fanin_gates([start_points[key][2] for key in changed if key in start_points]))
    cones = {net: fanout_cone(net) for net in candidates}
    candidates.sort(key=lambda net: (-len(cones[net][1] & wrong), len(cones[net][1]), net))

    def agreement(net, values, cone_nets, cone_keys):
        trial = [dict(overrides[index], **{net: values[index]}) for index in range(len(ROUNDS))]
        evaluators = [evaluate(index, trial[index], cone_nets | dirty) for index in range(len(ROUNDS))]
        agree = [mask] * len(ROUNDS)
        for key in cone_keys:
            values_now = endpoint_value(key, evaluators)
            for index in range(len(ROUNDS)):
                agree[index] &= mask ^ (values_now[index] ^ new_endpoint_values[key][index])
        return agree, trial

    def gate_cost(net, seen, limit=40):
        if net in seen or len(seen) > limit:
            return 0
        seen.add(net)
        if constant(net) is not None or net in new.inputs:
            return 0
        if any(candidate not in dirty for candidate in by_value.get(signature(new_runs, net), [])):
            return 0
        if net not in new_runs[0].driver:
            return limit
        instance, pin = new_runs[0].driver[net]
        cell_name, pins = new.instances[instance]
        if cell_name == "assign" or cells[cell_name].outputs.get(pin) is None:
            return limit
        return 1 + sum(gate_cost(pins[p], seen, limit) for p in cells[cell_name].inputs if p in pins)

    for net in ([] if args.own_cones else candidates):
        cone_nets, cone_keys = cones[net]
        if not cone_keys & wrong:
            continue
        ok_low, _ = agreement(net, [0] * len(ROUNDS), cone_nets, cone_keys)
        ok_high, _ = agreement(net, [mask] * len(ROUNDS), cone_nets, cone_keys)
        if any((low | high) != mask for low, high in zip(ok_low, ok_high)):
            continue
        care = [low ^ high for low, high in zip(ok_low, ok_high)]
        needed = [high & bits for high, bits in zip(ok_high, care)]
        if needed == [old & bits for old, bits in zip(signature(start_runs, net), care)]:
            continue
        options = []
        for source, from_new in [(other, False) for other in start_nets_of_unit] + \
                                [(other, True) for other in new_nets_of_unit]:
            if not from_new and (source in cone_nets or source in dirty):
                continue
            values = signature(new_runs if from_new else start_runs, source)
            for inverted in (False, True):
                shown = [value ^ mask for value in values] if inverted else values
                if all((value ^ want) & bits == 0 for value, want, bits in zip(shown, needed, care)):
                    cost = (gate_cost(source, set()) if from_new else 0) + (1 if inverted else 0)
                    options.append((cost, from_new, inverted, source, shown))
        if not options:
            continue
        cost, from_new, inverted, source, shown = min(options)
        agree, trial = agreement(net, shown, cone_nets, cone_keys)
        if agree != [mask] * len(ROUNDS):
            continue
        substitutions[net] = (source, from_new, inverted)
        overrides = trial
        dirty |= cone_nets
        wrong -= cone_keys
        if not wrong:
            break
    report.append(f"nets replaced: {len(substitutions)}")
    for net, (source, from_new, inverted) in sorted(substitutions.items()):
        side = "new netlist" if from_new else "start"
        report.append(f"  {net} takes {'the complement of ' if inverted else ''}{source} ({side})")
    wrong |= forced & set(changed)
    report.append(f"endpoints left to their own new cones: {len(wrong)} ({len(forced & set(changed))} found wrong "
                  f"in the check of an earlier patch)")

    # PATCH
    new_driver = new_runs[0].driver
    realized = {}
    new_instances = []
    new_nets = []
    counter = [0]

    def realize(net, near):
        if net in realized:
            return realized[net]
        fixed = constant(net)
        if fixed is not None:
            realized[net] = net
            return net
        values = signature(new_runs, net)
        candidates = [candidate for candidate in by_value.get(values, []) if candidate not in dirty]
        if net in new.inputs:
            candidates = [net]
            # A port whose only load in the start is a buffer keeps it as
            # its only load, so the port still meets no logic directly.
            port_loads = sorted(loads.get(net, ()))
            if args.through_input_buffers and len(port_loads) == 1:
                instance, _ = port_loads[0]
                if start.instances[instance][0].startswith("BUF") and outputs_of.get(instance):
                    candidates = [outputs_of[instance][0]]
        if candidates:
            def distance(candidate):
                driver = start_runs[0].driver.get(candidate)
                place = place_of(driver[0]) if driver else None
                if place is None or near is None:
                    return 1e9
                return abs(place[0] - near[0]) + abs(place[1] - near[1])
            choice = min(candidates, key=lambda candidate: (distance(candidate), candidate))
            realized[net] = choice
            return choice
        if net not in new_driver:
            raise SystemExit(f"eco_diff: net {net} of the new netlist has no driver and no match")
        instance, pin = new_driver[net]
        cell_name, pins = new.instances[instance]
        cell = cells.get(cell_name)
        if instance in added_registers:
            return realize_register(instance, net, pin)
        if cell_name == "assign" or cell is None or cell.outputs.get(pin) is None:
            raise SystemExit(f"eco_diff: {net} comes from {instance} ({cell_name}), which has no match in the start")
        counter[0] += 1
        name = f"{args.prefix}_{counter[0]}"
        output_net = f"{args.prefix}_net_{counter[0]}"
        realized[net] = output_net
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = realize(pins[input_pin], near)
        connections[pin] = output_net
        new_instances.append((name, cell_name, connections, instance))
        new_nets.append(output_net)
        return output_net

    # A new register keeps its name from synthesis and becomes the scan twin
    # that the flow puts in place of its cell. The ECO stage clocks it from
    # the leaf net of the nearest register that shares its clock in the new
    # netlist (its clock peers) and stitches it into a scan chain.
    new_registers = []

    def scan_twin(cell_name):
        match = re.fullmatch(r"DFF([HL])QN?x(\d+)_ASAP7_75t_(\w+)", cell_name)
        if not match or f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}" not in cells:
            raise SystemExit(f"eco_diff: register cell {cell_name} has no scan twin")
        return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"

    def realize_register(instance, net, pin):
        cell_name, pins = new.instances[instance]
        if pin != "QN" or set(pins) - {"CLK", "D", "QN"}:
            raise SystemExit(f"eco_diff: new register {instance} ({cell_name}) is not a plain flop read at QN")
        counter[0] += 1
        output_net = f"{args.prefix}_net_{counter[0]}"
        realized[net] = output_net
        peers = sorted(name for name, (other_cell, other_pins) in new.instances.items()
                       if name not in added_registers and other_cell != "assign"
                       and cells[other_cell].state is not None and other_pins.get("CLK") == pins["CLK"])
        if not peers:
            raise SystemExit(f"eco_diff: no register of the start shares the clock of {instance}")
        register = (instance, scan_twin(cell_name), {"QN": output_net}, peers)
        new_registers.append(register)
        new_nets.append(output_net)
        register[2]["D"] = realize(pins["D"], place_of(peers[0]))
        return output_net

    for key in sorted(only_new):
        instance = key.split(" ", 1)[1]
        realize(new.instances[instance][1]["QN"], None)

    reconnections = []
    inverters = {}
    for net, (source, from_new, inverted) in sorted(substitutions.items()):
        driver = start_driver[net]
        near = place_of(driver[0])
        target = realize(source, near) if from_new else source
        if inverted:
            if target not in inverters:
                counter[0] += 1
                name = f"{args.prefix}_{counter[0]}"
                output_net = f"{args.prefix}_net_{counter[0]}"
                new_instances.append((name, INVERTER, {"A": target, "Y": output_net}, f"complement of {source}"))
                new_nets.append(output_net)
                inverters[target] = output_net
            target = inverters[target]
        for instance, pin in sorted(loads[net]):
            reconnections.append((instance, pin, net, target))
        if net in start.outputs:
            raise SystemExit(f"eco_diff: {net} is an output port; ports are not patched")
    for key in sorted(wrong):
        instance, pin, start_net = start_points[key]
        new_net = new_points[key][2]
        near = place_of(instance) if instance else None
        target = realize(new_net, near)
        if instance is None:
            raise SystemExit(f"eco_diff: output port {start_net} changed; ports are not patched")
        reconnections.append((instance, pin, start_net, target))

    # DEAD CELLS OF THE START
    # New gates and registers count as loads, since they may use nets of the
    # start.
    for name, cell_name, connections, source in new_instances:
        for pin, net in connections.items():
            if pin in cells[cell_name].inputs:
                loads[net].add((name, pin))
    for name, cell_name, connections, peers in new_registers:
        loads[connections["D"]].add((name, "D"))
    for instance, pin, start_net, target in reconnections:
        loads[target].add((instance, pin))
        loads[start_net].discard((instance, pin))
    removed = []
    queue = [start_net for _, _, start_net, _ in reconnections]
    removable = set()
    while queue:
        net = queue.pop()
        if loads[net] or net in start.outputs or net not in start_runs[0].driver:
            continue
        instance, pin = start_runs[0].driver[net]
        cell_name, pins = start.instances[instance]
        cell = cells.get(cell_name)
        if instance in removable or cell is None or cell.state is not None or cell.clock_gate:
            continue
        if any(function is None for function in cell.outputs.values()):
            continue
        if any(loads[output] or output in start.outputs for output in outputs_of.get(instance, [])):
            continue
        removable.add(instance)
        removed.append(instance)
        for input_pin, input_net in pins.items():
            if input_pin in cell.inputs:
                loads[input_net].discard((instance, input_pin))
                queue.append(input_net)

    # A gate that is removed needs none of its pins moved.
    reconnections = [edit for edit in reconnections if edit[0] not in removable]

    # CHECK OF THE PATCHED NETLIST
    # The start with every edit made is simulated on the same patterns; each
    # endpoint must now agree with the new netlist.
    class Patched:
        pass
    patched = Patched()
    patched.inputs = start.inputs
    patched.outputs = start.outputs
    patched.instances = {name: (cell_name, dict(pins)) for name, (cell_name, pins) in start.instances.items()
                         if name not in removable}
    for instance, pin, start_net, target in reconnections:
        patched.instances[instance][1][pin] = target
    for name, cell_name, connections, source in new_instances:
        patched.instances[name] = (cell_name, dict(connections))
    for name, cell_name, connections, peers in new_registers:
        patched.instances[name] = (cell_name, dict(connections))
    patched_runs = [Simulation(patched, cells, *round_, mask) for round_ in ROUNDS]
    disagree = []
    for key, (instance, pin, net) in list(start_points.items()) + [(key, new_points[key]) for key in only_new]:
        if instance is not None:
            net = patched.instances[instance][1][pin]
        if signature(patched_runs, net) != new_endpoint_values[key]:
            disagree.append(key)
    if disagree:
        sys.exit(f"eco_diff: the patched start still differs at {len(disagree)} endpoints, such as {disagree[:3]}")
    report.append("patched start: every endpoint agrees with the new netlist in simulation")
    if args.patched:
        clocks = {name: {pin: start.instances[peers[0]][1][pin] for pin in ("CLK", "SE", "SI")}
                  for name, cell_name, connections, peers in new_registers}
        write_netlist(args.patched, start, patched, new_nets, clocks)

    # EDITS
    report.append(f"cells added: {len(new_instances)}")
    for name, cell_name, connections, source in new_instances:
        report.append(f"  add {name} {cell_name} (from {source})")
    report.append(f"registers added: {len(new_registers)}")
    for name, cell_name, connections, peers in new_registers:
        report.append(f"  add {name} {cell_name} (clock peers: {len(peers)}, such as {peers[0]})")
    report.append(f"cells removed: {len(removed)}")
    for name in removed:
        report.append(f"  remove {name} {start.instances[name][0]}")
    report.append(f"connections changed: {len(reconnections)}")
    for instance, pin, start_net, target in reconnections:
        report.append(f"  {instance}/{pin}: {start_net} -> {target}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")

    def tcl(value):
        return "{" + value + "}"

    lines = [f"# Generated by scripts/eco_diff.py from {args.new} against {args.start}."]
    lines.append("set eco_new_nets {" + " ".join(tcl(net) for net in new_nets) + "}")
    lines.append("set eco_new_cells {")
    for name, cell_name, connections, source in new_instances:
        pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{name} {cell_name} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for instance, pin, start_net, target in reconnections:
        lines.append(f"    {{{tcl(instance)} {pin} {tcl(start_net)} {tcl(target)}}}")
    lines.append("}")
    lines.append("set eco_removed_cells {" + " ".join(tcl(name) for name in removed) + "}")
    lines.append("set eco_new_registers {")
    for name, cell_name, connections, peers in new_registers:
        pins = " ".join(f"{pin} {tcl(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{tcl(name)} {cell_name} {{{pins}}} {{{' '.join(tcl(peer) for peer in peers)}}}}}")
    lines.append("}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(report[:3]))
    print(f"eco_diff: {len(new_instances)} cells and {len(new_registers)} registers added, {len(removed)} removed, "
          f"{len(reconnections)} connections changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
