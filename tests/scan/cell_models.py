#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Behavioural cell models from Liberty for Verilator
# ==============================================================================

import argparse
import re
import sys

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<string>"(?:[^"\\]|\\.)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment'):
            continue
        value = match.group(kind)
        if kind == 'string':
            value = value[1:-1].replace('\\\n', '')
        tokens.append(value)
    return tokens


def parse_group(tokens, position):
    # tokens[position] is the group's keyword
    kind = tokens[position]
    position += 2
    names = []
    while tokens[position] != ')':
        if tokens[position] != ',':
            names.append(tokens[position])
        position += 1
    position += 1
    group = Group(kind, names)
    if tokens[position] != '{':
        raise ValueError(f'group {kind} without body')
    position += 1
    while tokens[position] != '}':
        name = tokens[position]
        following = tokens[position + 1]
        if following == ':':
            value = tokens[position + 2]
            group.attributes[name] = value
            position += 3
            if tokens[position] == ';':
                position += 1
        elif following == '(':
            close = position + 2
            while tokens[close] != ')':
                close += 1
            if tokens[close + 1] == '{':
                child, position = parse_group(tokens, position)
                group.groups.append(child)
            else:
                position = close + 1
                if tokens[position] == ';':
                    position += 1
        else:
            raise ValueError(f'unexpected token {name!r} in group {kind}')
    return group, position + 1


def read_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    library, _ = parse_group(tokens, 0)
    return library

# ------------------------------------------------------------------------------
# Boolean expressions
# ------------------------------------------------------------------------------
# Liberty writes NOT as ! or a trailing ', AND as * & or a space, OR as + |.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]]*|[01]|[!'*&+|^()])")


def expression_to_verilog(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise ValueError(f'unparsed expression {text!r}')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            result = f'~{primary()}'
        elif token == '(':
            result = f'({disjunction()})'
            if take() != ')':
                raise ValueError(f'unbalanced expression {text!r}')
        elif token in ('0', '1'):
            result = f"1'b{token}"
        elif re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f'unexpected {token!r} in {text!r}')
        while peek() == "'":
            take()
            result = f'~{result}'
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == '^':
            take()
            terms.append(conjunction())
        return ' ^ '.join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join(terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f'trailing tokens in {text!r}')
    return result

# ------------------------------------------------------------------------------
# Model writer
# ------------------------------------------------------------------------------
PRESET_VALUE = {'L': "1'b0", 'H': "1'b1", 'N': None, 'T': None, 'X': "1'b0"}


def pin_groups(cell):
    return [pin for pin in cell.children('pin') if pin.get('direction') != 'internal']


