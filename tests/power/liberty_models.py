#!/usr/bin/env python3

import argparse
import gzip
import re
import sys


# LIBERTY READER
TOKEN = re.compile(
    r'\s*(?:'
    r'(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*)[ \t]*;?'
    r'|(?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;?'
    r')', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [arg.strip().strip('"') for arg in args.split(',')] if args.strip() else []
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    root = Group('root', '')
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise SystemExit(f'{path}: cannot parse near: {text[position:position + 80]!r}')
            break
        position = match.end()
        if match.group('group'):
            group = Group(match.group('group'), match.group('args'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group('close'):
            stack.pop()
        elif match.group('name'):
            stack[-1].attributes[match.group('name')] = match.group('value').strip().strip('"')
    return root


# BOOLEAN FUNCTIONS
# Inversion binds first, then XOR, then AND, then OR, as Liberty defines them.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()])")


class FunctionParser:
    def __init__(self, text, names):
        self.tokens = FUNCTION_TOKEN.findall(text)
        joined = ''.join(self.tokens)
        if joined != re.sub(r'\s+', '', text):
            raise ValueError(f'unknown symbol in function {text!r}')
        self.position = 0
        self.names = names

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f'trailing {self.peek()!r}')
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() in ('*', '&') or self.starts_operand():
            if self.peek() in ('*', '&'):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def starts_operand(self):
        token = self.peek()
        return token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token))

    def parse_unary(self):
        token = self.take()
        if token == '!':
            operand = '~' + self.parse_unary()
        elif token == '(':
            operand = self.parse_or()
            if self.take() != ')':
                raise ValueError('missing )')
        elif token in ('0', '1'):
            operand = "1'b" + token
        elif token is not None and re.match(r'[A-Za-z_]', token):
            if token not in self.names:
                raise ValueError(f'unknown name {token!r}')
            operand = token
        else:
            raise ValueError(f'unexpected {token!r}')
        while self.peek() == "'":
            self.take()
            operand = '~' + operand
        return operand


def verilog_function(text, names):
    return FunctionParser(text, names).parse()


# CELL MODELS
def state_names(cell):
    names = []
    for kind in ('ff', 'latch'):
        for group in cell.find(kind):
            names.extend(group.args)
    for pin in cell.find('pin'):
        if pin.attributes.get('direction') == 'internal':
            names.append(pin.args[0])
    return names


