#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Chain lengths, flop coverage and shift verdict
# ============================================================================

import argparse
import json
import random
import re
import sys
import traceback
from pathlib import Path

CANNOT_RUN = 2

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
SCAN_BUS_IN = 'scan_in'
SCAN_BUS_OUT = 'scan_out'


class CannotRun(Exception):
    pass


# Netlist and report spellings of a name share one key.
def plain(name):
    return name.strip().replace('\\', '')


# ============================================================================
# Liberty: storage cells
# ============================================================================

def storage_cells(liberty_files):
    cells = {}
    for file in liberty_files:
        try:
            text = Path(file).read_text()
        except OSError as error:
            raise CannotRun(f'cannot read {file}: {error}')
        for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = block[:block.index(')')].strip().strip('"')
            if 'clock_gating_integrated_cell' in block:
                continue
            if re.search(r'\n\s*(ff|latch)\s*\(', block):
                cells[name] = bool(re.search(r'\n\s*pin\s*\(\s*"?SI"?\s*\)', block))
    if not cells:
        raise CannotRun('no flop or latch cell found in the Liberty files')
    return cells


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


def split_top_level(text):
    parts, depth, current = [], 0, ''
    for character in text:
        if character in '({':
            depth += 1
        elif character in ')}':
            depth -= 1
        if character == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += character
    if current.strip():
        parts.append(current)
    return [part.strip() for part in parts]


