#!/usr/bin/env python3
# Functional ECO patch

import argparse
import fnmatch
import gzip
import hashlib
import os
import random
import re
import sys

PATTERN_BITS = 1 << 16
RARE_BITS = 64
PASS_THROUGH = re.compile(r'(BUF|HB)')
SYMMETRIC = re.compile(r'(AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|HA)')
GROUPED = re.compile(r'(AO|OA)')


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths):
    """Pin directions and output functions of every cell; sequential cells and
    macros are marked, since their outputs are the cones' leaves."""
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = block.split(')', 1)[0].strip().strip('"')
            cell = {'dir': {}, 'func': {}, 'leaf': False}
            cell['leaf'] = bool(re.search(r'\b(ff|latch|ff_bank|statetable)\s*\(|clock_gating_integrated_cell', block))
            for pin_match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', block):
                body = block[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', body)
                if not direction:
                    continue
                pin = pin_match.group(2)
                cell['dir'][pin] = direction.group(1)
                function = re.match(r'[^{}]*?function\s*:\s*"([^"]+)"', body, re.S)
                if direction.group(1) == 'output' and function:
                    cell['func'][pin] = function.group(1)
            if not cell['func'] and any(d == 'output' for d in cell['dir'].values()):
                cell['leaf'] = True
            cells.setdefault(name, cell)
    return cells


def plain(name):
    return name[1:] if name.startswith('\\') else name


def split_connection(text):
    text = text.strip()
    if text.startswith('{'):
        return [item.strip() for item in text[1:-1].split(',')]
    return [text]


def read_netlist(path, cells):
    """Ports, and every instance's master and pin nets, bus pins bit by bit."""
    text = open(path).read()
    header = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);', text, re.S)
    body = text[header.end():]
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);', re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ('input', 'output', 'inout', 'wire', 'assign', 'module'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
            nets = split_connection(net)
            if len(nets) == 1 and not (master in cells and f'{pin}' not in cells[master]['dir']):
                if nets[0]:
                    pins[pin] = nets[0]
            else:
                for index, bit_net in enumerate(nets):
                    if bit_net:
                        pins[f'{pin}[{len(nets) - 1 - index}]'] = bit_net
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in pins.items()})
    aliases = {plain(a): plain(b) for a, b in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M)}
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports, self.instances, self.aliases = read_netlist(path, cells)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                if pins:
                    raise SystemExit(f'eco_patch: no Liberty view of {master} ({name})')
                continue
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signature_memo = {}
        self.value_memo = {}
        self.renamed = {}

    def direction(self, master, pin):
        directions = self.cells[master]['dir']
        if pin in directions:
            return directions[pin]
        return directions.get(re.sub(r'\[\d+\]$', '', pin))

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def is_leaf(self, name):
        return self.cells[self.instances[name][0]]['leaf']

    def inputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.direction(master, pin) == 'input'}

    def cone_order(self, net):
        """Nets of the cone behind net, inputs before outputs, without recursion."""
        order = []
        seen = set()
        stack = [(self.resolve(net), False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if current in self.driver:
                name, _ = self.driver[current]
                if not self.is_leaf(name):
                    for input_net in self.inputs(name).values():
                        stack.append((self.resolve(input_net), False))
        return order

    def leaf_key(self, net):
        if re.match(r"\d*'[bh]", net):
            return 'constant ' + net
        if net in self.driver:
            name, pin = self.driver[net]
            return f'register {self.renamed.get(name, name)} {pin}'
        return 'port ' + net

    # Structural signature: sizes and flavours, buffers, inverter pairs and
    # the order of symmetric pins do not count
    def signature(self, net):
        net = self.resolve(net)
        for current in self.cone_order(net):
            if current in self.signature_memo:
                continue
            if current not in self.driver or self.is_leaf(self.driver[current][0]):
                self.signature_memo[current] = self.leaf_key(current)
                continue
            name, pin = self.driver[current]
            master = self.instances[name][0]
            base = master.split('_ASAP7')[0]
            inputs = {p: self.signature_memo[self.resolve(n)] for p, n in self.inputs(name).items()}
            if PASS_THROUGH.match(base):
                result = inputs['A']
            elif base.startswith('INV'):
                result = inputs['A'][1:] if inputs['A'].startswith('~') else '~' + inputs['A']
            else:
                family = re.sub(r'x\d+p?\d*f?$', '', base)
                if SYMMETRIC.match(family):
                    key = tuple(sorted(inputs.values()))
                elif GROUPED.match(family):
                    groups = {}
                    for p, value in inputs.items():
                        groups.setdefault(p[0], []).append(value)
                    key = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
                else:
                    key = tuple(sorted(inputs.items()))
                result = hashlib.sha1(repr((family, pin, key)).encode()).hexdigest()[:20]
            self.signature_memo[current] = result
        return self.signature_memo[net]

    # Random simulation over the leaves, PATTERN_BITS patterns at once
    def value(self, net, leaf_values):
        net = self.resolve(net)
        everything = (1 << PATTERN_BITS) - 1
        for current in self.cone_order(net):
            if current in self.value_memo:
                continue
            if current not in self.driver or self.is_leaf(self.driver[current][0]):
                key = self.leaf_key(current)
                if key.startswith('constant'):
                    result = everything if current.endswith('1') else 0
                else:
                    result = leaf_values(key)
                self.value_memo[current] = result
                continue
            name, pin = self.driver[current]
            master = self.instances[name][0]
            expression = self.cells[master]['func'][pin]
            values = {p: self.value_memo[self.resolve(n)] for p, n in self.inputs(name).items()}
            self.value_memo[current] = evaluate(expression, values, everything)
        return self.value_memo[net]


def evaluate(expression, values, everything):
    python = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    python = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f'values["{m.group(1)}"]', python)
    python = re.sub(r'\b1\b', 'everything', python)
    return eval(python, {'values': values, 'everything': everything}) & everything


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='netlist of the routed start database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patch', required=True, help='Tcl file of the edits')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--inserted', nargs='*', default=[], help='ports that layout drives, not compared')
    parser.add_argument('--clock', default='clk', help='the clock port, whose loads take the tree\'s leaves')
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)

    # Read both netlists
    cells = read_liberty(arguments.liberty)
    start = Netlist(arguments.start, cells)
    new = Netlist(arguments.new, cells)
    print(f'eco_patch: start {len(start.instances)} instances, new {len(new.instances)}')

    # Give every leaf the same random patterns in both netlists
    generator = random.Random(arguments.seed)
    leaf_patterns = {}

    def leaf_values(key):
        if key not in leaf_patterns:
            leaf_patterns[key] = generator.getrandbits(PATTERN_BITS)
        return leaf_patterns[key]

    # Pair the registers of both netlists. A register keeps its RTL name
    # (the part before '$'), else its input function, else it is the one
    # renamed in its module.
    def registers(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if master in cells and cells[master]['leaf'] and re.match(r'(DFF|SDF|ICG)', master)}

    def rtl_name(name):
        return name.split('$', 1)[0]

    def input_values(netlist, name):
        return tuple(netlist.value(net, leaf_values) for pin, net in sorted(netlist.inputs(name).items())
                     if pin in ('D', 'RESETN', 'SETN'))

    def scope(name):
        return name.rsplit('.', 1)[0] if '.' in name else ''

    only_new = sorted(registers(new) - set(start.instances))
    only_start = sorted(registers(start) - set(new.instances))
    by_rtl_name = {}
    for name in only_start:
        by_rtl_name.setdefault(rtl_name(name), []).append(name)
    for name in only_new:
        twins = by_rtl_name.get(rtl_name(name), [])
        if len(twins) == 1:
            new.renamed[name] = twins[0]
            print(f'eco_patch: register {name} is the start\'s {twins[0]}, by its RTL name')

    left_new = [name for name in only_new if name not in new.renamed]
    left_start = [name for name in only_start if name not in new.renamed.values()]
    start_functions = {}
    for name in left_start:
        start_functions.setdefault(input_values(start, name), []).append(name)
    for name in left_new:
        twins = start_functions.get(input_values(new, name), [])
        if len(twins) == 1 and twins[0] not in new.renamed.values():
            new.renamed[name] = twins[0]
            print(f'eco_patch: register {name} is the start\'s {twins[0]}, by its input function')

    left_new = [name for name in only_new if name not in new.renamed]
    left_start = [name for name in only_start if name not in new.renamed.values()]
    for name in left_new:
        peers = [other for other in left_new if scope(other) == scope(name)]
        twins = [other for other in left_start if scope(other) == scope(name)]
        if len(peers) == 1 and len(twins) == 1:
            new.renamed[name] = twins[0]
            print(f'eco_patch: register {name} is the start\'s {twins[0]}, the one renamed in its module')
    new.value_memo = {}
    new.signature_memo = {}
    added = sorted(name for name in only_new if name not in new.renamed)
    removed = sorted(name for name in only_start if name not in new.renamed.values())
    if removed:
        raise SystemExit('eco_patch: registers removed, which the patch does not take: ' + ' '.join(removed))

    # Registers of another kind (an asynchronous clear) replace the start's
    def family(master):
        kind = re.match(r'(DFFASRHQN|DFFHQN|SDFH|ICG)', master).group(1)
        return 'DFFHQN' if kind == 'SDFH' else kind

    replaced = []
    for name in sorted(registers(new)):
        start_name = new.renamed.get(name, name)
        if start_name in start.instances and family(new.instances[name][0]) != family(start.instances[start_name][0]):
            replaced.append((start_name, new.instances[name][0]))
            print(f'eco_patch: register {start_name} becomes a {new.instances[name][0]}')
    replaced_names = {name for name, _ in replaced}
    for name in added:
        print(f'eco_patch: register {name} is new')

    # Find the endpoints whose function changed: register, clock gate and
    # macro inputs, and output ports. The new pins of a replaced register
    # and every pin of a new one count as changed.
    endpoints = []
    missing = []
    for name, (master, pins) in sorted(new.instances.items()):
        if master not in cells or not cells[master]['leaf'] or name in added:
            continue
        start_name = new.renamed.get(name, name)
        if start_name not in start.instances:
            missing.append(name)
            continue
        start_pins = start.instances[start_name][1]
        for pin, net in sorted(new.inputs(name).items()):
            if pin in ('CLK', 'clk'):
                continue
            if pin not in start_pins:
                if start_name in replaced_names:
                    endpoints.append((start_name, pin, net))
                continue
            if new.value(net, leaf_values) != start.value(start_pins[pin], leaf_values):
                endpoints.append((start_name, pin, net))
    for port, direction in sorted(new.ports.items()):
        inserted = any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted)
        if direction == 'output' and port in start.ports and not inserted:
            if new.value(port, leaf_values) != start.value(port, leaf_values):
                endpoints.append(('port', port, port))
    if missing:
        raise SystemExit('eco_patch: registers or macros without a twin in the start: ' + ' '.join(missing[:20]))
    print(f'eco_patch: {len(endpoints)} endpoints changed')
    for name, pin, _ in endpoints:
        print('eco_patch: changed', name, pin)

    # Index the start's nets by signature and by simulated value. Nets behind
    # delay cells are left out, since a new load there would take their delay.
    by_signature = {}
    by_value = {}
    for net in list(start.driver) + [p for p, d in start.ports.items() if d == 'input']:
        name = start.driver.get(net, (None,))[0]
        if name is not None and re.match(r'(HB|TIE)', start.instances[name][0]):
            continue
        by_signature.setdefault(start.signature(net), []).append(net)
        value = start.value(net, leaf_values)
        ones = bin(value).count('1')
        if RARE_BITS < ones < PATTERN_BITS - RARE_BITS:
            by_value.setdefault(value, []).append(net)

    # Copy each changed cone, cut where the start already has the signal.
    # Each reused signal lists every start net that carries it, and the
    # layout takes the one nearest the endpoint. The clock port stands for
    # the clock tree's leaves, and constants for tie cells.
    created = []
    new_nets = {}
    reused = {}
    added_outputs = {}
    for name in added:
        master = new.instances[name][0]
        for pin, net in new.instances[name][1].items():
            if new.direction(master, pin) == 'output':
                added_outputs[new.resolve(net)] = [f'eco_net_{len(added_outputs)}']

    # Cells are copied once for each endpoint, so that each copy sits beside
    # its endpoint and drives a short wire; the new registers of one module
    # share their cells.
    def group(anchor):
        kind, name = anchor.split(' ', 1)
        if kind == 'cell' and name in added:
            return 'added ' + scope(name)
        return anchor

    def copy(net, anchor):
        net = new.resolve(net)
        key = (net, group(anchor))
        if key in new_nets:
            return new_nets[key]
        if net in added_outputs:
            return added_outputs[net]
        if re.match(r"\d*'[bh]", net):
            return ['tie:' + net[-1]]
        if net not in new.driver and new.ports.get(net) == 'input' and net == arguments.clock:
            return ['clock_tree']
        if net in new.driver and re.match(r'TIE(HI|LO)', new.instances[new.driver[net][0]][0]):
            return ['tie:' + ('1' if 'TIEHI' in new.instances[new.driver[net][0]][0] else '0')]
        signature = new.signature(net)
        if signature in by_signature:
            reused[net] = 'structure'
            new_nets[key] = by_signature[signature]
            return new_nets[key]
        value = new.value(net, leaf_values)
        if value in by_value:
            reused[net] = 'simulation'
            new_nets[key] = by_value[value]
            return new_nets[key]
        if net not in new.driver:
            raise SystemExit(f'eco_patch: no source in the start for {net}')
        name, pin = new.driver[net]
        master = new.instances[name][0]
        if new.is_leaf(name):
            raise SystemExit(f'eco_patch: leaf {name} {pin} of the new netlist has no twin')
        connections = {p: copy(n, anchor) for p, n in new.inputs(name).items()}
        index = len(created)
        outputs = {p: n for p, n in new.instances[name][1].items() if new.direction(master, p) == 'output'}
        output_nets = {}
        for p, n in outputs.items():
            output_nets[p] = f'eco_cell_{index}_{p}'
            new_nets[(new.resolve(n), group(anchor))] = [output_nets[p]]
        created.append((f'eco_cell_{index}', master, connections, output_nets, name, anchor))
        return new_nets[key]

    # Place each new register beside a twin in its own module: the start's
    # register whose input cone shares most of its leaves, else one that
    # reads it. Leaves that most registers of the module share, such as the
    # reset, do not count.
    def cone_leaves(netlist, name, skip=()):
        found = set()
        for pin, net in netlist.inputs(name).items():
            if pin in ('CLK', 'clk', 'SI', 'SE'):
                continue
            for current in netlist.cone_order(net):
                if current in netlist.driver:
                    leaf = netlist.driver[current][0]
                    if netlist.is_leaf(leaf) and leaf not in skip:
                        found.add(netlist.renamed.get(leaf, leaf))
        return found

    def module_of(name):
        return scope(name.split('$', 1)[0])

    # leaves of a twentieth of the design's registers or more, such as the reset
    all_counts = {}
    all_registers = sorted(registers(start))
    for other in all_registers:
        for leaf in cone_leaves(start, other):
            all_counts[leaf] = all_counts.get(leaf, 0) + 1
    global_leaves = {leaf for leaf, count in all_counts.items() if count > len(all_registers) / 20}

    anchors = {}
    for name in added:
        home = module_of(name)
        while home and not any(module_of(other) == home for other in registers(start)):
            home = scope(home)
        peers = [other for other in registers(start) if other not in replaced_names
                 and (module_of(other) == home or module_of(other).startswith(home + '.'))]
        peer_leaves = {other: cone_leaves(start, other) for other in peers}
        counts = {}
        for leaves in peer_leaves.values():
            for leaf in leaves:
                counts[leaf] = counts.get(leaf, 0) + 1
        common = {leaf for leaf, count in counts.items() if count > len(peers) / 2} | global_leaves
        own = cone_leaves(new, name, skip=added) - common
        best = None
        if own:
            def prefix(other):
                return len(os.path.commonprefix([rtl_name(name), rtl_name(other)]))
            scored = sorted((round(len(own & leaves) / len(own | leaves), 2), prefix(other), other)
                            for other, leaves in peer_leaves.items())
            if scored and scored[-1][0] >= 0.5:
                best = scored[-1][2]
        if best is None:
            readers = [other for other in peers if name in cone_leaves(new, other) or
                       any(new.renamed.get(x, x) == name for x in cone_leaves(new, other))]
            readers = [other for other in registers(new) if other not in added
                       and name in cone_leaves(new, other)]
            readers = [new.renamed.get(other, other) for other in readers]
            if readers:
                best = sorted(readers)[0]
        anchors[name] = [best] if best else sorted(cone_leaves(new, name, skip=added))
    # A new clock gate goes beside the new registers that it clocks
    for name in added:
        master = new.instances[name][0]
        if not master.startswith('ICG'):
            continue
        gated = new.loads.get(new.resolve(new.instances[name][1]['GCLK']), [])
        clocked = [load for load, pin in gated if load in added and anchors.get(load)]
        if clocked:
            anchors[name] = anchors[clocked[0]]
    for name in added:
        print(f'eco_patch: register {name} goes beside {" ".join(anchors[name][:1])}')

    register_cells = []
    for name in added:
        master = new.instances[name][0]
        layout_master = re.sub(r'^DFFHQN', 'SDFH', master)
        anchor = f'cell {name}'
        near = anchors[name]
        connections = {p: copy(n, anchor) for p, n in new.inputs(name).items()}
        outputs = {p: added_outputs[new.resolve(n)][0] for p, n in new.instances[name][1].items()
                   if new.direction(master, p) == 'output'}
        register_cells.append((name, layout_master, near, connections, outputs))

    reconnect = []
    for name, pin, net in endpoints:
        anchor = f'port {pin}' if name == 'port' else f'cell {name}'
        reconnect.append((name, pin, copy(net, anchor)))

    # Write the edits
    def tcl_list(items):
        return '{' + ' '.join('{' + item + '}' for item in items) + '}'

    with open(arguments.patch, 'w') as patch:
        patch.write('# Generated by scripts/eco_patch.py from the start and new netlists\n')
        for name, new_name in sorted(new.renamed.items()):
            patch.write(f'eco_renamed {{{new_name}}} {{{name}}}\n')
        for name, master in replaced:
            patch.write(f'eco_replace_register {{{name}}} {master}\n')
        for name, master, near, connections, outputs in register_cells:
            patch.write(f'eco_add_register {{{name}}} {master} {tcl_list(near)}\n')
        for cell, master, connections, output_nets, source, anchor in created:
            patch.write(f'eco_add_cell {cell} {master} {{{source}}} {{{anchor}}}\n')
        for name, master, near, connections, outputs in register_cells:
            for pin, net in sorted(outputs.items()):
                patch.write(f'eco_connect {{{name}}} {pin} {tcl_list([net])}\n')
        for cell, master, connections, output_nets, source, anchor in created:
            for pin, net in sorted(output_nets.items()):
                patch.write(f'eco_connect {cell} {pin} {tcl_list([net])}\n')
        for name, master, near, connections, outputs in register_cells:
            for pin, nets in sorted(connections.items()):
                patch.write(f'eco_connect {{{name}}} {pin} {tcl_list(nets)}\n')
        for cell, master, connections, output_nets, source, anchor in created:
            for pin, nets in sorted(connections.items()):
                patch.write(f'eco_connect {cell} {pin} {tcl_list(nets)}\n')
        for name, pin, targets in reconnect:
            patch.write(f'eco_reconnect {{{name}}} {{{pin}}} {tcl_list(targets)}\n')
        patch.write('eco_stitch\n')
    structure = sum(1 for kind in reused.values() if kind == 'structure')
    simulation = sum(1 for kind in reused.values() if kind == 'simulation')
    print(f'eco_patch: {len(created)} cells and {len(added)} registers to add, {len(replaced)} registers to replace,'
          f' {structure} signals reused by structure, {simulation} by simulation')
    for cell, master, connections, output_nets, source, anchor in created:
        print(f'eco_patch: add {cell} {master} as {source} for {anchor}')


if __name__ == '__main__':
    main()
