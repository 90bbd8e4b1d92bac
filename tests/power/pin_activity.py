#!/usr/bin/env python3

import argparse
import re
import sys

# SAIF
INSTANCE = re.compile(r'^\s*\(INSTANCE\s+(\S+)\s*$')
NET_GROUP = re.compile(r'^\s*\(NET\s*$')
CLOSE = re.compile(r'^\s*\)\s*$')
NET = re.compile(r'^\s*\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TZ (\d+)\)\s*\(TX (\d+)\)\s*\(TB (\d+)\)\s*\(TC (\d+)\)\)\s*$')
HEADER = re.compile(r'^\s*\((TIMESCALE|DURATION)\s+(\S+)\)\s*$')

# VERILOG
VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][\w]+|\d+|[()\[\]{},.;:=])")


def fail(message):
    print(f'pin_activity: {message}', file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_window(path, scope, start_ps):
    """Toggle figures of every net directly in scope, with the time before the window taken off."""
    stack = []
    nets = {}
    end_ps = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            header = HEADER.match(line)
            if header:
                if header.group(1) == 'TIMESCALE' and header.group(2) != '1ps':
                    fail(f'timescale {header.group(2)}, expected 1ps')
                if header.group(1) == 'DURATION':
                    # The simulator writes the time at which the run ended, not the window length.
                    end_ps = int(header.group(2))
                continue
            instance = INSTANCE.match(line)
            if instance:
                stack.append(instance.group(1))
            elif NET_GROUP.match(line):
                stack.append(None)
            elif CLOSE.match(line):
                if stack:
                    stack.pop()
            elif NET.match(line):
                if stack != scope + [None]:
                    continue
                name, t0, t1, tz, tx, tb, toggles = NET.match(line).groups()
                if end_ps is None:
                    fail(f'{path}: nets before the DURATION')
                duration = end_ps - start_ps
                # Time before the window is counted as T0.
                t0 = int(t0) - start_ps
                if t0 < 0 or t0 + int(t1) + int(tz) + int(tx) != duration:
                    fail(f'line {number}: {name} does not cover the window ({line.strip()})')
                # The first sample counts as a toggle when a net is high, so a net that stays high
                # is given none.
                toggles = int(toggles)
                if int(t1) == duration:
                    toggles = 0
                nets[name.replace('\\', '')] = (t0, int(t1), int(tz), int(tx), int(tb), toggles)
    if end_ps is None:
        fail(f'{path}: no DURATION')
    if end_ps <= start_ps:
        fail(f'the run ended at {end_ps} ps, before the window opened at {start_ps} ps')
    return nets, end_ps


def read_netlist(path, top):
    """Ports, bus widths and the pin connections of every instance in the flat top module."""
    with open(path) as handle:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', handle.read(), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    position = 0
    found = False
    ports = []
    buses = {}
    instances = []

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def expression():
        """Bits of a connection, most significant first; None for a constant bit."""
        token = take()
        if token == '{':
            bits = []
            while True:
                bits += expression()
                separator = take()
                if separator == '}':
                    return bits
                if separator != ',':
                    fail(f'{path}: unexpected {separator!r} in a concatenation')
        if re.match(r"\d+'", token):
            return [None] * int(token.split("'")[0])
        name = plain(token)
        if tokens[position] == '[':
            take()
            index = take()
            if take() != ']':
                fail(f'{path}: part selects are not handled ({name})')
            return [f'{name}[{index}]']
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token != 'module':
            continue
        name = take()
        if name != top:
            continue
        found = True
        while tokens[position] != ';':
            position += 1
        take()
        while True:
            token = take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                width = None
                if tokens[position] == '[':
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    name = plain(take())
                    if width:
                        buses[name] = width
                    if token != 'wire':
                        bits = [name] if not width else [
                            f'{name}[{bit}]' for bit in range(min(width), max(width) + 1)]
                        ports += bits
                    separator = take()
                    if separator == ';':
                        break
            elif token == 'assign':
                while take() != ';':
                    pass
            else:
                cell = token
                instance = plain(take())
                if take() != '(':
                    fail(f'{path}: expected ( after {cell} {instance}')
                pins = []
                while tokens[position] != ')':
                    if take() != '.':
                        fail(f'{path}: only named connections are handled ({instance})')
                    pin = take()
                    take()
                    bits = [] if tokens[position] == ')' else expression()
                    take()
                    pins.append((pin, bits))
                    if tokens[position] == ',':
                        take()
                take()
                take()
                instances.append((cell, instance, pins))
        break
    if not found:
        fail(f'{path}: no module {top}')
    return ports, instances


def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser(description='Net toggles of one dump window as a SAIF of cell pins.')
    parser.add_argument('netlist')
    parser.add_argument('dump', help='SAIF written by the simulator')
    parser.add_argument('output')
    parser.add_argument('--top', default='emei_rpt')
    parser.add_argument('--scope', required=True, help='path of the design instance in the dump, / separated')
    parser.add_argument('--from-ns', type=float, required=True, help='time at which the dump was opened')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--period-ns', type=float, required=True)
    options = parser.parse_args()

    scope = options.scope.split('/')
    start_ps = int(round(options.from_ns * 1000))
    nets, end_ps = read_window(options.dump, scope, start_ps)
    if not nets:
        fail(f'no nets under {options.scope} in {options.dump}')
    duration = end_ps - start_ps

    # The clock port toggles twice a period, so its count checks the window.
    if options.clock not in nets:
        fail(f'no net {options.clock} under {options.scope}')
    expected = 2 * duration / (options.period_ns * 1000)
    clock_toggles = nets[options.clock][5]
    if abs(clock_toggles - expected) > 0.01 * expected + 2:
        fail(f'{options.clock} toggles {clock_toggles} times in {duration / 1000:.3f} ns, expected {expected:.0f}')

    ports, instances = read_netlist(options.netlist, options.top)

    def figures(values):
        t0, t1, tz, tx, tb, toggles = values
        return f'(T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {toggles})'

    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "pin_activity.py")',
             '(DIVIDER / )', '(TIMESCALE 1ps)', f'(DURATION {duration})']
    lines += [f'(INSTANCE {name}' for name in scope]
    lines.append('(NET')
    missing = []
    for port in ports:
        if port in nets:
            lines.append(f'({escaped(port)} {figures(nets[port])})')
        else:
            missing.append(port)
    lines.append(')')
    pins = 0
    for cell, instance, connections in instances:
        entries = []
        for pin, bits in connections:
            for index, net in enumerate(bits):
                if net is None:
                    continue
                name = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                if net in nets:
                    entries.append(f'({escaped(name)} {figures(nets[net])})')
                else:
                    missing.append(f'{instance}/{name} ({net})')
        if entries:
            lines.append(f'(INSTANCE {instance}')
            lines.append('(NET')
            lines += entries
            lines.append(')')
            lines.append(')')
            pins += len(entries)
    lines += [')'] * len(scope)
    lines.append(')')
    with open(options.output, 'w') as target:
        target.write('\n'.join(lines) + '\n')

    with open(options.output + '.missing', 'w') as target:
        target.write(''.join(f'{name}\n' for name in missing))
    print(f'pin_activity: window {options.from_ns:.3f} to {end_ps / 1000:.3f} ns '
          f'({duration / (options.period_ns * 1000):.0f} cycles), {len(nets)} nets, {pins} pins written, '
          f'{len(missing)} pins without a dumped net, {options.clock} toggles {clock_toggles}')


if __name__ == '__main__':
    main()
