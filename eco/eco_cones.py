#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed registers of a functional ECO and their cones
# ============================================================================

import argparse
import gzip
import random
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

# ============================================================================
# Cell functions from Liberty
# ============================================================================


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(f"({expression}) & mask", text, "eval")


# ============================================================================
# Netlist reader (Yosys and OpenROAD forms)
# ============================================================================

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?|(\d+)'([bh])([0-9a-fA-F]+)|([{},])")


def cell_class(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIELO"):
        return "low"
    if master.startswith("TIEHI"):
        return "high"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "ANTENNA")):
        return "physical"
    return "logic"


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.widths = {}
        self.inputs = []
        self.outputs = []
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            for name in [item.strip() for item in names.split(",") if item.strip()]:
                if msb:
                    self.widths[name] = (int(msb), int(lsb))
                    bits = [f"{name}[{bit}]" for bit in self.range_bits(int(msb), int(lsb))]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells = {}
        self.alias = {}
        body = text[text.index(");") + 2:]
        for statement in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, pins = statement.group(1), statement.group(2).strip(), statement.group(3)
            if master in ("input", "output", "wire", "module", "inout", "assign"):
                continue
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins, re.S):
                bits = self.expand(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            self.cells[name.lstrip("\\")] = (master, connections)
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M):
            for target, source in zip(self.expand(left), self.expand(right)):
                self.alias[target] = source

    @staticmethod
    def range_bits(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expand(self, expression):
        bits = []
        for escaped, plain, msb, lsb, size, base, digits, _ in TOKEN.findall(expression + " "):
            if escaped:
                bits.append(escaped)
            elif plain:
                if msb and lsb:
                    bits.extend(f"{plain}[{bit}]" for bit in self.range_bits(int(msb), int(lsb)))
                elif msb:
                    bits.append(f"{plain}[{msb}]")
                elif plain in self.widths:
                    bits.extend(f"{plain}[{bit}]" for bit in self.range_bits(*self.widths[plain]))
                else:
                    bits.append(plain)
            elif size:
                value = int(digits, 2 if base == "b" else 16)
                bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(size))))
        return bits


# ============================================================================
# Simulation on random leaf values
# ============================================================================
# Every register output, input port and macro output gets the same random
# word in both netlists, keyed by its name, so equal words mean equal logic.

WIDTH = 1 << 15
MASK = (1 << WIDTH) - 1
BUFFERS = ("BUF", "HB", "CKINV", "INV")


def leaf_value(key):
    return random.Random(key).getrandbits(WIDTH)