def storage_block(storage, kind):
    state, state_inverted = storage.names
    lines = [f'  logic {state};', f'  logic {state_inverted};']
    clear = storage.get('clear')
    preset = storage.get('preset')
    if clear:
        lines.append(f'  wire clear_active = {expression_to_verilog(clear)};')
    if preset:
        lines.append(f'  wire preset_active = {expression_to_verilog(preset)};')

    # Both asynchronous controls active at once
    both = []
    if clear and preset:
        first = PRESET_VALUE[storage.get('clear_preset_var1', 'L').strip('"')] or "1'b0"
        second = PRESET_VALUE[storage.get('clear_preset_var2', 'L').strip('"')] or "1'b0"
        both = [f'    if (clear_active && preset_active) begin',
                f'      {state} <= {first};',
                f'      {state_inverted} <= {second};',
                f'    end else']
    branches = []
    if clear:
        branches += [f'    if (clear_active) begin',
                     f'      {state} <= 1\'b0;',
                     f'      {state_inverted} <= 1\'b1;',
                     f'    end else']
    if preset:
        branches += [f'    if (preset_active) begin',
                     f'      {state} <= 1\'b1;',
                     f'      {state_inverted} <= 1\'b0;',
                     f'    end else']

    if kind == 'ff':
        clock = expression_to_verilog(storage.get('clocked_on'))
        data = expression_to_verilog(storage.get('next_state'))
        lines.append(f'  wire clock_active = {clock};')
        events = ['posedge clock_active']
        if clear:
            events.append('posedge clear_active')
        if preset:
            events.append('posedge preset_active')
        lines.append(f'  always @({" or ".join(events)})')
        final = [f'    begin',
                 f'      {state} <= {data};',
                 f'      {state_inverted} <= ~({data});',
                 f'    end']
        # A control released while the other stays active hands the state
        # to that one, which no rising edge shows.
        if clear and preset:
            final += [f'  always @(negedge clear_active)',
                      f'    if (preset_active) begin',
                      f'      {state} <= 1\'b1;',
                      f'      {state_inverted} <= 1\'b0;',
                      f'    end',
                      f'  always @(negedge preset_active)',
                      f'    if (clear_active) begin',
                      f'      {state} <= 1\'b0;',
                      f'      {state_inverted} <= 1\'b1;',
                      f'    end']
    else:
        enable = expression_to_verilog(storage.get('enable'))
        data = expression_to_verilog(storage.get('data_in'))
        lines.append(f'  wire enable_active = {enable};')
        lines.append('  always_latch')
        final = [f'    if (enable_active) begin',
                 f'      {state} <= {data};',
                 f'      {state_inverted} <= ~({data});',
                 f'    end']
    return lines + both + branches + final


def cell_model(cell):
    name = cell.names[0]
    pins = pin_groups(cell)
    ports = []
    for pin in pins:
        direction = pin.get('direction')
        if direction not in ('input', 'output', 'inout'):
            raise ValueError(f'{name}: pin {pin.names[0]} has direction {direction}')
        ports.append(f'  {direction} wire {pin.names[0]}')

    body = []
    for kind in ('ff', 'latch'):
        for storage in cell.children(kind):
            body += storage_block(storage, kind)

    for pin in pins:
        function = pin.get('function')
        if pin.get('direction') != 'output' or function is None:
            continue
        value = expression_to_verilog(function)
        three_state = pin.get('three_state')
        if three_state:
            value = f"({expression_to_verilog(three_state)}) ? 1'bz : ({value})"
        body.append(f'  assign {pin.names[0]} = {value};')

    lines = [f'module {name} (', ',\n'.join(ports), ');'] if ports else [f'module {name} ();']
    if body:
        lines += [''] + body + ['']
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def hand_written_modules(paths):
    modules = set()
    for path in paths:
        with open(path) as handle:
            modules.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.MULTILINE))
    return modules


def main():
    parser = argparse.ArgumentParser(description='Writes Verilator models of a Liberty library')
    parser.add_argument('liberty')
    parser.add_argument('output')
    parser.add_argument('--hand-written', nargs='*', default=[],
                        help='model files that must define every cell left out here')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    covered = hand_written_modules(arguments.hand_written)
    written = []
    left_out = []
    models = []
    for cell in library.children('cell'):
        name = cell.names[0]
        if cell.children('statetable') or cell.get('clock_gating_integrated_cell'):
            left_out.append(name)
            continue
        models.append(cell_model(cell))
        written.append(name)

    missing = [name for name in left_out if name not in covered]
    if missing:
        sys.exit(f'cell_models: no hand-written model of {", ".join(missing)}')

    header = [
        '// ============================================================================',
        f'// {arguments.output.rsplit("/", 1)[-1]}',
        '// Generated by tests/scan/cell_models.py, do not edit',
        '// ============================================================================',
        f'// Source library {library.names[0]}, {len(written)} cells',
        f'// Hand-written models: {", ".join(left_out) or "none"}',
        '',
        '/* verilator lint_off UNUSEDSIGNAL */',
        '/* verilator lint_off LATCH */',
        '',
    ]
    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(header))
        handle.write('\n'.join(models))
    print(f'cell_models: {len(written)} cells written, {len(left_out)} hand-written')


if __name__ == '__main__':
    main()