# Bits of a connection as net keys, most significant first
def net_bits(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(net_bits(module, part))
        return bits
    if re.match(r"^\d*'[bhdo]", expression) or re.match(r'^\d+$', expression):
        return [f'const:{expression}']
    match = re.match(r'^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$', expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    key = plain(expression)
    if key in module.ranges:
        msb, lsb = module.ranges[key]
        step = -1 if msb >= lsb else 1
        return [f'{key}[{bit}]' for bit in range(msb, lsb + step, step)]
    return [key]


def parse_netlist(path, modules, text=None):
    if text is None:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CannotRun(f'cannot read {path}: {error}')
    text = re.sub(r'/\*.*?\*/', lambda match: ' ' * len(match.group(0)), text, flags=re.S)
    text = re.sub(r'(?m)^\s*//.*$', lambda match: ' ' * len(match.group(0)), text)

    found = []
    for match in re.finditer(r'\bmodule\s+(' + IDENTIFIER + r')\s*(?:\(.*?\))?\s*;(.*?)\bendmodule',
                             text, re.S):
        module = Module(plain(match.group(1)))
        body_start = match.start(2)
        for statement in re.finditer(r'[^;]*;', match.group(2), re.S):
            body = statement.group(0)[:-1].strip()
            start = body_start + statement.start()
            end = body_start + statement.end()
            declaration = re.match(r'^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', body, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in split_top_level(declaration.group(4)):
                    key = plain(name)
                    if declaration.group(2) is not None:
                        module.ranges[key] = (int(declaration.group(2)), int(declaration.group(3)))
                    if kind != 'wire':
                        module.ports[key] = kind
                continue
            assignment = re.match(r'^assign\s+(.*?)\s*=\s*(.*)$', body, re.S)
            if assignment:
                left = net_bits(module, assignment.group(1))
                right = net_bits(module, assignment.group(2))
                module.aliases.extend(zip(left, right))
                continue
            instance = re.match(r'^(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)$', body, re.S)
            if not instance:
                continue
            entry = Instance(plain(instance.group(1)), plain(instance.group(2)), start, end)
            for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', instance.group(3)):
                bits = net_bits(module, pin.group(2))
                if len(bits) == 1 and not pin.group(2).strip().startswith('{'):
                    entry.pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        entry.pins[f'{pin.group(1)}[{len(bits) - 1 - index}]'] = bit
            module.instances[entry.name] = entry
        modules[module.name] = module
        found.append(module.name)
    if not found:
        raise CannotRun(f'{path} holds no module')
    return text


def port_bits(module, name):
    if name not in module.ports:
        return []
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        return list(range(min(msb, lsb), max(msb, lsb) + 1))
    return [None]


# ============================================================================
# Chain report
# ============================================================================

def parse_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f'cannot read {path}: {error}')
    title = re.match(r'^scan chains:\s*([^\s,]+)', lines[0]) if lines else None
    if not title:
        raise CannotRun(f'{path} has no title line')
    chains, problems = [], []
    for line in lines[1:]:
        header = re.match(r'^chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)\s+'
                          r'scan_in\[(\d+)\]\s+to\s+scan_out\[(\d+)\]', line)
        if header:
            chains.append({'number': int(header.group(1)), 'clock': header.group(2),
                           'stated': int(header.group(3)), 'in': int(header.group(4)),
                           'out': int(header.group(5)), 'flops': []})
            continue
        member = re.match(r'^\s+(\d+)\s+(\S+)\s*$', line)
        if member and chains:
            chain = chains[-1]
            if int(member.group(1)) != len(chain['flops']):
                problems.append(f'chain {chain["number"]}: position {member.group(1)} out of order')
            chain['flops'].append(plain(member.group(2)))
    if not chains:
        raise CannotRun(f'{path} lists no chain')
    for chain in chains:
        if chain['stated'] != len(chain['flops']):
            problems.append(f'chain {chain["number"]}: header states {chain["stated"]} flops, '
                            f'{len(chain["flops"])} listed')
    return title.group(1), chains, problems


# ============================================================================
# Flop coverage
# ============================================================================

def used_modules(modules, top):
    order, pending = [], [top]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        order.append(name)
        for instance in modules[name].instances.values():
            if instance.cell in modules:
                pending.append(instance.cell)
    return order


# A synchronizer's first stage may be metastable and must never drive a
# scan output.
def is_first_sync_stage(name):
    parts = re.split(r'[./]', name)
    return any('sync' in part for part in parts[:-1]) and parts[-1].startswith('stage1')


def check_coverage(modules, reports, storage, level):
    lines, failures = [], []
    for name in used_modules(modules, level):
        flops = {instance.name: instance.cell for instance in modules[name].instances.values()
                 if instance.cell in storage}
        if name not in reports:
            if flops:
                failures.append(f'{name}: {len(flops)} flops and no chain report')
            continue
        chains = reports[name]['chains']
        listed = [flop for chain in chains for flop in chain['flops']]
        seen, repeated = set(), set()
        for flop in listed:
            (repeated if flop in seen else seen).add(flop)
        missing = sorted(set(flops) - seen)
        unknown = sorted(seen - set(flops))
        plain_flops = sorted(flop for flop, cell in flops.items() if not storage[cell])
        lines.append(f'{name}: {len(flops)} flops in the netlist, {len(listed)} in '
                     f'{len(chains)} chains of the report')
        for label, items in (('not in any chain', missing), ('in the report only', unknown),
                             ('in more than one place', sorted(repeated)),
                             ('without a scan input', plain_flops)):
            if items:
                shown = ', '.join(items[:5]) + (' ...' if len(items) > 5 else '')
                failures.append(f'{name}: {len(items)} flops {label}: {shown}')
        for problem in reports[name]['problems']:
            failures.append(f'{name}: report {problem}')
        for chain in chains:
            if chain['flops'] and is_first_sync_stage(chain['flops'][-1]):
                failures.append(f'{name}: chain {chain["number"]} ends on a synchronizer first '
                                f'stage ({chain["flops"][-1]})')
    return lines, failures


# ============================================================================
# Path trace
# ============================================================================
# The trace finds which chains of the partitions a chain of this level passes
# through. Their lengths come from the partitions' reports.

BUFFER = re.compile(r'^(BUF|HB|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')


class Connectivity:
    def __init__(self, module, modules, storage):
        self.alias = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.sinks = {}
        self.pins = {}
        for instance in module.instances.values():
            for pin, net in instance.pins.items():
                self.pins.setdefault(self.root(net), []).append(f'{instance.cell} {instance.name} {pin}')
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                self.add_sink(instance.pins.get('A'), (instance, 'A'))
            elif instance.cell in storage and storage[instance.cell]:
                self.add_sink(instance.pins.get('SI'), (instance, 'SI'))
            elif instance.cell in modules:
                for pin, net in instance.pins.items():
                    if pin.startswith(SCAN_BUS_IN + '['):
                        self.add_sink(net, (instance, pin))
        self.out_ports = {}
        for bit in port_bits(module, SCAN_BUS_OUT):
            self.out_ports.setdefault(self.root(f'{SCAN_BUS_OUT}[{bit}]'), []).append(bit)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.alias[left] = right

    def add_sink(self, net, sink):
        if net and not net.startswith('const:'):
            self.sinks.setdefault(self.root(net), []).append(sink)

    # Scan inputs and scan outputs reached from a net through buffers
    def next_stops(self, net):
        stops, pending, visited = [], [self.root(net)], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for bit in self.out_ports.get(current, []):
                stops.append(('out', bit))
            for instance, pin in self.sinks.get(current, []):
                if pin == 'A':
                    output = instance.pins.get('Y')
                    if output:
                        pending.append(self.root(output))
                elif pin == 'SI':
                    stops.append(('flop', instance))
                else:
                    stops.append(('segment', instance, int(pin[len(SCAN_BUS_IN) + 1:-1])))
        return stops


# Partition segments, own flop count and end of the path from one scan input
def trace_chain(connectivity, reports, start_bit):
    segments, own_flops, visited = [], 0, set()
    net = f'{SCAN_BUS_IN}[{start_bit}]'
    while True:
        stops = connectivity.next_stops(net)
        if not stops:
            return segments, own_flops, f'path ends at net {net}'
        if len(stops) > 1:
            return segments, own_flops, f'path forks at net {net}'
        stop = stops[0]
        if stop[0] == 'out':
            return segments, own_flops, ('out', stop[1])
        instance = stop[1]
        if instance.name in visited:
            return segments, own_flops, f'path loops at {instance.name}'
        visited.add(instance.name)
        if stop[0] == 'flop':
            own_flops += 1
            net = instance.pins.get('QN')
        else:
            report = reports.get(instance.cell)
            chain = next((chain for chain in report['chains'] if chain['in'] == stop[2]), None) \
                if report else None
            if chain is None:
                return segments, own_flops, f'{instance.name}.{SCAN_BUS_IN}[{stop[2]}] has no reported chain'
            segments.append((instance.name, instance.cell, chain))
            net = instance.pins.get(f'{SCAN_BUS_OUT}[{chain["out"]}]')
        if not net:
            return segments, own_flops, f'path ends at {instance.name}'


# ============================================================================
# Faults
# ============================================================================
# Each line names flops by chain and position in the level's own report:
#   swap CHAIN POSITION CHAIN POSITION   exchange the two scan inputs
#   tie CHAIN POSITION 0|1               scan input to a constant
#   open CHAIN POSITION                  scan input left unconnected

def apply_faults(fault_file, text, module, report):
    by_number = {chain['number']: chain for chain in report['chains']}
    edits, faulted = [], set()

    def flop(chain_number, position):
        chain = by_number.get(int(chain_number))
        if chain is None or int(position) >= len(chain['flops']):
            raise CannotRun(f'{fault_file}: no flop at chain {chain_number} position {position}')
        name = chain['flops'][int(position)]
        if name not in module.instances:
            raise CannotRun(f'{fault_file}: flop {name} not in the netlist')
        faulted.add(chain['in'])
        return module.instances[name]

    def scan_input(instance):
        statement = text[instance.start:instance.end]
        match = re.search(r'\.SI\s*\(((?:[^()]|\([^()]*\))*)\)', statement)
        if not match:
            raise CannotRun(f'{fault_file}: {instance.name} has no SI connection')
        return instance.start + match.start(1), instance.start + match.end(1), match.group(1)

    for line in Path(fault_file).read_text().splitlines():
        words = line.split('#')[0].split()
        if not words:
            continue
        if words[0] == 'swap' and len(words) == 5:
            first = scan_input(flop(words[1], words[2]))
            second = scan_input(flop(words[3], words[4]))
            edits += [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
        elif words[0] == 'tie' and len(words) == 4 and words[3] in ('0', '1'):
            start, end, _ = scan_input(flop(words[1], words[2]))
            edits.append((start, end, f"1'b{words[3]}"))
        elif words[0] == 'open' and len(words) == 3:
            start, end, _ = scan_input(flop(words[1], words[2]))
            edits.append((start, end, ''))
        else:
            raise CannotRun(f'{fault_file}: cannot read "{line}"')
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, sorted(faulted)


# ============================================================================
# Testbench
# ============================================================================

def write_bench(path, module, in_width, out_width, cycles, period):
    connections = []
    for name, kind in module.ports.items():
        if kind != 'input':
            if name == SCAN_BUS_OUT:
                connections.append(f'.{name}(scan_out)')
            continue
        if name.startswith('clk'):
            value = 'shift_clock'
        elif name.startswith('rst'):
            value = "1'b1" if name.endswith('_n') else "1'b0"
        elif name in ('scan_en', 'test_mode'):
            value = "1'b1"
        elif name == SCAN_BUS_IN:
            value = 'scan_in'
        else:
            value = "'0"
        connections.append(f'.{name}({value})')
    port_list = ',\n    '.join(connections)
    Path(path).write_text(f'''// ============================================================================
// {Path(path).name}
// Generated by scan_chains.py: shift through every chain
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam CYCLES = {cycles};
  localparam PERIOD = {period};

  reg                 shift_clock = 1'b0;
  reg  [{in_width - 1}:0] scan_in = '0;
  wire [{out_width - 1}:0] scan_out;
  reg  [{in_width - 1}:0] stimulus [0:CYCLES - 1];

  integer cycle;
  integer trace;

  {module.name} dut (
    {port_list}
  );

  // New scan data at the falling edge, scan outputs sampled just before
  // the rising edge.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    trace = $fopen("trace.txt", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #(PERIOD * 0.4);
      $fwrite(trace, "%b\\n", scan_out);
      #(PERIOD * 0.1);
      shift_clock = 1'b1;
      #(PERIOD * 0.5);
      shift_clock = 1'b0;
    end
    $fclose(trace);
    $display("SCAN-SHIFT SIMULATION DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
''')


# ============================================================================
# Prepare
# ============================================================================

def prepare(arguments):
    work = Path(arguments.work)
    level = arguments.level
    storage = storage_cells(arguments.liberty)

    modules, texts = {}, {}
    for item in arguments.netlist:
        name, _, file = item.partition('=')
        texts[name] = (file, parse_netlist(file, modules))
    if level not in modules:
        raise CannotRun(f'module {level} not found in the netlists')

    reports = {}
    for item in arguments.report:
        name, _, file = item.partition('=')
        if not Path(file).is_file():
            if name in used_modules(modules, level):
                raise CannotRun(f'missing chain report {file}')
            continue
        title, chains, problems = parse_report(file)
        if title != name:
            raise CannotRun(f'{file} is the report of {title}, not of {name}')
        reports[name] = {'chains': chains, 'problems': problems}

    # Faults go into a copy of the level's own netlist, which is then read
    # again so that the trace sees them too.
    faulted = []
    if arguments.fault:
        if level not in reports:
            raise CannotRun(f'faults need the chain report of {level}')
        file, text = texts[level]
        text, faulted = apply_faults(arguments.fault, text, modules[level], reports[level])
        texts[level] = (file, parse_netlist(file, modules, text))

    top = modules[level]
    in_bits = port_bits(top, SCAN_BUS_IN)
    out_bits = port_bits(top, SCAN_BUS_OUT)
    if not in_bits or not out_bits or None in in_bits + out_bits:
        raise CannotRun(f'{level} has no {SCAN_BUS_IN} or {SCAN_BUS_OUT} bus')

    coverage_lines, coverage_failures = check_coverage(modules, reports, storage, level)

    # Expected chains: this level's own flops from its report, plus every
    # partition chain on the path.
    own = {chain['in']: chain for chain in reports.get(level, {'chains': []})['chains']}
    connectivity = Connectivity(top, modules, storage)
    chains = []
    for bit in in_bits:
        segments, traced_own, end = trace_chain(connectivity, reports, bit)
        length = len(own[bit]['flops']) if bit in own else 0
        out_bit = own[bit]['out'] if bit in own else bit
        parts = []
        if bit in own:
            parts.append(f'{level} chain {own[bit]["number"]}')
        for instance, _, chain in segments:
            length += len(chain['flops'])
            parts.append(f'{instance} chain {chain["number"]}')
        notes = []
        if not isinstance(end, tuple):
            notes.append(end)
        elif end[1] != out_bit:
            notes.append(f'path reaches {SCAN_BUS_OUT}[{end[1]}]')
        joined = connectivity.pins.get(connectivity.root(f'{SCAN_BUS_OUT}[{out_bit}]'), [])
        if len(joined) > 1:
            notes.append(f'{SCAN_BUS_OUT}[{out_bit}] joins ' + ', '.join(joined))
        if bit in own and traced_own != len(own[bit]['flops']):
            notes.append(f'{traced_own} own flops on the traced path')
        chains.append({'in': bit, 'out': out_bit, 'length': length,
                       'parts': parts, 'notes': notes})

    cycles = 2 * max([chain['length'] for chain in chains] + [1]) + arguments.margin

    # Netlist copies for the simulator
    work.mkdir(parents=True, exist_ok=True)
    netlist_copies = []
    for name, (file, text) in texts.items():
        text = re.sub(r'\b(\w+)_ASAP7_75t_(L|SL|SRAM)\b', r'\1_ASAP7_75t_R', text)
        copy = work / f'{name}.v'
        copy.write_text(text)
        netlist_copies.append(str(copy.resolve()))

    # Pseudo-random data, one independent sequence a chain
    width = max(in_bits) + 1
    sequences = []
    for bit in range(width):
        generator = random.Random(arguments.seed * 1000 + bit)
        sequences.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(work / 'stimulus.txt', 'w') as stimulus:
        for cycle in range(cycles):
            stimulus.write(''.join(str(sequences[bit][cycle]) for bit in reversed(range(width))) + '\n')

    write_bench(work / 'scan_shift_tb.v', top, width, max(out_bits) + 1, cycles, arguments.period)
    (work / 'netlists.txt').write_text('\n'.join(netlist_copies) + '\n')
    (work / 'expected.json').write_text(json.dumps({
        'level': level, 'cycles': cycles, 'in_width': width, 'out_width': max(out_bits) + 1,
        'chains': chains, 'coverage': coverage_lines, 'coverage_failures': coverage_failures,
        'faulted': faulted}, indent=1))
    print(f'{len(chains)} chains, {cycles} shift cycles')
    return 0


# ============================================================================
# Verdict
# ============================================================================

def flipped(bits):
    return bits.translate(str.maketrans('01', '10'))


# Smallest delay and inversion at which the output repeats a sequence
def find_delay(output, sequence, shortest_window):
    cycles = len(output)
    for delay in range(cycles - shortest_window + 1):
        tail = output[delay:]
        head = sequence[:cycles - delay]
        if tail == flipped(head):
            return delay, 1
        if tail == head:
            return delay, 0
    return None


def judge(arguments):
    work = Path(arguments.work)
    expected = json.loads((work / 'expected.json').read_text())
    cycles, in_width, out_width = expected['cycles'], expected['in_width'], expected['out_width']
    stimulus = (work / 'stimulus.txt').read_text().split()
    trace = (work / 'trace.txt').read_text().split() if (work / 'trace.txt').is_file() else []
    if len(trace) != cycles or any(len(line) != out_width for line in trace):
        print(f'SCAN-SHIFT CANNOT RUN: trace holds {len(trace)} of {cycles} cycles')
        return CANNOT_RUN

    sequences = {bit: ''.join(line[in_width - 1 - bit] for line in stimulus) for bit in range(in_width)}
    if any(len(set(sequence)) < 2 for sequence in sequences.values()):
        print('SCAN-SHIFT CANNOT RUN: a scan input sequence is constant')
        return CANNOT_RUN
    outputs = {bit: ''.join(line[out_width - 1 - bit] for line in trace).lower() for bit in range(out_width)}
    window = arguments.window

    for line in expected['coverage']:
        print(line)
    for failure in expected['coverage_failures']:
        print(f'FAIL {failure}')

    passed, failed, failed_inputs = 0, 0, []
    for chain in expected['chains']:
        length, output = chain['length'], outputs[chain['out']]
        parity = length % 2
        wanted = sequences[chain['in']][:cycles - length]
        if parity:
            wanted = flipped(wanted)
        label = (f'chain scan_in[{chain["in"]}] to scan_out[{chain["out"]}]  '
                 f'length {length:4d}  ({", ".join(chain["parts"]) or "no reported chain"})')
        if chain['parts'] and output[length:] == wanted and len(wanted) >= window:
            print(f'{label}  PASS')
            passed += 1
            continue

        tail = output[length:]
        found = find_delay(output, sequences[chain['in']], window) if chain['parts'] else None
        if not chain['parts']:
            reason = 'no chain of the reports starts here'
        elif found and found[0] != length:
            reason = f'measured length {found[0]}'
        elif found:
            reason = 'inverted against the length parity'
        elif 'x' in tail or 'z' in tail:
            first = length + min(index for index in (tail.find('x'), tail.find('z')) if index >= 0)
            reason = f'unknown value from cycle {first}'
        elif len(set(tail)) == 1:
            reason = f'stuck at {tail[0]}'
        else:
            reason = 'output does not repeat its scan input'
            for other, sequence in sequences.items():
                if other != chain['in']:
                    found = find_delay(output, sequence, window)
                    if found:
                        reason = f'carries scan_in[{other}] at length {found[0]}'
                        break
        notes = '; '.join(chain['notes'])
        print(f'{label}  FAIL {reason}' + (f' ({notes})' if notes else ''))
        failed += 1
        failed_inputs.append(chain['in'])

    if expected['faulted']:
        missed = sorted(set(expected['faulted']) - set(failed_inputs))
        others = sorted(set(failed_inputs) - set(expected['faulted']))
        if missed:
            print(f'faulted chains that passed: scan_in {missed}')
        else:
            print(f'every faulted chain failed: scan_in {expected["faulted"]}')
        if others:
            print(f'chains without a fault that failed: scan_in {others}')

    print(f'{passed} chains passed, {failed} failed')
    return 1 if failed or expected['coverage_failures'] else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)

    setup = commands.add_parser('prepare')
    setup.add_argument('--level', required=True)
    setup.add_argument('--work', required=True)
    setup.add_argument('--netlist', action='append', default=[], help='MODULE=FILE')
    setup.add_argument('--report', action='append', default=[], help='MODULE=FILE')
    setup.add_argument('--liberty', nargs='+', required=True)
    setup.add_argument('--fault')
    setup.add_argument('--seed', type=int, default=1)
    setup.add_argument('--margin', type=int, default=128)
    setup.add_argument('--period', type=float, default=10.0)

    verdict = commands.add_parser('judge')
    verdict.add_argument('--work', required=True)
    verdict.add_argument('--window', type=int, default=64)

    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == 'prepare' else judge(arguments)
    except CannotRun as error:
        print(f'SCAN-SHIFT CANNOT RUN: {error}')
        return CANNOT_RUN

    # A fault of this script is no verdict on the design.
    except Exception:
        traceback.print_exc()
        print('SCAN-SHIFT CANNOT RUN: scan_chains.py stopped on an error')
        return CANNOT_RUN


if __name__ == '__main__':
    sys.exit(main())
