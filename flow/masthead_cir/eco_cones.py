#!/usr/bin/env python3
"""Cone patch of a functional ECO: the changed registers' fan-in cones of one
synthesized netlist, copied into the netlist of a routed database.

Both synthesized netlists are simulated from the same random register, port and
lane values, matched by name, and every register input, clock gate enable, lane
input and output port whose value differs is a changed endpoint. Its cone is
rebuilt in the database's netlist from the nets there that carry the same
function, and from copies of the new netlist's gates where none does. The patch
is checked by simulating the patched netlist against the new one with other
random values."""

import argparse
import collections
import hashlib
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1
# A net whose value has fewer ones or zeros than this is taken as nearly
# constant and is never matched by its signature alone.
RARE = 24


# Liberty

def parse_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 400]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            pins[pin.group(1)] = direction.group(1) if direction else 'input'
            function = re.search(r'^[^}]*?\bfunction\s*:\s*"([^"]*)"', chunk, re.S)
            if function and pins[pin.group(1)] == 'output':
                functions[pin.group(1)] = function.group(1)
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        cells[name] = {'pins': pins, 'functions': functions, 'sequential': sequential}
    return cells


def compile_function(expression):
    """A Liberty function as a Python expression over the dict v."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('+', '|'):
            take()
            left = '(%s | %s)' % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = '(%s ^ %s)' % (left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() in ('*', '&') or (peek() is not None and (peek() in '(!01' or re.match(r'\w', peek()))):
            if peek() in ('*', '&'):
                take()
            left = '(%s & %s)' % (left, parse_not())
        return left

    def parse_not():
        if peek() == '!':
            take()
            return '(MASK ^ %s)' % parse_not()
        token = take()
        if token == '(':
            value = parse_or()
            take()
        elif token == '1':
            value = 'MASK'
        elif token == '0':
            value = '0'
        else:
            value = 'v[%r]' % token
        while peek() == "'":
            take()
            value = '(MASK ^ %s)' % value
        return value

    return parse_or()


def parse_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {}
            elif words[0] == 'PIN' and name:
                pin = words[1]
            elif words[0] == 'DIRECTION' and name and pin:
                macros[name][pin] = words[1].lower()
            elif words[0] == 'USE' and name and pin and words[1] in ('POWER', 'GROUND'):
                del macros[name][pin]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    """One module of a netlist: its ports, bus ranges, instances and assigns."""

    def __init__(self, name):
        self.name = name
        self.ports = {}        # bit -> direction
        self.ranges = {}       # bus -> (msb, lsb)
        self.order = []        # port names
        self.instances = []    # (cell, name, [(pin, bits)])
        self.assigns = []

    def expand_name(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, words):
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ('{', '}', ','):
                position += 1
                continue
            constant = re.match(r"(\d+)'([bhdBHD])([0-9a-fA-F_xXzZ]+)", word)
            if constant:
                width = int(constant.group(1))
                base = {'b': 2, 'h': 16, 'd': 10}[constant.group(2).lower()]
                value = int(constant.group(3).replace('_', '').replace('x', '0').replace('z', '0'), base)
                bits.extend('const%d' % ((value >> index) & 1) for index in range(width - 1, -1, -1))
                position += 1
                continue
            if position + 1 < len(words) and words[position + 1] == '[':
                if words[position + 3] == ':':
                    msb, lsb = int(words[position + 2]), int(words[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend('%s[%d]' % (word, index) for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    bits.append('%s[%s]' % (word, words[position + 2]))
                    position += 4
                continue
            bits.extend(self.expand_name(word))
            position += 1
        return bits


def parse_modules(path):
    text = open(path).read()
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    tokens = [token[1:] if token.startswith('\\') else token for token in TOKEN.findall(text)]
    modules = {}
    module = None
    words = []
    for token in tokens:
        if token == 'endmodule':
            module = None
            words = []
            continue
        if token != ';':
            words.append(token)
            continue
        if not words:
            continue
        if words[0] == 'module':
            module = modules[words[1]] = Module(words[1])
        elif words[0] in ('input', 'output', 'inout', 'wire'):
            declared = words[1:]
            bits = None
            if declared and declared[0] == '[':
                bits = (int(declared[1]), int(declared[3]))
                declared = declared[5:]
            for name in declared:
                if name == ',':
                    continue
                if bits:
                    module.ranges[name] = bits
                if words[0] != 'wire':
                    module.order.append(name)
                    for bit in module.expand_name(name):
                        module.ports[bit] = words[0]
        elif words[0] == 'assign':
            equal = words.index('=')
            module.assigns.append((module.expression(words[1:equal]), module.expression(words[equal + 1:])))
        else:
            cell, name = words[0], words[1]
            pins = []
            position = 3
            while position < len(words) - 1:
                if words[position] != '.':
                    position += 1
                    continue
                pin = words[position + 1]
                depth = 0
                end = position + 2
                while True:
                    if words[end] == '(':
                        depth += 1
                    elif words[end] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins.append((pin, module.expression(words[position + 3:end])))
                position = end + 1
            module.instances.append((cell, name, pins))
        words = []
    return modules


class Netlist:
    """A netlist flattened to bit-level nets; a submodule's cells and nets are
    named instance/name, as OpenROAD names them."""

    def __init__(self, path, cells, macros, top):
        self.path = path
        modules = parse_modules(path)
        if top not in modules:
            raise SystemExit('%s: no module %s' % (path, top))
        root = modules[top]
        self.ports = dict(root.ports)
        self.instances = {}
        self.ranges = root.ranges
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        def union(target, source):
            a, b = find(target), find(source)
            if a == b:
                return
            if b.startswith('const') or b in self.ports:
                parent[a] = b
            else:
                parent[b] = a

        def flatten(module, prefix, outer):
            def net_of(bit):
                if bit.startswith('const'):
                    return bit
                if bit in outer:
                    return outer[bit]
                return prefix + bit
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    union(net_of(target), net_of(source))
            for cell, name, pins in module.instances:
                if cell in modules:
                    inner = modules[cell]
                    mapping = {}
                    for pin, bits in pins:
                        formal = inner.expand_name(pin)
                        for formal_bit, bit in zip(formal, bits):
                            mapping[formal_bit] = net_of(bit)
                    flatten(inner, prefix + name + '/', mapping)
                    continue
                connections = {}
                for pin, bits in pins:
                    if not bits:
                        continue
                    if cell in cells or (len(bits) == 1 and pin in macros.get(cell, {})):
                        connections[pin] = net_of(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            connections['%s[%d]' % (pin, len(bits) - 1 - index)] = net_of(bit)
                self.instances[prefix + name] = (cell, connections)

        flatten(root, '', {})
        self.alias = {net: find(net) for net in parent}
        for name, (cell, pins) in self.instances.items():
            for pin in pins:
                pins[pin] = self.alias.get(pins[pin], pins[pin])
        self.port_net = {bit: self.alias.get(bit, bit) for bit in self.ports}


class Model:
    """Drivers, loads, leaves and endpoints of one netlist."""

    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.leaf = {}
        self.gates = {}
        self.registers = {}
        self.endpoints = {}
        self.pins_of = collections.defaultdict(dict)
        for bit, direction in netlist.ports.items():
            net = netlist.port_net[bit]
            if direction == 'input':
                self.driver[net] = ('port', bit)
                self.leaf[net] = 'port:' + bit
            else:
                self.loads[net].append(('port', bit))
                self.endpoints['port:' + bit] = net
        for name, (cell, pins) in netlist.instances.items():
            if cell in cells:
                library = cells[cell]
                if library['sequential']:
                    self.registers[name] = cell
                for pin, net in pins.items():
                    direction = library['pins'].get(pin)
                    if direction == 'output':
                        self.driver[net] = (name, pin)
                        if library['sequential'] or pin not in library['functions']:
                            self.leaf[net] = name + '/' + pin
                        else:
                            self.gates[net] = (name, cell, pin)
                    elif direction == 'input':
                        self.loads[net].append((name, pin))
                        if library['sequential']:
                            self.endpoints[name + '/' + pin] = net
                            self.pins_of[name][pin] = net
            elif cell in macros:
                for pin, net in pins.items():
                    direction = macros[cell].get(pin)
                    if direction == 'output':
                        self.driver[net] = (name, pin)
                        self.leaf[net] = name + '/' + pin
                    elif direction == 'input':
                        self.loads[net].append((name, pin))
                        self.endpoints[name + '/' + pin] = net
            elif not pins:
                continue
            else:
                raise SystemExit('%s: no view of cell %s (%s)' % (netlist.path, cell, name))
        self.compiled = {}
        for cell, library in cells.items():
            for pin, function in library['functions'].items():
                self.compiled[(cell, pin)] = compile(compile_function(function), cell, 'eval')

    def simulate(self, value_of):
        values = {}
        for net, key in self.leaf.items():
            values[net] = value_of(key)
        values['const0'] = 0
        values['const1'] = MASK
        pending = []
        for net in list(self.gates):
            if net in values:
                continue
            pending.append((net, False))
            while pending:
                net, expanded = pending.pop()
                if net in values:
                    continue
                name, cell, pin = self.gates[net]
                inputs = self.netlist.instances[name][1]
                inputs = {p: n for p, n in inputs.items() if self.cells[cell]['pins'].get(p) == 'input'}
                if expanded:
                    v = {p: values[n] for p, n in inputs.items()}
                    values[net] = eval(self.compiled[(cell, pin)], {'MASK': MASK, 'v': v})
                    continue
                pending.append((net, True))
                for n in inputs.values():
                    if n in values:
                        continue
                    if n in self.gates:
                        pending.append((n, False))
                    else:
                        values[n] = value_of('undriven:' + n)
        return values


def random_value(seed):
    cache = {}

    def value_of(key):
        if key not in cache:
            digest = hashlib.shake_256(('%s:%s' % (seed, key)).encode()).digest(WIDTH // 8)
            cache[key] = int.from_bytes(digest, 'little')
        return cache[key]
    return value_of


def rare(value):
    ones = bin(value).count('1')
    return ones < RARE or WIDTH - ones < RARE


# Comparison of the two synthesized netlists

def compare(base, new, seed):
    """Renamed registers of new, and the changed endpoints."""
    alias = {}
    base_only = set(base.registers) - set(new.registers)
    new_only = set(new.registers) - set(base.registers)
    while True:
        value_of = random_value(seed)

        def new_value(key):
            name, _, pin = key.partition('/')
            return value_of(alias[name] + '/' + pin if name in alias else key)
        base_values = base.simulate(value_of)
        new_values = new.simulate(new_value)

        def inputs(model, values, name):
            return tuple(sorted((pin, values[net]) for pin, net in model.pins_of[name].items()))
        found = False
        candidates = collections.defaultdict(list)
        for name in base_only - set(alias.values()):
            candidates[(base.registers[name], inputs(base, base_values, name))].append(name)
        for name in sorted(new_only - set(alias)):
            match = candidates.get((new.registers[name], inputs(new, new_values, name)), [])
            if len(match) == 1:
                alias[name] = match[0]
                found = True
        if not found:
            break
    changed = []
    for key, net in sorted(new.endpoints.items()):
        name, _, pin = key.partition('/')
        base_key = alias[name] + '/' + pin if name in alias else key
        if base_key not in base.endpoints:
            changed.append((key, 'new'))
        elif base_values[base.endpoints[base_key]] != new_values[net]:
            changed.append((key, 'changed'))
    gone = sorted(base_only - set(alias.values()))
    return alias, changed, gone, new_values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--base', required=True, help='synthesized netlist of the database')
    parser.add_argument('--new', required=True, help='synthesized netlist of the fixed RTL')
    parser.add_argument('--db', required=True, help='netlist written from the database')
    parser.add_argument('--locations', required=True, help='cells and ports of the database: name, master, x, y')
    parser.add_argument('--scan-map', required=True, help='flop master of the new netlist and its scan twin, as A=B')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports that the layout rewires')
    parser.add_argument('--max-fanout', type=int, default=8)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = parse_liberty(args.liberty)
    macros = parse_lef(args.lef)
    scan_map = dict(item.split('=') for item in args.scan_map.split(','))
    base = Model(Netlist(args.base, cells, macros, args.top), cells, macros)
    new = Model(Netlist(args.new, cells, macros, args.top), cells, macros)
    db = Model(Netlist(args.db, cells, macros, args.top), cells, macros)
    report = open(args.report, 'w')

    def say(line):
        report.write(line + '\n')
        print(line)

    # changed endpoints
    alias, changed, gone, new_values = compare(base, new, 'compare')
    for name in sorted(alias):
        say('renamed register: %s is %s in the base' % (name, alias[name]))
    skipped = tuple('port:' + port for port in args.skip_port)
    changed = [(key, kind) for key, kind in changed if not key.startswith(skipped)]
    for key, kind in changed:
        say('%s endpoint: %s' % (kind, key))
    for name in gone:
        say('gone register: %s' % name)
    created_registers = sorted({key.split('/')[0] for key, kind in changed if kind == 'new'})
    for name in created_registers:
        say('new register: %s (%s)' % (name, new.registers[name]))

    # The database's register names follow the base.
    def db_name(name):
        return alias.get(name, name)

    def db_key(key):
        name, slash, pin = key.partition('/')
        return db_name(name) + slash + pin
    value_of = random_value('compare')
    db_values = db.simulate(lambda key: value_of(key))
    new_values = new.simulate(lambda key: value_of(db_key(key)))

    # The database's netlist must carry the base's functions.
    base_values = base.simulate(value_of)
    skipped = tuple('port:' + port for port in args.skip_port)
    differing = [key for key, net in base.endpoints.items() if not key.startswith(skipped)
                 and key in db.endpoints and base_values[net] != db_values[db.endpoints[key]]]
    say('database endpoints checked against the base netlist: %d, differing %d' %
        (sum(key in db.endpoints for key in base.endpoints), len(differing)))
    for key in differing[:20]:
        say('  differs: %s' % key)
    if differing:
        raise SystemExit('the database does not carry the base netlist\'s functions')

    # places
    place = {}
    for line in open(args.locations):
        words = line.rstrip('\n').split('\t')
        place[words[0]] = (float(words[-2]), float(words[-1]))

    def net_place(net):
        driver = db.driver.get(net)
        if driver is None:
            return None
        return place.get(driver[0] if driver[0] != 'port' else 'port:' + driver[1])

    # database nets by signature
    by_signature = collections.defaultdict(list)
    for net, value in db_values.items():
        if net.startswith('const') or net not in db.driver:
            continue
        by_signature[value].append(net)
    fanout = {net: len(loads) for net, loads in db.loads.items()}

    # A hold delay cell's output is slow, so it serves only where nothing else
    # does. A gate's or register's own net comes before its buffered copies;
    # a port's net does not, since the port lies at the die's edge.
    def driver_rank(net):
        driver = db.driver[net]
        if driver[0] == 'port':
            return 1
        cell = db.netlist.instances[driver[0]][0]
        if 'dlygate' in cell:
            return 2
        return 1 if cell.startswith('sg13g2_buf') else 0

    patch = []
    memo = {}
    used = set()
    counter = collections.Counter()
    new_net_names = set()

    def fresh(kind):
        counter[kind] += 1
        return '%s%s%d' % (args.prefix, kind, counter[kind])

    # New logic without a placed consumer goes near the changed registers.
    changed_registers = [db_name(key.split('/')[0]) for key, kind in changed
                         if kind == 'changed' and key.split('/')[0] in new.registers]
    spots = [place[name] for name in changed_registers if name in place]
    if not spots:
        raise SystemExit('no placed register among the changed endpoints')
    anchor = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
    say('anchor for new logic: %s' % (anchor,))

    # The nets that the changed endpoints leave may die, so they serve last.
    leaving = set()
    for key, kind in changed:
        name, _, pin = key.partition('/')
        if db_name(name) in db.netlist.instances:
            leaving.add(db.netlist.instances[db_name(name)][1].get(pin))

    def choose(nets, near):
        def cost(net):
            where = net_place(net) or near
            distance = abs(where[0] - near[0]) + abs(where[1] - near[1])
            full = fanout.get(net, 0) >= args.max_fanout
            return (full, net in leaving, driver_rank(net), distance)
        return min(nets, key=cost)

    q_net = {}
    for name in created_registers:
        q_net[name] = fresh('net')
        new_net_names.add(q_net[name])

    def resolve(net, near):
        if net in memo:
            return memo[net]
        if net in ('const0', 'const1'):
            tie = fresh('tie')
            out = fresh('net')
            cell, pin = ('sg13g2_tiehi', 'L_HI') if net == 'const1' else ('sg13g2_tielo', 'L_LO')
            patch.append(('new', tie, cell))
            patch.append(('connect', tie, pin, out))
            new_net_names.add(out)
            memo[net] = out
            return out
        leaf = new.leaf.get(net)
        if leaf:
            name = leaf.split('/')[0]
            if name in q_net:
                memo[net] = q_net[name]
                return memo[net]
        value = new_values[net]
        if leaf or not rare(value):
            candidates = by_signature.get(value, [])
            if candidates:
                # Each load chooses afresh, so the loads spread over a
                # source's buffered copies once one copy is full.
                chosen = choose(candidates, near)
                fanout[chosen] = fanout.get(chosen, 0) + 1
                used.add(chosen)
                return chosen
        if leaf:
            raise SystemExit('no database net for the leaf %s' % leaf)
        name, cell, pin = new.gates[net]
        copy = fresh('cell')
        out = fresh('net')
        new_net_names.add(out)
        memo[net] = out
        patch.append(('new', copy, cell))
        for input_pin, input_net in sorted(new.netlist.instances[name][1].items()):
            if cells[cell]['pins'].get(input_pin) != 'input':
                continue
            patch.append(('connect', copy, input_pin, resolve(input_net, near)))
        patch.append(('connect', copy, pin, out))
        say('copied %s (%s) as %s' % (name, cell, copy))
        return out

    # new registers
    for name in created_registers:
        cell = new.registers[name]
        if cell not in scan_map:
            raise SystemExit('no scan twin for %s' % cell)
        patch.append(('new', name, scan_map[cell]))
        patch.append(('connect', name, 'Q', q_net[name]))

    # endpoints
    siblings = {}
    rewires = []
    for key, kind in changed:
        name, _, pin = key.partition('/')
        net = new.endpoints[key]
        if name in created_registers and pin == 'CLK':
            # registers of the same unit on the same clock net
            unit = '.'.join(name.split('.')[:2]) + '.'
            mates = sorted(other for other, (cell, pins) in new.netlist.instances.items()
                           if other in new.registers and other not in created_registers
                           and other.startswith(unit) and pins.get('CLK') == net and 'D' in pins
                           and db_name(other) in db.netlist.instances)
            if not mates:
                raise SystemExit('no register on the clock net of %s' % name)
            patch.append(('clock', name, ' '.join(db_name(mate) for mate in mates)))
            siblings[name] = mates
            continue
        near = place.get(db_name(name), anchor)
        target = resolve(net, near)
        if name in created_registers:
            patch.append(('connect', name, pin, target))
        elif key.startswith('port:'):
            raise SystemExit('output port %s changed; the patch rewires no port' % key)
        else:
            target_name = db_name(name)
            old = db.netlist.instances[target_name][1].get(pin)
            if old != target:
                rewires.append((target_name, pin, old, target))
    for name in created_registers:
        say('register %s clocked like %s' % (name, ', '.join(siblings.get(name, []))))

    used |= set(memo.values())

    def is_diode(load):
        return load[0] != 'port' and db.netlist.instances[load[0]][0] == 'sg13g2_antennanp'

    def sweep(rewires):
        """Cells left without loads once the pins are rewired, and the
        diodes that follow rewired lane inputs to their new net."""
        loads = {net: list(entries) for net, entries in db.loads.items()}
        macro_targets = {}
        for name, pin, old, target in rewires:
            loads[old].remove((name, pin))
            if db.netlist.instances[name][0] in macros:
                macro_targets[old] = target
        removed = set()
        followers = []
        dead_nets = collections.deque(old for _, _, old, _ in rewires)
        for name in gone:
            removed.add(name)
            for pin, net in db.netlist.instances[name][1].items():
                if cells[db.netlist.instances[name][0]]['pins'].get(pin) == 'input':
                    loads[net].remove((name, pin))
                    dead_nets.append(net)
        while dead_nets:
            net = dead_nets.popleft()
            if net in used or net.startswith('const'):
                continue
            if any(not is_diode(load) for load in loads.get(net, [])):
                continue
            driver = db.driver.get(net)
            if driver is None or driver[0] == 'port':
                continue
            name = driver[0]
            cell = db.netlist.instances[name][0]
            if cell not in cells or (cells[cell]['sequential'] and name not in gone) or name in removed:
                continue
            removed.add(name)
            for load in loads.get(net, []):
                if net in macro_targets:
                    followers.append((load[0], load[1], macro_targets[net]))
                else:
                    removed.add(load[0])
            for pin, input_net in db.netlist.instances[name][1].items():
                if cells[cell]['pins'].get(pin) == 'input':
                    loads[input_net].remove((name, pin))
                    dead_nets.append(input_net)
        return removed, followers

    # Buffer trees whose every load moves to one new net stay as they are,
    # and their root buffer takes the new net instead.
    removed, _ = sweep(rewires)

    def is_buffer(name):
        return name != 'port' and db.netlist.instances[name][0].startswith('sg13g2_buf')

    def covered(net, pins):
        for load in db.loads.get(net, []):
            if load in pins or is_diode(load) or load[0] in removed:
                continue
            if is_buffer(load[0]) and covered(db.netlist.instances[load[0]][1]['X'], pins):
                continue
            return False
        return True

    def under(net):
        found = set()
        for load in db.loads.get(net, []):
            found.add(load)
            if is_buffer(load[0]):
                found |= under(db.netlist.instances[load[0]][1]['X'])
        return found

    lifted = []
    for target in sorted({target for _, _, _, target in rewires}):
        pins = {(name, pin) for name, pin, _, goal in rewires if goal == target}
        for old in sorted({old for _, _, old, goal in rewires if goal == target}):
            root = None
            net = old
            while covered(net, pins):
                driver = db.driver.get(net)
                if driver is None or not is_buffer(driver[0]):
                    break
                root = driver[0]
                net = db.netlist.instances[root][1]['A']
            if root and all(root not in lift for lift in lifted):
                top = db.netlist.instances[root][1]['X']
                lifted.append((root, target, under(top)))
    kept = []
    for name, pin, old, target in rewires:
        if any((name, pin) in subtree for _, _, subtree in lifted):
            continue
        kept.append((name, pin, old, target))
    for root, target, subtree in lifted:
        kept.append((root, 'A', db.netlist.instances[root][1]['A'], target))
        say('buffer tree of %s kept, its input moves to %s' % (root, target))
    rewires = kept
    removed, followers = sweep(rewires)
    for name, pin, old, target in rewires:
        patch.append(('reconnect', name, pin, target))
    for name, pin, target in followers:
        patch.append(('reconnect', name, pin, target))
    for name in sorted(removed):
        patch.append(('remove', name))
        say('removed %s (%s)' % (name, db.netlist.instances[name][0]))

    # check: the patched netlist against the new one
    patched = Netlist.__new__(Netlist)
    patched.path = 'patched'
    patched.ports = db.netlist.ports
    patched.port_net = db.netlist.port_net
    patched.ranges = db.netlist.ranges
    patched.alias = db.netlist.alias
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in db.netlist.instances.items()
                         if name not in removed}
    for entry in patch:
        if entry[0] == 'new':
            patched.instances[entry[1]] = (entry[2], {})
        elif entry[0] in ('connect', 'reconnect'):
            patched.instances[entry[1]][1][entry[2]] = entry[3]
        elif entry[0] == 'clock':
            mate = entry[2].split()[0]
            patched.instances[entry[1]][1]['CLK'] = db.netlist.instances[mate][1]['CLK']
    for name in created_registers:
        pins = patched.instances[name][1]
        pins.setdefault('SCE', db.netlist.port_net.get('scan_en', 'scan_en'))
        pins.setdefault('SCD', 'const0')
    check = Model(patched, cells, macros)
    value_of = random_value('check')
    check_values = check.simulate(lambda key: value_of(key))
    new_values = new.simulate(lambda key: value_of(db_key(key)))
    compared = 0
    failed = []
    for key, net in new.endpoints.items():
        if key.startswith(skipped):
            continue
        target = db_key(key)
        if target not in check.endpoints:
            failed.append(key + ' (missing)')
            continue
        compared += 1
        if check_values[check.endpoints[target]] != new_values[net]:
            failed.append(key)
    say('patched netlist against the new one: %d endpoints compared, %d differ' % (compared, len(failed)))
    for key in failed[:20]:
        say('  differs: %s' % key)
    added = sum(1 for entry in patch if entry[0] == 'new')
    say('cells added %d, removed %d, pins rewired %d' % (added, len(removed), len(rewires)))
    if failed:
        raise SystemExit('the patch does not give the new netlist\'s functions')

    with open(args.patch, 'w') as stream:
        for entry in patch:
            stream.write('\t'.join(entry) + '\n')


if __name__ == '__main__':
    main()
