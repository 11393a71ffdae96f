#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chain tracing through gate-level netlists
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import read_liberty  # noqa: E402

# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'''
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+) |
    (?P<word>[A-Za-z_$][A-Za-z0-9_$]*) |
    (?P<punct>[()\[\]{}.,;:=#])
''', re.VERBOSE | re.DOTALL)

DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'reg', 'logic'}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.assigns = []
        self.instances = []


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f'{path}: cannot read {text[position:match.start()][:40]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        value = match.group(kind)
        if kind == 'escaped':
            value = value[1:]
        tokens.append(value)
    if position != len(text):
        raise ValueError(f'{path}: cannot read {text[position:][:40]!r}')
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f'{self.path}: expected {expected!r}, found {token!r}')
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        high = self.number()
        self.take(':')
        low = self.number()
        self.take(']')
        return high, low

    # Expressions become lists of terms, most significant first: (name, index),
    # where index is None for a whole signal, or a constant ('const', value).
    def expression(self):
        if self.peek() == '{':
            self.take('{')
            if self.peek(1) == '{':
                count = self.number()
                self.take('{')
                inner = self.expression()
                self.take('}')
                self.take('}')
                return inner * count
            terms = self.expression()
            while self.peek() == ',':
                self.take(',')
                terms += self.expression()
            self.take('}')
            return terms
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == '[':
            self.take('[')
            high = self.number()
            if self.peek() == ':':
                self.take(':')
                low = self.number()
                self.take(']')
                step = -1 if high >= low else 1
                return [(token, index) for index in range(high, low + step, step)]
            self.take(']')
            return [(token, high)]
        return [(token, None)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    if base == 's':
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace('_', '').lower()
    width = int(width) if width else 32
    radix = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base]
    if any(digit in 'xz' for digit in digits):
        return [('const', 'x')] * width
    number = int(digits, radix)
    return [('const', (number >> bit) & 1) for bit in range(width - 1, -1, -1)]


def read_netlist(path, modules):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read(), path), path)
    while reader.peek() is not None:
        if reader.peek() != 'module':
            raise ValueError(f'{path}: expected module, found {reader.peek()!r}')
        reader.take('module')
        module = Module(reader.take())
        if reader.peek() == '(':
            reader.take('(')
            while reader.peek() != ')':
                token = reader.take()
                if token in DECLARATIONS:
                    width = reader.range()
                    name = reader.take()
                    if width:
                        module.ranges[name] = width
                    module.ports.append(name)
                elif token != ',':
                    module.ports.append(token)
            reader.take(')')
        reader.take(';')
        read_module_body(reader, module)
        if module.name in modules:
            raise ValueError(f'{path}: module {module.name} defined twice')
        modules[module.name] = module


def read_module_body(reader, module):
    while True:
        token = reader.take()
        if token == 'endmodule':
            return
        if token in DECLARATIONS:
            width = reader.range()
            while True:
                name = reader.take()
                if width:
                    module.ranges[name] = width
                if reader.peek() == '=':
                    reader.take('=')
                    module.assigns.append(([(name, None)], reader.expression()))
                if reader.take() == ';':
                    break
        elif token == 'assign':
            while True:
                left = reader.expression()
                reader.take('=')
                right = reader.expression()
                module.assigns.append((left, right))
                if reader.take() == ';':
                    break
        else:
            cell = token
            if reader.peek() == '#':
                reader.take('#')
                reader.take('(')
                depth = 1
                while depth:
                    step = reader.take()
                    depth += {'(': 1, ')': -1}.get(step, 0)
            name = reader.take()
            reader.take('(')
            connections = {}
            while reader.peek() != ')':
                if reader.peek() == ',':
                    reader.take(',')
                    continue
                reader.take('.')
                pin = reader.take()
                reader.take('(')
                connections[pin] = reader.expression() if reader.peek() != ')' else []
                reader.take(')')
            reader.take(')')
            reader.take(';')
            module.instances.append((cell, name, connections))

# ------------------------------------------------------------------------------
# Flattening
# ------------------------------------------------------------------------------
class Nets:
    def __init__(self):
        self.parent = []

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.nets = Nets()
        self.leaves = []
        self.constants = {}
        self.top_binding = {}

    def bits_of(self, module, name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]

    def elaborate(self, module, prefix, binding):
        local = dict(binding)

        def net_of(term):
            if term[0] == 'const':
                key = ('const', term[1])
                if key not in self.constants:
                    self.constants[key] = self.nets.new()
                return self.constants[key]
            name, index = term
            if index is None and name in module.ranges:
                raise ValueError(f'{module.name}: whole bus {name} in a one-bit place')
            if term not in local:
                local[term] = self.nets.new()
            return local[term]

        def expand(terms):
            bits = []
            for name, index in terms:
                if name != 'const' and index is None:
                    bits += self.bits_of(module, name)
                else:
                    bits.append((name, index))
            return bits

        for left, right in module.assigns:
            left_bits = expand(left)
            right_bits = expand(right)
            right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
                [('const', 0)] * (len(left_bits) - len(right_bits)) + right_bits
            for first, second in zip(left_bits, right_bits):
                self.nets.join(net_of(first), net_of(second))

        for cell, name, connections in module.instances:
            path = f'{prefix}{name}'
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, terms in connections.items():
                    pin_bits = self.bits_of(child, pin)
                    bits = expand(terms)
                    if len(bits) != len(pin_bits):
                        raise ValueError(f'{path}: pin {pin} has {len(bits)} bits for {len(pin_bits)}')
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_binding[pin_bit] = net_of(bit)
                self.elaborate(child, f'{path}/', child_binding)
            elif cell in self.cells:
                pins = {}
                for pin, terms in connections.items():
                    bits = expand(terms)
                    pins[pin] = [net_of(bit) for bit in bits]
                self.leaves.append((cell, path, pins))
            else:
                raise ValueError(f'{path}: {cell} is neither a module of the netlist nor a library cell')
        return local

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
def classify(library_paths):
    cells = {}
    for path in library_paths:
        for cell in read_liberty(path).children('cell'):
            pins = {}
            functions = {}
            for pin in cell.children('pin'):
                pins[pin.names[0]] = pin.get('direction')
                if pin.get('function'):
                    functions[pin.names[0]] = re.sub(r'[\s()]', '', pin.get('function'))
            for bus in cell.children('bus'):
                for pin in bus.children('pin'):
                    pins[pin.names[0]] = pin.get('direction')
                pins[bus.names[0]] = bus.get('direction')
            inputs = [pin for pin, direction in pins.items() if direction == 'input']
            outputs = [pin for pin, direction in pins.items() if direction == 'output']
            kind = 'other'
            if cell.children('ff') and 'SCD' in pins and 'SCE' in pins:
                kind = 'scan_flop'
            elif cell.children('ff'):
                kind = 'flop'
            elif cell.children('latch') and 'D' in pins and 'Q' in pins:
                kind = 'latch'
            elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
                function = functions[outputs[0]]
                if function == inputs[0]:
                    kind = 'buffer'
                elif function in (f'!{inputs[0]}', f"{inputs[0]}'"):
                    kind = 'inverter'
            cells[cell.names[0]] = {'kind': kind, 'inputs': inputs, 'outputs': outputs,
                                    'functions': functions}
    return cells

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
def trace(design, cells, top, chain_ports):
    nets = design.nets
    loads = {}
    drivers = {}
    for leaf in design.leaves:
        cell, path, pins = leaf
        info = cells[cell]
        for pin, bits in pins.items():
            for net in bits:
                net = nets.find(net)
                if pin in info['outputs']:
                    drivers.setdefault(net, []).append((leaf, pin))
                elif pin in info['inputs']:
                    loads.setdefault(net, []).append((leaf, pin))

    top_nets = design.top_binding

    def port_net(name, index):
        return nets.find(top_nets[(name, index)])

    def output_net(leaf, pin):
        bits = leaf[2].get(pin, [])
        return nets.find(bits[0]) if bits else None

    # Every element the chain may pass next, reached through buffers and inverters
    def successors(start, inversion, chain_end):
        found = []
        pending = [(start, inversion)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == chain_end:
                found.append(('end', None, parity))
            for leaf, pin in loads.get(net, []):
                kind = cells[leaf[0]]['kind']
                if kind == 'scan_flop' and pin == 'SCD':
                    found.append(('flop', leaf, parity))
                elif kind == 'latch' and pin == 'D':
                    found.append(('lockup', leaf, parity))
                elif kind in ('buffer', 'inverter'):
                    following = output_net(leaf, cells[leaf[0]]['outputs'][0])
                    if following is not None:
                        pending.append((following, parity ^ (kind == 'inverter')))
        return found

    def leaving(leaf, parity):
        # A flop or latch passes its chain bit on from Q, or inverted from Q_N
        starts = []
        for pin, inverted in (('Q', 0), ('Q_N', 1)):
            net = output_net(leaf, pin)
            if net is not None:
                starts.append((net, parity ^ inverted))
        return starts

    chains = []
    for index in chain_ports:
        chain = {'index': index, 'flops': [], 'lockups': [], 'inverted': 0, 'error': None}
        chains.append(chain)
        try:
            chain_end = port_net('scan_out', index)
            fronts = [(port_net('scan_in', index), 0)]
        except KeyError:
            chain['error'] = f'{top} has no scan_in[{index}] or scan_out[{index}]'
            continue
        visited = set()
        while chain['error'] is None:
            found = []
            for net, parity in fronts:
                found += successors(net, parity, chain_end)
            if len(found) != 1:
                if not found:
                    chain['error'] = 'broken after ' + (chain['flops'][-1] if chain['flops'] else 'scan_in')
                else:
                    names = ', '.join('scan_out' if item[0] == 'end' else item[1][1] for item in found[:4])
                    chain['error'] = f'fans out to {len(found)} elements ({names})'
                break
            kind, leaf, parity = found[0]
            if kind == 'end':
                chain['inverted'] = parity
                break
            if leaf[1] in visited:
                chain['error'] = f'loops back to {leaf[1]}'
                break
            visited.add(leaf[1])
            (chain['flops'] if kind == 'flop' else chain['lockups']).append(leaf[1])
            fronts = leaving(leaf, parity)
    return chains

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description='Traces scan chains for the scan shift simulation')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--header', required=True, help='SystemVerilog include written for the bench')
    parser.add_argument('--report', required=True)
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    cells = classify(arguments.liberty)
    modules = {}
    for path in arguments.netlists:
        read_netlist(path, modules)

    # The design's top is the one known top that no other module instantiates
    instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in ('hull_txbf', 'txbf_part') if name in modules and name not in instantiated]
    if len(tops) != 1:
        sys.exit(f'scan_chains: expected one of hull_txbf or txbf_part as top, found {tops or "none"}')
    top = tops[0]
    chain_ports = range(36) if top == 'hull_txbf' else range(8)

    design = Design(modules, cells)
    module = modules[top]
    for port in module.ports:
        for bit in design.bits_of(module, port):
            design.top_binding[bit] = design.nets.new()
    design.elaborate(module, '', design.top_binding)

    chains = trace(design, cells, top, chain_ports)

    scan_flops = [leaf[1] for leaf in design.leaves if cells[leaf[0]]['kind'] == 'scan_flop']
    plain_flops = [leaf[1] for leaf in design.leaves if cells[leaf[0]]['kind'] == 'flop']
    chained = {name for chain in chains for name in chain['flops']}
    off_chain = sorted(set(scan_flops) - chained)

    # Report
    lines = [f'top {top}', f'scan flops {len(scan_flops)}', f'on chains {len(chained)}',
             f'scan flops off chains {len(off_chain)}', f'plain flops {len(plain_flops)}', '']
    for chain in chains:
        state = chain['error'] or 'traced'
        first = chain['flops'][0] if chain['flops'] else '-'
        last = chain['flops'][-1] if chain['flops'] else '-'
        lines.append(f'chain {chain["index"]:2d}  length {len(chain["flops"]):5d}  '
                     f'lockups {len(chain["lockups"]):2d}  inverted {chain["inverted"]}  '
                     f'{state}  first {first}  last {last}')
    lines += [''] + [f'off chain {name}' for name in off_chain[:50]]
    lines += [f'plain flop {name}' for name in sorted(plain_flops)[:50]]
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # Header: length -1 marks a chain that could not be traced
    lengths = [len(chain['flops']) if chain['error'] is None else -1 for chain in chains]
    inverted = [chain['inverted'] for chain in chains]
    header = [
        '// Generated by tests/scan/scan_chains.py, do not edit',
        f'`define SCAN_TOP_{top.upper()}',
        f'localparam int SCAN_CHAINS = {len(chains)};',
        f'localparam int SCAN_FLOPS = {len(scan_flops)};',
        f'localparam int SCAN_FLOPS_OFF_CHAINS = {len(off_chain)};',
        f'localparam int PLAIN_FLOPS = {len(plain_flops)};',
        f'localparam int LONGEST_CHAIN = {max([1] + lengths)};',
        f'localparam int CHAIN_LENGTH [SCAN_CHAINS] = \'{{{", ".join(map(str, lengths))}}};',
        f'localparam bit CHAIN_INVERTED [SCAN_CHAINS] = \'{{{", ".join(map(str, inverted))}}};',
    ]
    with open(arguments.header, 'w') as handle:
        handle.write('\n'.join(header) + '\n')

    print(f'scan_chains: top {top}, {len(scan_flops)} scan flops, {len(chained)} on '
          f'{sum(1 for chain in chains if chain["error"] is None)} traced chains of {len(chains)}')
    for chain in chains:
        if chain['error']:
            print(f'scan_chains: chain {chain["index"]} {chain["error"]}')


if __name__ == '__main__':
    main()