class Design:
    def __init__(self, netlist, functions, register_keys=None):
        self.netlist = netlist
        self.functions = functions
        self.code = {}
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in netlist.cells.items():
            kind = cell_class(master)
            for pin, net in connections.items():
                net = self.resolve(net)
                if self.is_output(master, kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.register_keys = register_keys or self.derive_register_keys()
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.netlist.alias and seen < 64:
            net = self.netlist.alias[net]
            seen += 1
        return net

    def is_output(self, master, kind, pin):
        if kind == "flop":
            return pin in ("Q", "QN")
        if kind == "gate":
            return pin == "GCLK"
        if kind in ("low", "high"):
            return pin in ("L", "H")
        if kind == "macro":
            return pin.startswith("rd_out")
        return pin in self.functions.get(master, {})

    # Register names match between netlists once the map suffix is dropped.
    # A register that synthesis left unnamed is known by the public net
    # behind its output inverter.
    def derive_register_keys(self):
        keys = {}
        for name, (master, connections) in self.netlist.cells.items():
            if cell_class(master) != "flop":
                continue
            if not re.fullmatch(r"_\d+_", name):
                keys[name] = "reg:" + re.sub(r"\$_[A-Z0-9_]+_$", "", name)
                continue
            output = self.resolve(connections.get("QN", connections.get("Q", "")))
            names = []
            for load, pin in self.loads.get(output, []):
                load_master, load_connections = self.netlist.cells[load]
                if load_master.startswith("INV"):
                    target = self.resolve(load_connections["Y"])
                    if not re.fullmatch(r"_\d+_|net\d+", target):
                        names.append(target)
            if len(names) != 1:
                raise SystemExit(f"eco_cones: register {name} has no public name to match by")
            keys[name] = "reg:~" + names[0]
        return keys

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0",):
            result = 0
        elif net in ("1'b1",):
            result = MASK
        elif net not in self.driver:
            result = leaf_value("port:" + net) if net in self.netlist.inputs else 0
        else:
            name, pin = self.driver[net]
            master, connections = self.netlist.cells[name]
            kind = cell_class(master)
            if kind == "flop":
                result = leaf_value(self.register_keys[name])
            elif kind == "macro":
                result = leaf_value(f"macro:{name}/{pin}")
            elif kind == "gate":
                result = leaf_value(f"clock:{name}")
            elif kind == "low":
                result = 0
            elif kind == "high":
                result = MASK
            else:
                key = (master, pin)
                if key not in self.code:
                    self.code[key] = compile_function(self.functions[master][pin])
                inputs = {input_pin: self.value(input_net) for input_pin, input_net in connections.items()
                          if input_pin not in self.functions[master]}
                result = eval(self.code[key], {"mask": MASK}, {"v": inputs})
        self.values[net] = result
        return result

    # Clock source of a pin, through the tree's buffers and inverters
    def clock_source(self, net):
        inverted = False
        for _ in range(128):
            net = self.resolve(net)
            if net not in self.driver:
                return ("port:" + net, inverted)
            name, pin = self.driver[net]
            master, connections = self.netlist.cells[name]
            if cell_class(master) == "gate":
                return ("gate:" + name, inverted)
            if not master.startswith(BUFFERS):
                return ("cell:" + name, inverted)
            inverted ^= "INV" in master
            net = connections["A"]
        raise SystemExit(f"eco_cones: clock of {net} does not end")

    # Every point that the design's function is judged at: register and
    # clock gate inputs, macro inputs and output ports. Scan inputs are left
    # out, since scan is added after synthesis.
    def endpoints(self, skip_outputs):
        points = {}
        for name, (master, connections) in self.netlist.cells.items():
            kind = cell_class(master)
            if kind == "flop":
                edge = "fall" if master.startswith(("DFFL", "SDFL")) else "rise"
                points[self.register_keys[name]] = {
                    "cell": name, "pin": "D", "data": self.value(connections["D"]),
                    "clock": self.clock_source(connections["CLK"]) + (edge,)}
            elif kind == "gate":
                points["gate:" + name] = {
                    "cell": name, "pin": "ENA", "data": self.value(connections["ENA"]),
                    "clock": self.clock_source(connections["CLK"])}
            elif kind == "macro":
                for pin, net in connections.items():
                    if pin.startswith("rd_out"):
                        continue
                    if pin == "clk":
                        points[f"macro:{name}/clk"] = {"cell": name, "pin": pin, "data": 0,
                                                       "clock": self.clock_source(net)}
                    else:
                        points[f"macro:{name}/{pin}"] = {"cell": name, "pin": pin, "data": self.value(net),
                                                         "clock": None}
        for port in self.netlist.outputs:
            if any(re.fullmatch(pattern, port) for pattern in skip_outputs):
                continue
            points["port:" + port] = {"cell": None, "pin": port, "data": self.value(port), "clock": None}
        return points


# ============================================================================
# Proof of equal points
# ============================================================================
# Random words only suggest which points changed: a condition that random
# leaves seldom meet hides a change. Each pair of nets that the patch relies
# on is written into one miter, ABC sweeps it, and a pair is taken as equal
# only where its output is proved constant zero.

def blif_name(net):
    return re.sub(r"[^\w.\[\]$]", "_", net)


class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = set()
        self.outputs = []
        self.tables = {}

    def table(self, design, master, pin):
        key = (master, pin)
        if key not in self.tables:
            code = compile_function(design.functions[master][pin])
            names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", design.functions[master][pin])))
            rows = []
            for minterm in range(1 << len(names)):
                values = {name: (minterm >> index) & 1 for index, name in enumerate(names)}
                if eval(code, {"mask": 1}, {"v": values}):
                    rows.append("".join(str(values[name]) for name in names) + " 1")
            self.tables[key] = (names, rows)
        return self.tables[key]

    def cone(self, design, prefix, net, done):
        net = design.resolve(net)
        node = f"{prefix}:{blif_name(net)}"
        if node in done:
            return done[node]
        if net in ("1'b0", "1'b1") or (net in design.driver and cell_class(design.netlist.cells[design.driver[net][0]][0]) in ("low", "high")):
            high = net == "1'b1" or (net in design.driver and cell_class(design.netlist.cells[design.driver[net][0]][0]) == "high")
            self.lines.append(f".names {node}" + ("\n1" if high else ""))
        elif net not in design.driver:
            leaf = blif_name("port:" + net) if net in design.netlist.inputs else None
            if leaf is None:
                self.lines.append(f".names {node}")
            else:
                self.inputs.add(leaf)
                self.lines.append(f".names {leaf} {node}\n1 1")
        else:
            name, pin = design.driver[net]
            master, connections = design.netlist.cells[name]
            kind = cell_class(master)
            if kind == "logic":
                names, rows = self.table(design, master, pin)
                sources = [self.cone(design, prefix, connections[input_pin], done) for input_pin in names]
                self.lines.append(f".names {' '.join(sources)} {node}" + "".join("\n" + row for row in rows))
            else:
                if kind == "flop":
                    key = design.register_keys[name]
                elif kind == "macro":
                    key = f"macro:{name}/{pin}"
                else:
                    key = f"clock:{name}"
                leaf = blif_name(key)
                self.inputs.add(leaf)
                self.lines.append(f".names {leaf} {node}\n1 1")
        done[node] = node
        return node

    def prove(self, pairs, work):
        done = {}
        for index, (first, first_net, second, second_net, *inverted) in enumerate(pairs):
            a = self.cone(first, "a" + str(id(first)), first_net, done)
            b = self.cone(second, "b" + str(id(second)), second_net, done)
            rows = "11 1\n00 1" if inverted and inverted[0] else "10 1\n01 1"
            self.lines.append(f".names {a} {b} miter{index}\n{rows}")
            self.outputs.append(f"miter{index}")
        with open(work + ".blif", "w") as stream:
            stream.write(".model miter\n.inputs " + " ".join(sorted(self.inputs)) + "\n")
            stream.write(".outputs " + " ".join(self.outputs) + "\n")
            stream.write("\n".join(self.lines) + "\n.end\n")
        subprocess.run(["yosys-abc", "-c", f"read_blif {work}.blif; strash; &get -n; &fraig -C 20000; &put; write_blif {work}_proved.blif"],
                       check=True, stdout=subprocess.DEVNULL)
        with open(work + "_proved.blif") as stream:
            text = stream.read()
        proved = set()
        lines = text.split("\n")
        for number, line in enumerate(lines):
            match = re.fullmatch(r"\.names miter(\d+)", line.strip())
            following = lines[number + 1].strip() if number + 1 < len(lines) else ""
            if match and (following in ("", "0") or following.startswith(".")):
                proved.add(int(match.group(1)))
        return proved


def differences(old, new):
    changed = sorted(key for key in new if key in old and (new[key]["data"] != old[key]["data"]
                                                            or new[key]["clock"] != old[key]["clock"]))
    added = sorted(key for key in new if key not in old)
    removed = sorted(key for key in old if key not in new)
    return changed, added, removed


# ============================================================================
# Cones copied into the layout
# ============================================================================
# A net of the new netlist is taken from the layout where the layout holds a
# net with the same word, so that only logic that is really new is added.
# Words with few ones or few zeros are not matched this way, since many
# unrelated nets share them.

def tcl_name(name):
    return "{" + (name if re.fullmatch(r"_\d+_|net\d+", name) else name.replace("[", "\\[").replace("]", "\\]")) + "}"


class Patch:
    def __init__(self, new, layout, barred):
        self.new = new
        self.layout = layout
        self.layout_by_key = {key: name for name, key in layout.register_keys.items()}
        self.by_word = {}
        for net, (name, pin) in layout.driver.items():
            if net in barred:
                continue
            master, _ = layout.netlist.cells[name]
            if cell_class(master) != "logic":
                continue
            word = layout.value(net)
            if self.balanced(word):
                rank = 1 if master.startswith(BUFFERS[:2]) else 0
                current = self.by_word.get(word)
                if current is None or rank < current[0]:
                    self.by_word[word] = (rank, name, pin, net)
        self.references = {}
        self.cells = []
        self.registers = []
        self.reuses = []
        self.inverter = "INVx1_ASAP7_75t_R"

    @staticmethod
    def balanced(word):
        ones = word.bit_count()
        return WIDTH // 512 <= ones <= WIDTH - WIDTH // 512

    def reference(self, net):
        net = self.new.resolve(net)
        if net in self.references:
            return self.references[net]
        if net == "1'b0" or net == "1'b1":
            result = f"{{tie {net[-1]}}}"
        elif net not in self.new.driver:
            result = f"{{port {net}}}"
        else:
            name, pin = self.new.driver[net]
            master, connections = self.new.netlist.cells[name]
            kind = cell_class(master)
            word = self.new.value(net)
            if kind == "flop":
                key = self.new.register_keys[name]
                if key in self.layout_by_key:
                    result = f"{{pin {tcl_name(self.layout_by_key[key])} QN}}"
                else:
                    result = f"{{net eco_q{len(self.registers)}}}"
                    self.references[net] = result
                    self.registers.append((name, master, connections, result))
            elif kind == "macro":
                result = f"{{pin {tcl_name(name)} {pin}}}"
            elif kind in ("low", "high"):
                result = f"{{tie {1 if kind == 'high' else 0}}}"
            elif kind == "gate":
                raise SystemExit(f"eco_cones: clock gate {name} feeds logic")
            elif self.balanced(word) and word in self.by_word:
                _, driver, driver_pin, layout_net = self.by_word[word]
                result = f"{{pin {tcl_name(driver)} {driver_pin}}}"
                self.reuses.append((net, layout_net, False))
            elif self.balanced(word) and word ^ MASK in self.by_word:
                # The complement of a layout net costs one inverter.
                _, driver, driver_pin, layout_net = self.by_word[word ^ MASK]
                index = len(self.cells)
                result = f"{{net eco_n{index}}}"
                self.cells.append(f"{{eco_cell{index} {self.inverter} {{A {{pin {tcl_name(driver)} {driver_pin}}} Y {result}}}}}")
                self.reuses.append((net, layout_net, True))
            else:
                result = f"{{net eco_n{len(self.cells)}}}"
                self.references[net] = result
                index = len(self.cells)
                self.cells.append(None)
                pins = []
                for cell_pin, cell_net in sorted(connections.items()):
                    if cell_pin in self.new.functions[master]:
                        pins.append(f"{cell_pin} {{net eco_n{index}}}" if self.new.resolve(cell_net) == net
                                    else f"{cell_pin} {{net eco_n{index}_{cell_pin}}}")
                    else:
                        pins.append(f"{cell_pin} {self.reference(cell_net)}")
                self.cells[index] = f"{{eco_cell{index} {master} {{{' '.join(pins)}}}}}"
        self.references[net] = result
        return result


# ============================================================================
# Main
# ============================================================================

def point_net(design, point):
    if point["cell"] is None:
        return point["pin"]
    return design.netlist.cells[point["cell"]][1][point["pin"]]


def build_endpoints(patch, new, new_points, released_points, keys):
    endpoints = []
    for key in keys:
        point = new_points[key]
        if key.startswith("reg:") and key in patch.layout_by_key:
            if point["clock"] != released_points[key]["clock"]:
                raise SystemExit(f"eco_cones: clock of {key} changed, which the ECO does not handle")
            target = tcl_name(patch.layout_by_key[key])
            endpoints.append(f"{{{target} D {patch.reference(point_net(new, point))}}}")
        elif key.startswith("reg:"):
            connections = new.netlist.cells[point["cell"]][1]
            patch.reference(connections.get("QN", connections.get("Q")))
        elif key.startswith(("gate:", "macro:")) and key in released_points:
            endpoints.append(f"{{{tcl_name(point['cell'])} {point['pin']} {patch.reference(point_net(new, point))}}}")
        elif key.startswith("port:") and key in released_points:
            endpoints.append(f"{{port {point['pin']} {patch.reference(point['pin'])}}}")
        else:
            raise SystemExit(f"eco_cones: new point {key} is not a register, which the ECO does not handle")
    return endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-outputs", default=r"scan_out\[\d+\]")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    functions = read_liberty(options.liberty)
    released = Design(Netlist(options.released), functions)
    new = Design(Netlist(options.new), functions)
    layout_netlist = Netlist(options.layout)
    layout_keys = {}
    for name, (master, _) in layout_netlist.cells.items():
        if cell_class(master) == "flop":
            if name not in released.register_keys:
                raise SystemExit(f"eco_cones: layout register {name} is not in the released netlist")
            layout_keys[name] = released.register_keys[name]
    layout = Design(layout_netlist, functions, layout_keys)

    skip = [options.scan_outputs]
    released_points = released.endpoints(skip)
    new_points = new.endpoints(skip)
    layout_points = layout.endpoints(skip)

    # The layout must do what the released netlist does, or the words that
    # the cones are matched by mean nothing.
    layout_changed, layout_added, layout_removed = differences(released_points, layout_points)
    if layout_changed or layout_removed:
        raise SystemExit(f"eco_cones: layout differs from the released netlist at "
                         f"{(layout_changed + layout_removed)[:10]}")

    # Points whose words differ have changed. Those with equal words are
    # proved, since a change can hide behind a rare condition.
    changed, added, removed = differences(released_points, new_points)
    common = sorted(key for key in new_points
                    if key in released_points and key not in changed and not key.endswith("/clk"))
    pairs = [(released, point_net(released, released_points[key]), new, point_net(new, new_points[key]))
             for key in common]
    proved = Miter().prove(pairs, options.work + "_points")
    changed = sorted(set(changed) | {key for index, key in enumerate(common) if index not in proved})

    # Nets taken from the layout are proved too. A pair that fails is
    # barred and the cones are built again.
    barred = set()
    for attempt in range(40):
        patch = Patch(new, layout, barred)
        endpoints = build_endpoints(patch, new, new_points, released_points, changed + added)
        pairs = [(new, net, layout, layout_net, inverted) for net, layout_net, inverted in patch.reuses]
        proved = Miter().prove(pairs, options.work + "_reuse")
        failed = {patch.reuses[index][1] for index in range(len(pairs)) if index not in proved}
        print(f"eco_cones: attempt {attempt}, {len(pairs)} layout nets, {len(failed)} not proved", file=sys.stderr)
        if not failed:
            break
        barred |= failed
    else:
        raise SystemExit("eco_cones: layout nets still fail their proof after 40 attempts")

    # New registers: their inputs are taken once every cone is known, since
    # one register's cone may read another.
    registers = []
    done = 0
    while done < len(patch.registers):
        name, master, connections, output = patch.registers[done]
        data = patch.reference(connections["D"])
        source, inverted, edge = new_points[new.register_keys[name]]["clock"]
        if inverted:
            raise SystemExit(f"eco_cones: new register {name} has an inverted clock")
        output_pin = "QN" if "QN" in connections else "Q"
        kind, clock = source.split(":", 1)
        registers.append(f"{{{tcl_name(name)} {master} {{D {data} {output_pin} {output}}} {{{kind} {tcl_name(clock)}}}}}")
        done += 1

    with open(options.patch, "w") as stream:
        stream.write("set patch_cells {\n")
        for cell in patch.cells:
            stream.write(f"  {cell}\n")
        stream.write("}\nset patch_registers {\n")
        for register in registers:
            stream.write(f"  {register}\n")
        stream.write("}\nset patch_endpoints {\n")
        for endpoint in endpoints:
            stream.write(f"  {endpoint}\n")
        stream.write("}\n")

    lines = [f"released   {options.released}", f"new        {options.new}", f"layout     {options.layout}",
             f"patterns   {WIDTH}", "",
             f"points compared         {len(new_points)}",
             f"changed                 {len(changed)}",
             f"added                   {len(added)}",
             f"removed                 {len(removed)}",
             f"cells to add            {len(patch.cells)}",
             f"registers to add        {len(registers)}",
             f"layout nets reused      {len(patch.reuses)}", ""]
    lines += [f"changed  {key}" for key in changed]
    lines += [f"added    {key}" for key in added]
    lines += [f"removed  {key}" for key in removed]
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:13]))


if __name__ == "__main__":
    main()
