#!/usr/bin/env python3
"""Which input ports of a flat netlist reach logic before their first register.

    scripts/port_logic.py NETLIST.v [TOP]

From each input port the script follows the port's net through buffers and
hold delay cells only. A port whose net reaches nothing but register inputs
(and macro or partition pins) that way is captured in a register beside its
pin; a port that reaches any other cell is listed with the cells it reaches.
The port's own buffer counts as a buffer. Exits 1 if the netlist has no
module TOP or no input port.
"""

import re
import sys

PASS_THROUGH = re.compile(r'^(BUF|HB)')
REGISTER = re.compile(r'^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'CON', 'SN', 'GCLK'}


def read_module(path, top):
    text = open(path).read()
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        sys.exit(f'port logic: no module {top} in {path}')
    body = match.group(1)
    inputs = []
    for decl in re.finditer(r'\binput\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', body):
        names = [n.strip() for n in decl.group(4).split(',')]
        for name in names:
            if decl.group(1):
                high, low = int(decl.group(2)), int(decl.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.append(f'{name}[{bit}]')
            else:
                inputs.append(name)
    cells = []
    statements = re.sub(r'//.*', '', body).split(';')
    for statement in statements:
        statement = statement.strip()
        match = re.match(r'^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)$', statement, re.S)
        if not match or match.group(1) in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip()
        cells.append((match.group(1), match.group(2), pins))
    return inputs, cells


def normal(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].split(' ')[0]
    return re.sub(r'\s+', '', net)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else 'runoff'
    inputs, cells = read_module(path, top)
    if not inputs:
        sys.exit('port logic: no input port')
    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if not net:
                continue
            loads.setdefault(normal(net), []).append((master, name, pin))
    outputs_of = {}
    for master, name, pins in cells:
        if PASS_THROUGH.match(master):
            outputs_of[name] = normal(pins.get('Y', ''))
    through_logic = {}
    for port in inputs:
        seen = set()
        frontier = [normal(port)]
        reached = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for master, name, pin in loads.get(net, []):
                if pin in OUTPUT_PINS:
                    continue
                if PASS_THROUGH.match(master) and pin == 'A':
                    frontier.append(outputs_of[name])
                elif REGISTER.match(master) or not master.endswith(('_R', '_L', '_SL')):
                    continue
                else:
                    reached.add(f'{name} ({master}/{pin})')
        if reached:
            through_logic[port] = sorted(reached)
    print(f'port logic: {len(inputs)} input bits of {top} in {path}')
    for port in inputs:
        if port in through_logic:
            cells_reached = through_logic[port]
            print(f'port logic: {port} reaches {len(cells_reached)} logic cells before a register: '
                  + ', '.join(cells_reached[:4]) + (' ...' if len(cells_reached) > 4 else ''))
    # The registers and macro pins behind each port that reaches logic
    outputs_all = {}
    for master, name, pins in cells:
        outputs_all[name] = [normal(net) for pin, net in pins.items() if pin in OUTPUT_PINS and net]
    for port in inputs:
        if port not in through_logic:
            continue
        seen = set()
        frontier = [normal(port)]
        ends = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for master, name, pin in loads.get(net, []):
                if pin in OUTPUT_PINS:
                    continue
                if REGISTER.match(master) or not master.endswith(('_R', '_L', '_SL')):
                    ends.add(f'{name}/{pin}')
                else:
                    frontier.extend(outputs_all[name])
        print(f'port logic: {port} ends at {len(ends)} register or macro pins: ' + ', '.join(sorted(ends)[:12])
              + (' ...' if len(ends) > 12 else ''))
    print(f'port logic: {len(inputs) - len(through_logic)} input bits reach only registers, '
          f'{len(through_logic)} reach logic first')


if __name__ == '__main__':
    main()
