#!/usr/bin/env python3
# ============================================================================
# check_passthrough.py
# Two clk_pass stations on every receive data bit
# ============================================================================
"""Trace rxd_out[i] back to rxd_in[i] in a mapped netlist.

Exit status: 0 when every bit passes, 1 when a bit fails, 2 when the check
cannot run.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
from collections import Counter

MAX_LEAVES = 12
MAX_STATIONS = 8


class CannotRun(Exception):
    pass


# ============================================================================
# Liberty functions
# ============================================================================

class Expression:
    """Boolean expression of a Liberty function attribute."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CannotRun(f"cannot read Liberty function '{text}'")
        self.names = sorted(self.collect(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CannotRun("unbalanced Liberty function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise CannotRun(f"unexpected '{token}' in Liberty function")
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def collect(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        names = set()
        for child in node[1:]:
            names |= self.collect(child)
        return names

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.inverted_state = None
        self.clock = None
        self.next_state = None
        self.opaque = False

    @property
    def is_flop(self):
        return self.next_state is not None


def read_liberty(paths, wanted):
    """Pins, functions and flop groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[match.end():end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    if flop:
        cell.state, cell.inverted_state = flop.group(1), flop.group(2)
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", flop.group(3))
        following = re.search(r"next_state\s*:\s*\"([^\"]+)\"", flop.group(3))
        if not clocked or not following or re.search(r"\b(clear|preset)\s*:", flop.group(3)):
            cell.opaque = True
        else:
            cell.clock = Expression(clocked.group(1))
            cell.next_state = Expression(following.group(1))
    if re.search(r"\b(latch|statetable)\s*\(", body):
        cell.opaque = True

    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
        pin_body = body[match.end():end]
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
        direction = direction.group(1) if direction else ""
        if direction == "input":
            cell.inputs.append(match.group(1))
        elif direction == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
            cell.outputs[match.group(1)] = Expression(function.group(1)) if function else None
    return cell


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"cannot read the netlist near '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    """One flat module: ports, instances and bit-level connections."""

    def __init__(self, path, top):
        with open(path) as stream:
            self.tokens = tokenize(stream.read())
        self.position = 0
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}
        self.found = False
        while self.position < len(self.tokens):
            if self.tokens[self.position] == ("name", "module"):
                self.position += 1
                name = self.take()[1]
                if name == top:
                    self.read_module()
                    self.found = True
                else:
                    self.skip_module()
            else:
                self.position += 1
        if not self.found:
            raise CannotRun(f"module {top} not found in {path}")

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise CannotRun(f"expected '{value}' in the netlist, found '{token[1]}'")

    def skip_module(self):
        while self.take() != ("name", "endmodule"):
            pass

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def read_module(self):
        self.skip_statement()
        while True:
            kind, value = self.take()
            if (kind, value) == ("name", "endmodule"):
                return
            if value in ("input", "output", "inout", "wire", "reg", "tri"):
                self.read_declaration(value)
            elif value == "assign":
                self.read_assign()
            elif kind in ("name", "escaped"):
                self.read_instance(value)
            else:
                raise CannotRun(f"unexpected '{value}' in the netlist")

    def read_range(self):
        if self.tokens[self.position][1] != "[":
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def read_declaration(self, keyword):
        bit_range = self.read_range()
        while True:
            name = self.take()[1]
            self.ranges.setdefault(name, bit_range)
            if keyword in ("input", "output", "inout"):
                self.directions[name] = keyword
            separator = self.take()[1]
            if separator == ";":
                return

    def bits_of(self, name):
        if name not in self.ranges:
            raise CannotRun(f"net {name} is used but not declared")
        bit_range = self.ranges[name]
        if bit_range is None:
            return [name]
        msb, lsb = bit_range
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read_expression(self):
        """Bits of one expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.read_expression()
                separator = self.take()[1]
                if separator == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if self.tokens[self.position][1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.tokens[self.position][1] == ":":
                self.take()
                low = int(self.take()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{value}[{high}]"]
        return self.bits_of(value)

    def read_assign(self):
        target = self.read_expression()
        self.expect("=")
        source = self.read_expression()
        self.expect(";")
        if len(target) != len(source):
            raise CannotRun("assign with unequal widths in the netlist")
        for left, right in zip(target, source):
            self.aliases[left] = right

    def read_instance(self, cell_type):
        if self.tokens[self.position][1] == "#":
            raise CannotRun(f"instance of {cell_type} carries parameters")
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.tokens[self.position][1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin] = [] if self.tokens[self.position][1] == ")" else self.read_expression()
            self.expect(")")
            if self.tokens[self.position][1] == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((cell_type, name, pins))


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base != 2:
        digits = format(int(digits, base), "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"'{bit.lower()}" for bit in digits]


# ============================================================================
# Cones
# ============================================================================

class Design:
    def __init__(self, netlist, cells, held):
        self.cells = cells
        self.held = held
        self.driver = {}
        self.flop_pins = {}
        self.aliases = netlist.aliases
        self.ports = {name for name, direction in netlist.directions.items() if direction == "input"}
        self.port_bits = {bit for name in self.ports for bit in netlist.bits_of(name)}
        self.unknown_types = Counter()

        for cell_type, name, pins in netlist.instances:
            cell = cells.get(cell_type)
            if cell is None:
                # A partition or macro: whatever it touches is opaque.
                self.unknown_types[cell_type] += 1
                for bits in pins.values():
                    for bit in bits:
                        self.driver.setdefault(bit, ("opaque", name, cell_type))
                continue
            connection = {}
            for pin, bits in pins.items():
                if len(bits) > 1:
                    raise CannotRun(f"pin {name}/{pin} carries {len(bits)} bits")
                if bits:
                    connection[pin] = bits[0]
            for pin in cell.outputs:
                if pin in connection:
                    self.driver[connection[pin]] = ("cell", name, cell_type, pin, connection)
            if cell.is_flop:
                self.flop_pins[name] = (cell, connection)

    def resolve(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def source(self, bit):
        """What drives a bit: a constant, a port, a flop state or a cell."""
        bit = self.resolve(bit)
        if bit.startswith("'"):
            return ("const", bit[1:])
        base = bit.split("[")[0]
        if base in self.held:
            return ("const", str(self.held[base]))
        if bit in self.port_bits:
            return ("port", bit)
        entry = self.driver.get(bit)
        if entry is None:
            return ("undriven", bit)
        if entry[0] == "opaque":
            return ("opaque", entry[1], entry[2])
        _, name, cell_type, pin, connection = entry
        cell = self.cells[cell_type]
        if cell.opaque:
            return ("opaque", name, cell_type)
        if cell.is_flop:
            function = cell.outputs[pin]
            return ("flop", name, pin, function)
        return ("cell", name, cell_type, pin, connection)

    def cone(self, bit):
        """Leaves and combinational cells behind a bit."""
        leaves = []
        cells = []
        problems = []
        visited = set()

        def walk(net):
            net = self.resolve(net)
            if net in visited:
                return
            visited.add(net)
            found = self.source(net)
            kind = found[0]
            if kind == "const":
                if found[1] not in ("0", "1"):
                    problems.append(f"constant {found[1]} on {net}")
            elif kind == "port":
                leaves.append(("port", found[1]))
            elif kind == "flop":
                key = ("state", found[1])
                if key not in leaves:
                    leaves.append(key)
            elif kind == "cell":
                _, name, cell_type, pin, connection = found
                cells.append((name, cell_type))
                function = self.cells[cell_type].outputs[pin]
                if function is None:
                    problems.append(f"{cell_type} {name} has no function")
                    return
                for input_pin in function.names:
                    if input_pin not in connection:
                        problems.append(f"{name}/{input_pin} is unconnected")
                        continue
                    walk(connection[input_pin])
            elif kind == "opaque":
                problems.append(f"reaches {found[2]} {found[1]}")
            else:
                problems.append(f"{found[1]} is undriven")

        walk(bit)
        return leaves, cells, problems

    def value(self, net, assignment):
        found = self.source(net)
        kind = found[0]
        if kind == "const":
            return int(found[1])
        if kind == "port":
            return assignment[("port", found[1])]
        if kind == "flop":
            _, name, pin, function = found
            cell = self.flop_pins[name][0]
            state = assignment[("state", name)]
            return function.evaluate({cell.state: state, cell.inverted_state: 1 - state})
        _, name, cell_type, pin, connection = found
        function = self.cells[cell_type].outputs[pin]
        return function.evaluate({input_pin: self.value(connection[input_pin], assignment)
                                  for input_pin in function.names})

    def table(self, leaves, evaluate):
        """Truth table over the leaves, and the leaves that matter."""
        if len(leaves) > MAX_LEAVES:
            return None, None
        rows = {}
        for values in itertools.product((0, 1), repeat=len(leaves)):
            rows[values] = evaluate(dict(zip(leaves, values)))
        support = []
        for index, leaf in enumerate(leaves):
            for values, result in rows.items():
                flipped = values[:index] + (1 - values[index],) + values[index + 1:]
                if rows[flipped] != result:
                    support.append(leaf)
                    break
        return rows, support

    def function_of(self, bit):
        leaves, cells, problems = self.cone(bit)
        if problems:
            return None, cells, problems
        rows, support = self.table(leaves, lambda assignment: self.value(bit, assignment))
        if rows is None:
            return None, cells, [f"cone of {len(leaves)} leaves"]
        return (leaves, rows, support), cells, []

    def next_state_of(self, flop):
        """Function of the state a flop loads, over the leaves behind its pins."""
        cell, connection = self.flop_pins[flop]
        leaves, cells, problems = [], [], []
        for pin in cell.next_state.names:
            if pin not in connection:
                problems.append(f"{flop}/{pin} is unconnected")
                continue
            pin_leaves, pin_cells, pin_problems = self.cone(connection[pin])
            leaves += [leaf for leaf in pin_leaves if leaf not in leaves]
            cells += pin_cells
            problems += pin_problems
        if problems:
            return None, cells, problems

        def evaluate(assignment):
            return cell.next_state.evaluate({pin: self.value(connection[pin], assignment)
                                             for pin in cell.next_state.names})

        rows, support = self.table(leaves, evaluate)
        if rows is None:
            return None, cells, [f"cone of {len(leaves)} leaves"]
        return (leaves, rows, support), cells, []

    def clock_of(self, flop):
        cell, connection = self.flop_pins[flop]
        leaves, cells, problems = [], [], []
        for pin in cell.clock.names:
            if pin not in connection:
                return None, [f"{flop}/{pin} is unconnected"]
            pin_leaves, pin_cells, pin_problems = self.cone(connection[pin])
            leaves += [leaf for leaf in pin_leaves if leaf not in leaves]
            problems += pin_problems
        if problems:
            return None, problems

        def evaluate(assignment):
            return cell.clock.evaluate({pin: self.value(connection[pin], assignment)
                                        for pin in cell.clock.names})

        rows, support = self.table(leaves, evaluate)
        if rows is None or len(support) != 1 or support[0][0] != "port":
            return None, ["clock is not a single port"]
        index = leaves.index(support[0])
        rising = all(result == values[index] for values, result in rows.items())
        return (support[0][1], rising), []


def polarity(function, leaf):
    """0 when a function equals one leaf, 1 when it is its inverse, else None."""
    leaves, rows, support = function
    if support != [leaf]:
        return None
    index = leaves.index(leaf)
    for inverted in (0, 1):
        if all(result == values[index] ^ inverted for values, result in rows.items()):
            return inverted
    return None


def gated_polarity(function, data, reset, reset_inverted, state_inverted):
    """Polarity of the data leaf when a function is data AND reset, else None.

    A flop state may hold its data inverted (the kit's DFFHQN stores !D), so
    every term carries a polarity.
    """
    leaves, rows, support = function
    if sorted(support) != sorted([data, reset]):
        return None
    data_index = leaves.index(data)
    reset_index = leaves.index(reset)
    for data_inverted in (0, 1):
        if all(result == state_inverted ^ ((values[data_index] ^ data_inverted)
                                           & (values[reset_index] ^ reset_inverted))
               for values, result in rows.items()):
            return data_inverted
    return None


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default="build/tme_top/1_synth.v")
    parser.add_argument("--top", default="tme_top")
    parser.add_argument("--width", type=int, default=1088)
    parser.add_argument("--stations", type=int, default=2)
    parser.add_argument("--clock", default="clk_pass")
    parser.add_argument("--reset", default="rst_pass_n")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    try:
        failures = check(arguments)
    except CannotRun as problem:
        print(f"PASSTHROUGH CANNOT RUN: {problem}")
        return 2
    return 1 if failures else 0


def check(arguments):
    if not os.path.isfile(arguments.netlist) or os.path.getsize(arguments.netlist) == 0:
        raise CannotRun(f"missing {arguments.netlist}")
    print(f"netlist                 {arguments.netlist}")

    # ---------------------------------------------------------------- netlist and cells
    netlist = Netlist(arguments.netlist, arguments.top)
    wanted = {cell_type for cell_type, _, _ in netlist.instances}
    flavours = {match.group(1) for cell_type in wanted
                for match in [re.search(r"_ASAP7_75t_(\w+)$", cell_type)] if match}
    vt_names = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    paths = []
    for flavour in sorted(flavours):
        paths += sorted(glob.glob(os.path.join(arguments.liberty_dir,
                                               f"asap7sc7p5t_*_{vt_names.get(flavour, flavour)}_SS_nldm_2*.lib*")))
    if not paths:
        raise CannotRun(f"no Liberty files in {arguments.liberty_dir}")
    cells = read_liberty(paths, wanted)
    missing = sorted(cell_type for cell_type in wanted if cell_type.find("_ASAP7_75t_") > 0 and cell_type not in cells)
    if missing:
        raise CannotRun(f"no Liberty cell for {', '.join(missing)}")

    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    design = Design(netlist, cells, held)

    for port, direction in (("rxd_in", "input"), ("rxd_out", "output"),
                            (arguments.clock, "input"), (arguments.reset, "input")):
        if netlist.directions.get(port) != direction:
            raise CannotRun(f"{port} is not an {direction} of {arguments.top}")
    for port in ("rxd_in", "rxd_out"):
        width = len(netlist.bits_of(port))
        if width != arguments.width:
            raise CannotRun(f"{port} is {width} bits wide, not {arguments.width}")

    # ---------------------------------------------------------------- reset synchronizer
    # The gating term must be the last stage of a clk_pass chain that starts
    # at the reset pin, so a reset from any other source is refused.
    reset_states = {}

    def reset_stage(leaf):
        """Polarity of the running level in a reset stage, or None."""
        if leaf in reset_states:
            return reset_states[leaf]
        result = None
        if leaf[0] == "state" and clocked_right(leaf[1]):
            function, _, problems = design.next_state_of(leaf[1])
            if not problems and len(function[2]) == 1 and function[2][0][0] == "state":
                first = function[2][0]
                second_inverted = polarity(function, first)
                if second_inverted is not None and clocked_right(first[1]):
                    first_function, _, first_problems = design.next_state_of(first[1])
                    if not first_problems:
                        first_inverted = polarity(first_function, ("port", arguments.reset))
                        if first_inverted is not None:
                            result = first_inverted ^ second_inverted
        reset_states[leaf] = result
        return result

    def clocked_right(flop):
        clock, problems = design.clock_of(flop)
        return not problems and clock == (arguments.clock, True)

    # ---------------------------------------------------------------- every bit
    failures = []
    station_cells = Counter()
    gating_cells = Counter()
    station_owner = {}
    reset_sources = set()

    for index in range(arguments.width):
        bit_name = f"rxd_out[{index}]"
        expected_input = ("port", f"rxd_in[{index}]")
        problem = None

        function, cells_on_path, problems = design.function_of(bit_name)
        if problems:
            problem = f"output cone: {'; '.join(problems[:3])}"
        elif len(function[2]) != 1 or function[2][0][0] != "state" or polarity(function, function[2][0]) is None:
            problem = "not driven by exactly one flop through buffers"
        elif any(len(cells[cell_type].inputs) != 1 for _, cell_type in cells_on_path):
            problem = "logic between the last station and the pin"

        stations = []
        if problem is None:
            gating_cells.update(cell_type for _, cell_type in cells_on_path)
            current = function[2][0]
            state_inverted = polarity(function, current)
            while problem is None:
                flop = current[1]
                stations.append(flop)
                if len(stations) > MAX_STATIONS:
                    problem = f"more than {MAX_STATIONS} flops in a row"
                    break
                if not clocked_right(flop):
                    problem = f"{flop} is not on the rising edge of {arguments.clock}"
                    break
                loaded, cells_on_path, problems = design.next_state_of(flop)
                if problems:
                    problem = f"{flop}: {'; '.join(problems[:3])}"
                    break
                if any(len(cells[cell_type].inputs) > 2 for _, cell_type in cells_on_path):
                    problem = f"logic wider than reset gating before {flop}"
                    break
                support = loaded[2]
                resets = [leaf for leaf in support if reset_stage(leaf) is not None]
                data = [leaf for leaf in support if leaf not in resets]
                data_inverted = None
                if len(resets) == 1 and len(data) == 1:
                    data_inverted = gated_polarity(loaded, data[0], resets[0],
                                                   reset_stage(resets[0]), state_inverted)
                if data_inverted is None:
                    problem = f"{flop} loads more than its data gated by the {arguments.reset} synchronizer"
                    break
                reset_sources.add(resets[0][1])
                station_cells[design.flop_pins[flop][0].name] += 1
                gating_cells.update(cell_type for _, cell_type in cells_on_path)
                if data[0][0] == "port":
                    if data[0] != expected_input or data_inverted:
                        problem = f"first station loads {'inverted ' if data_inverted else ''}{data[0][1]}"
                    break
                current = data[0]
                state_inverted = data_inverted

        if problem is None and len(stations) != arguments.stations:
            problem = f"{len(stations)} station{'' if len(stations) == 1 else 's'}, {arguments.stations} required"
        if problem is None:
            for flop in stations:
                if flop in station_owner:
                    problem = f"{flop} is shared with {station_owner[flop]}"
                station_owner[flop] = bit_name
        if problem:
            failures.append((index, problem, stations))

    # ---------------------------------------------------------------- report
    passed = arguments.width - len(failures)
    print(f"bits checked            {arguments.width}")
    print(f"bits with {arguments.stations} stations    {passed}")
    print(f"station flops           {', '.join(f'{name} {count}' for name, count in sorted(station_cells.items()))}")
    print(f"gating and buffers      {', '.join(f'{name} {count}' for name, count in sorted(gating_cells.items()))}")
    print(f"reset synchronizer      {', '.join(sorted(reset_sources)) or 'none'}")
    for index, problem, stations in failures[:20]:
        path = " <- ".join(stations) if stations else "no flop"
        print(f"PASSTHROUGH BIT {index}: {problem} ({path})")
    if failures:
        print(f"PASSTHROUGH FAIL {len(failures)} of {arguments.width} bits")
    else:
        print("PASSTHROUGH PASS")
    return failures


if __name__ == "__main__":
    sys.exit(main())
