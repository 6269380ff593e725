"""Structural Verilog netlists as OpenROAD writes them, and scan chains traced through them"""

import re
from collections import deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);")

# cells that pass the chain on unchanged, inverted, or through a lockup latch
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
LATCHES = re.compile(r"sg13g2_dl[lh]")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def port_directions(text):
    """Port directions, bit by bit, of every module in a Verilog source"""
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        body = re.sub(r"//[^\n]*", "", match.group(2))
        for declaration in DIRECTION.finditer(body):
            direction, _, msb, lsb, names = declaration.groups()
            names = re.sub(r"\b(wire|reg|logic)\b", "", names)
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                msb_value = None if msb is None else int(msb)
                lsb_value = None if lsb is None else int(lsb)
                for bit in bits(name, msb_value, lsb_value):
                    ports[bit] = direction
        modules[match.group(1)] = ports
    return modules


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name: (direction, msb, lsb)
        self.vectors = {}        # wire or port name: (msb, lsb)
        self.instances = {}      # instance name: (master, {pin bit: net})
        self.aliases = {}        # net: net, from assign statements

    def port_bits(self, direction=None):
        result = []
        for name, (port_direction, msb, lsb) in self.ports.items():
            if direction is None or port_direction == direction:
                result.extend(bits(name, msb, lsb))
        return result

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token


def parse(text):
    """Modules of a flat structural netlist"""
    modules = {}
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def statement():
        words = []
        while peek() != ";":
            words.append(take())
        take()
        return words

    def expression(words, index):
        """One net expression as a list of bit nets, most significant first"""
        if words[index] == "{":
            result = []
            index += 1
            while words[index] != "}":
                part, index = expression(words, index)
                result.extend(part)
                if words[index] == ",":
                    index += 1
            return result, index + 1
        name = words[index]
        index += 1
        if index < len(words) and words[index] == "[":
            if words[index + 2] == ":":
                msb, lsb = int(words[index + 1]), int(words[index + 3])
                return bits(name, msb, lsb), index + 5
            return [f"{name}[{words[index + 1]}]"], index + 3
        if name in module.vectors:
            return bits(name, *module.vectors[name]), index
        return [name], index

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        statement()
        while peek() != "endmodule":
            words = statement()
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = words[1:]
                if names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if head != "wire":
                        module.ports[name] = (head, msb, lsb)
                    if msb is not None:
                        module.vectors[name] = (msb, lsb)
            elif head == "assign":
                left, index = expression(words, 1)
                right, _ = expression(words, index + 1)
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                pins = {}
                index = 3 if words[2] == "(" else 2
                instance = words[1]
                while index < len(words) and words[index] == ".":
                    pin = words[index + 1]
                    if words[index + 3] == ")":
                        index += 4
                    else:
                        nets, index = expression(words, index + 3)
                        index += 1
                        pins[pin] = nets
                    if index < len(words) and words[index] == ",":
                        index += 1
                module.instances[instance] = (head, pins)
        take()
        modules[module.name] = module
    return modules