def storage_lines(cell, names):
    lines = []
    for group in cell.find('ff'):
        state, inverse = group.args
        attributes = group.attributes
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        lines.append(f'  wire clock_event = {verilog_function(attributes["clocked_on"], names)};')
        events = ['posedge clock_event']
        branches = []
        if 'clear' in attributes and 'preset' in attributes:
            both = {'L': "1'b0", 'H': "1'b1"}.get(attributes.get('clear_preset_var1'))
            if both is None:
                raise ValueError(f'{cell.args[0]}: clear and preset together give {attributes.get("clear_preset_var1")}')
            lines.append(f'  wire clear_event = {verilog_function(attributes["clear"], names)};')
            lines.append(f'  wire preset_event = {verilog_function(attributes["preset"], names)};')
            events += ['posedge clear_event', 'posedge preset_event']
            branches += [f'if (clear_event && preset_event) {state} <= {both};',
                         f'else if (clear_event) {state} <= 1\'b0;',
                         f'else if (preset_event) {state} <= 1\'b1;']
        elif 'clear' in attributes:
            lines.append(f'  wire clear_event = {verilog_function(attributes["clear"], names)};')
            events.append('posedge clear_event')
            branches.append(f'if (clear_event) {state} <= 1\'b0;')
        elif 'preset' in attributes:
            lines.append(f'  wire preset_event = {verilog_function(attributes["preset"], names)};')
            events.append('posedge preset_event')
            branches.append(f'if (preset_event) {state} <= 1\'b1;')
        next_state = verilog_function(attributes['next_state'], names)
        branches.append(('else ' if branches else '') + f'{state} <= {next_state};')
        lines.append(f'  always @({" or ".join(events)})')
        lines += ['    ' + branch for branch in branches]
    for group in cell.find('latch'):
        state, inverse = group.args
        attributes = group.attributes
        if 'clear' in attributes or 'preset' in attributes:
            raise ValueError(f'{cell.args[0]}: latch with clear or preset')
        lines.append(f'  reg {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        # Nonblocking, so that a flop clocked on the edge that opens the latch takes its old value.
        lines.append(f'  always @*')
        lines.append(f'    if ({verilog_function(attributes["enable"], names)}) '
                     f'{state} <= {verilog_function(attributes["data_in"], names)};')
    for group in cell.find('statetable'):
        inputs = group.args[0].split()
        outputs = group.args[1].split()
        if len(outputs) != 1:
            raise ValueError(f'{cell.args[0]}: statetable with {len(outputs)} outputs')
        state = outputs[0]
        lines.append(f'  reg {state};')
        lines.append('  always @*')
        first = True
        for row in group.attributes['table'].split(','):
            fields = [field.split() for field in row.split(':')]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise ValueError(f'{cell.args[0]}: statetable row {row!r}')
            terms = []
            for name, level in zip(inputs, fields[0]):
                if level == 'H':
                    terms.append(name)
                elif level == 'L':
                    terms.append(f'~{name}')
                elif level != '-':
                    raise ValueError(f'{cell.args[0]}: statetable level {level!r}')
            if fields[1] != ['-']:
                raise ValueError(f'{cell.args[0]}: statetable row depends on the state')
            condition = ' & '.join(terms) if terms else "1'b1"
            keyword = 'if' if first else 'else if'
            first = False
            target = fields[2][0]
            if target == 'N':
                lines.append(f'    {keyword} ({condition}) ;')
            elif target in ('L', 'H'):
                lines.append(f'    {keyword} ({condition}) {state} <= 1\'b{1 if target == "H" else 0};')
            else:
                raise ValueError(f'{cell.args[0]}: statetable output {target!r}')
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.find('pin') if pin.attributes.get('direction') in ('input', 'output')]
    inputs = [pin.args[0] for pin in pins if pin.attributes['direction'] == 'input']
    outputs = [pin for pin in pins if pin.attributes['direction'] == 'output']
    names = set(inputs) | set(state_names(cell))
    ports = [f'input {pin}' for pin in inputs] + [f'output {pin.args[0]}' for pin in outputs]
    lines = [f'module {name} ({", ".join(ports)});']
    lines += storage_lines(cell, names)
    for pin in outputs:
        function = pin.attributes.get('function') or pin.attributes.get('state_function')
        if function is None:
            raise ValueError(f'{name}: output {pin.args[0]} has no function')
        lines.append(f'  assign {pin.args[0]} = {verilog_function(function, names)};')
    lines.append('endmodule')
    return lines


# NETLIST CELLS
def netlist_cells(path):
    with open(path) as handle:
        text = handle.read()
    declared = set(re.findall(r'^\s*module\s+(\w+)', text, re.M))
    used = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        kind = match.group(1)
        if kind in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg') or kind in declared:
            continue
        connected = '.' in match.group(3)
        used[kind] = used.get(kind, False) or connected
    return used


def main():
    parser = argparse.ArgumentParser(description='Zero-delay Verilog models of the cells that a netlist uses, from Liberty.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro', nargs='*', default=[], help='cells modelled elsewhere')
    parser.add_argument('--also', nargs='*', default=[], help='cells that the RTL instantiates')
    options = parser.parse_args()

    used = netlist_cells(options.netlist)
    for kind in options.also:
        used[kind] = True
    cells = {}
    for path in options.liberty:
        for library in read_liberty(path).find('library'):
            for cell in library.find('cell'):
                cells.setdefault(cell.args[0], cell)

    lines = ['// Generated by tests/power/liberty_models.py from the TT Liberty; do not edit.']
    missing = []
    for kind in sorted(used):
        if kind in options.macro:
            continue
        if kind in cells:
            try:
                lines += cell_model(cells[kind])
            except (ValueError, KeyError) as error:
                raise SystemExit(f'liberty_models: {kind}: {error}')
        elif not used[kind]:
            # Taps, fill and decap carry no signal pins and are absent from Liberty.
            lines.append(f'module {kind};')
            lines.append('endmodule')
        else:
            missing.append(kind)
    if missing:
        raise SystemExit(f'liberty_models: no Liberty cell for {", ".join(missing)}')
    with open(options.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'liberty_models: {len(used)} cell types, {len(cells)} in Liberty')


if __name__ == '__main__':
    sys.exit(main())