class Design:
    """A top module with its cell library and any hardened blocks below it"""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.loads = {}
        self.outputs = {}        # module: {instance: [(output pin, net)]}
        self.chains = {}
        self.inversions = {}     # (module, port): inversion at each traced flop's scan input

    def pin_directions(self, master):
        if master in self.modules:
            return {bit: self.modules[master].ports[re.sub(r"\[\d+\]$", "", bit)][0]
                    for bit in self.modules[master].port_bits()}
        if master not in self.library:
            raise KeyError(f"no model for cell {master}")
        return self.library[master]

    def pin_bits(self, master, pin, nets):
        if len(nets) == 1:
            return {pin: nets[0]}
        declared = [bit for bit in self.pin_directions(master) if re.sub(r"\[\d+\]$", "", bit) == pin]
        if len(declared) != len(nets):
            raise ValueError(f"{master}.{pin} has {len(declared)} bits and {len(nets)} nets")
        return dict(zip(declared, nets))

    def connectivity(self, name):
        """Loads of each net of a module: (instance, master, pin bit)"""
        if name in self.loads:
            return self.loads[name]
        module = self.modules[name]
        loads = {}
        drivers = {}
        for instance, (master, pins) in module.instances.items():
            directions = self.pin_directions(master)
            for pin, nets in pins.items():
                for bit, net in self.pin_bits(master, pin, nets).items():
                    net = module.net(net)
                    if directions.get(bit) == "output":
                        drivers[(instance, bit)] = net
                    else:
                        loads.setdefault(net, []).append((instance, master, bit))
        self.loads[name] = (loads, drivers)
        return self.loads[name]

    def reset_pins(self, name, net):
        """Asynchronous reset pins that a net drives through buffers"""
        module = self.modules[name]
        loads, drivers = self.connectivity(name)
        count = 0
        pending = [module.net(net)]
        while pending:
            net = pending.pop()
            for instance, master, pin in loads.get(net, []):
                if BUFFERS.match(master) and pin == "A":
                    pending.append(drivers[(instance, "X")])
                elif pin == "RESET_B":
                    count += 1
        return count

    def reset_net(self, name, flop, depth=4):
        """The net at most a few gates after a flop's output that drives the most reset pins:
        (driving instance, its pin, reset pins), or None"""
        module = self.modules[name]
        loads, drivers = self.connectivity(name)
        if name not in self.outputs:
            self.outputs[name] = {}
            for (instance, pin), net in drivers.items():
                self.outputs[name].setdefault(instance, []).append((pin, module.net(net)))
        best = None
        pending = deque([((flop, "Q"), module.net(drivers[(flop, "Q")]), 0)])
        seen = set()
        while pending:
            driver, net, level = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            count = self.reset_pins(name, net)
            if count and (best is None or count > best[2]):
                best = (*driver, count)
            for instance, master, pin in loads.get(net, []):
                if master in self.modules or "CLK" in self.pin_directions(master):
                    continue
                # buffers first, so that each net is reached at its fewest gates
                for output, following in self.outputs[name].get(instance, []):
                    if BUFFERS.match(master):
                        pending.appendleft(((instance, output), following, level))
                    elif level < depth:
                        pending.append(((instance, output), following, level + 1))
        return best

    def successors(self, name, net, inverted):
        """Chain ends reachable from a net through buffers, inverters and latches"""
        module = self.modules[name]
        loads, drivers = self.connectivity(name)
        ends = []
        pending = [(module.net(net), inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in module.port_bits("output"):
                if port.startswith("scan_out[") and module.net(port) == net:
                    ends.append(("port", port, inverted))
            for instance, master, pin in loads.get(net, []):
                if pin == "SCD":
                    ends.append(("flop", instance, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    ends.append(("block", (instance, master, pin), inverted))
                elif BUFFERS.match(master) and pin == "A":
                    pending.append((drivers[(instance, "X")], inverted))
                elif INVERTERS.match(master) and pin == "A":
                    pending.append((drivers[(instance, "Y")], not inverted))
                elif LATCHES.match(master) and pin == "D":
                    pending.append((drivers[(instance, "Q")], inverted))
        return ends

    def trace(self, name, port):
        """Scan flops from an input port to an output port: (flops, output port, inverted, fault)"""
        key = (name, port)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        loads, drivers = self.connectivity(name)
        flops = []
        inversions = []
        on_chain = set()
        net, inverted = port, False
        result = None
        while result is None:
            ends = self.successors(name, net, inverted)
            if len(ends) != 1:
                described = ", ".join(f"{kind} {where if kind != 'block' else where[0] + '/' + where[2]}"
                                      for kind, where, _ in ends[:4])
                fault = (f"after {len(flops)} flops the chain reaches nothing" if not ends else
                         f"after {len(flops)} flops the chain forks to {described}")
                result = (flops, None, inverted, fault)
                break
            kind, where, inverted = ends[0]
            if kind == "port":
                result = (flops, where, inverted, None)
            elif kind == "flop":
                if where in on_chain:
                    result = (flops, None, inverted, f"the chain loops back to {where}")
                    break
                on_chain.add(where)
                flops.append(f"{name}/{where}")
                inversions.append(inverted)
                if (where, "Q") in drivers:
                    net = drivers[(where, "Q")]
                else:
                    net, inverted = drivers[(where, "Q_N")], not inverted
            else:
                instance, master, pin = where
                inner, exit_port, inner_inverted, fault = self.trace(master, pin)
                flops.extend(f"{name}/{instance}/{flop}" for flop in inner)
                inversions.extend(inverted ^ flipped for flipped in self.inversions[(master, pin)])
                if fault:
                    result = (flops, None, inverted, f"inside {instance}: {fault}")
                    break
                net = drivers[(instance, exit_port)]
                inverted ^= inner_inverted
        self.chains[key] = result
        self.inversions[key] = inversions
        return result

    def scan_flops(self, name, prefix=""):
        """Every flop of the hierarchy, split into scan flops and plain flops"""
        scan = []
        plain = []
        for instance, (master, pins) in self.modules[name].instances.items():
            if master in self.modules:
                inner_scan, inner_plain = self.scan_flops(master, f"{prefix}{name}/{instance}/")
                scan.extend(inner_scan)
                plain.extend(inner_plain)
                continue
            directions = self.pin_directions(master)
            if "SCD" in directions:
                scan.append(f"{prefix}{name}/{instance}")
            elif "CLK" in directions and ("Q" in directions or "Q_N" in directions):
                plain.append(f"{prefix}{name}/{instance}")
        return scan, plain

    def cells(self, name):
        count = 0
        for master, _ in self.modules[name].instances.values():
            count += self.cells(master) if master in self.modules else 1
        return count
