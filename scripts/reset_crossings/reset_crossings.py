"""Registers, latches, clock gates and macros that a reset's assertion reaches on their data side"""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

# The kit's SRAMs take their BIST port only with A_BIST_EN high, which the
# functional mode never sets, so pins timed to the BIST clock are left out.
BIST_CLOCK_PINS = {"A_BIST_CLK"}
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PRIVATE_NAME = re.compile(r"^(\$|_\d+_$)")
REVIEWED_KEYS = {"level", "reset", "element", "from", "without_reset", "reason"}


class CannotRun(Exception):
    pass


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins          # pin: list of nets, least significant bit first
        self.roles = {}           # input pin: clear, data, clock
        self.depends = {}         # combinational input pin: outputs that follow it
        self.inputs_of = {}       # combinational output pin: inputs that it follows
        self.outputs = []         # state outputs of a flop or latch, output of a gate
        self.clock_pin = None

    def net(self, pin):
        return self.pins[pin][0]


class Design:
    def __init__(self):
        self.instances = []
        self.names = {}           # net: name
        self.inputs = {}          # top input port: net
        self.constants = {}       # net: 0 or 1
        self.next_net = 0
        self.blocks = {}          # block instance name: block type


def netlist_json(netlist, top, libraries, out):
    out.mkdir(parents=True, exist_ok=True)
    target = out / f"{top}.json"
    script = "".join(f"read_liberty -lib {path}; " for path in libraries)
    script += f"read_verilog {netlist}; hierarchy -top {top}; flatten -noscopeinfo; write_json {target}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not target.is_file():
        raise CannotRun(f"yosys could not read {netlist}: {(result.stderr or result.stdout).strip()[-600:]}")
    try:
        return json.loads(target.read_text())["modules"][top]
    except (ValueError, KeyError) as error:
        raise CannotRun(f"{target} holds no module {top}: {error}") from None


def add_module(design, module, cells, blocks, prefix, binding):
    """Cells of one flattened module, with its port bits bound to the nets of its instance"""
    local = {}

    def net(bit):
        if isinstance(bit, str):
            return bit
        if bit in binding:
            return binding[bit]
        if bit not in local:
            local[bit] = design.next_net
            design.next_net += 1
        return local[bit]

    for name, entry in module.get("netnames", {}).items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = prefix + name + (f"[{index}]" if len(entry["bits"]) > 1 else "")
            known = design.names.get(net(bit))
            if known is None or (entry.get("hide_name") == 0 and (known.startswith("$") or len(label) < len(known))):
                design.names[net(bit)] = label

    for name, entry in module["cells"].items():
        kind = entry["type"]
        pins = {pin: [net(bit) for bit in bits] for pin, bits in entry["connections"].items()}
        if kind in blocks:
            block_module = blocks[kind]
            inner = {}
            for port, port_entry in block_module["ports"].items():
                if port not in pins:
                    continue
                if len(pins[port]) != len(port_entry["bits"]):
                    raise CannotRun(f"{prefix}{name}: port {port} has {len(pins[port])} bits, "
                                    f"block {kind} has {len(port_entry['bits'])}")
                inner.update(zip(port_entry["bits"], pins[port]))
            design.blocks[prefix + name] = kind
            add_module(design, block_module, cells, {}, prefix + name + ".", inner)
            continue
        if kind not in cells:
            raise CannotRun(f"cell {prefix}{name} is of type {kind}, which no Liberty file or block netlist defines")
        design.instances.append(Instance(prefix + name, cells[kind], pins))
    return {port: [net(bit) for bit in entry["bits"]] for port, entry in module["ports"].items()}


def value(design, net):
    if isinstance(net, str):
        return {"0": 0, "1": 1}.get(net)
    return design.constants.get(net)


def known_values(design, instance):
    known = {}
    for pin, nets in instance.pins.items():
        if len(nets) == 1 and instance.cell.directions.get(pin) == "input":
            bit = value(design, nets[0])
            if bit is not None:
                known[pin] = bit
    return known


def output_sensitivity(cell, pin, known):
    constant, depends = liberty.sensitivity(cell.functions[pin], known)
    if pin in cell.three_state:
        floating, enables = liberty.sensitivity(cell.three_state[pin], known)
        if floating == 1:
            return None, set()
        if floating is None:
            return None, depends | enables
    return constant, depends


def flop_constant(cell, known):
    """The state of a flop whose data is constant and whose clear or preset, if it can act, sets the same value"""
    state, _ = liberty.sensitivity(cell.state["next_state"], known)
    if state is None:
        return None
    for key, forced in (("clear", 0), ("preset", 1)):
        if key in cell.state and liberty.sensitivity(cell.state[key], known)[0] != 0 and forced != state:
            return None
    return state


def propagate_constants(design, sinks):
    """Constant nets from the tie cells, the held inputs and flops that can never change"""
    queue = deque(instance for instance in design.instances if instance.cell.kind in ("comb", "flop"))
    queued = set(id(instance) for instance in queue)
    while queue:
        instance = queue.popleft()
        queued.discard(id(instance))
        known = known_values(design, instance)
        outputs = {}
        if instance.cell.kind == "flop":
            state = flop_constant(instance.cell, known)
            if state is not None:
                values = dict(zip(instance.cell.state_names, (state, 1 - state)))
                for pin, tree in instance.cell.functions.items():
                    if liberty.variables(tree) <= set(values):
                        outputs[pin] = liberty.evaluate(tree, values)
        else:
            for pin in instance.cell.functions:
                outputs[pin] = output_sensitivity(instance.cell, pin, known)[0]
        for pin, constant in outputs.items():
            if constant is None or pin not in instance.pins or len(instance.pins[pin]) != 1:
                continue
            net = instance.net(pin)
            if isinstance(net, str) or net in design.constants:
                continue
            design.constants[net] = constant
            for sink, _ in sinks.get(net, []):
                if sink.cell.kind in ("comb", "flop") and id(sink) not in queued:
                    queue.append(sink)
                    queued.add(id(sink))


def assign_roles(design):
    """Each input pin's role under the held constants"""
    for instance in design.instances:
        cell = instance.cell
        known = known_values(design, instance)
        connected = {pin for pin, nets in instance.pins.items() if any(not isinstance(net, str) for net in nets)}
        if cell.kind == "comb":
            for pin in cell.functions:
                if pin in connected:
                    _, depends = output_sensitivity(cell, pin, known)
                    instance.inputs_of[pin] = depends & connected
                    for source in instance.inputs_of[pin]:
                        instance.depends.setdefault(source, []).append(pin)
        elif cell.kind in ("flop", "latch"):
            first, second = ("clocked_on", "next_state") if cell.kind == "flop" else ("enable", "data_in")
            clocks = liberty.sensitivity(cell.state[first], known)[1]
            data = liberty.sensitivity(cell.state[second], known)[1]
            if cell.kind == "latch":
                data |= clocks
            for key in ("clear", "preset"):
                if key in cell.state:
                    for pin in liberty.sensitivity(cell.state[key], known)[1] & connected:
                        instance.roles[pin] = "clear"
            for pin in data & connected:
                instance.roles[pin] = "data"
            for pin in clocks & connected:
                instance.roles.setdefault(pin, "clock")
            instance.clock_pin = next(iter(sorted(clocks & connected)), None)
            instance.outputs = [pin for pin, tree in cell.functions.items()
                                if pin in connected and liberty.variables(tree) & set(cell.state_names)]
        elif cell.kind == "gate":
            pins = cell.gate_pins
            instance.roles[pins["clock"]] = "clock"
            for role in ("enable", "test"):
                if role in pins and pins[role] in connected and pins[role] not in known:
                    instance.roles[pins[role]] = "data"
            instance.clock_pin = pins["clock"]
            instance.outputs = [pins["out"]] if pins["out"] in connected else []
        elif cell.kind == "macro":
            for pin, clock in cell.data_pins.items():
                if pin in connected and clock not in BIST_CLOCK_PINS:
                    instance.roles[pin] = "data"
                    instance.clock_pin = clock
            for pin in cell.clear_pins & connected:
                instance.roles[pin] = "clear"


def register_name(design, instance):
    """The instance name, or the name of the net that it drives where synthesis left it none"""
    if PRIVATE_NAME.match(instance.name.split(".")[-1]) and instance.outputs:
        return design.names.get(instance.net(instance.outputs[0]), instance.name)
    return instance.name


def first_stage(name):
    return YOSYS_SUFFIX.sub("", name).split(".")[-1] == "stage1"


class Crossings:
    def __init__(self, design):
        self.design = design
        self.sinks = {}
        self.drivers = {}
        for instance in design.instances:
            for pin, nets in instance.pins.items():
                direction = instance.cell.directions.get(pin, "")
                for net in nets:
                    if isinstance(net, str):
                        continue
                    if direction == "input":
                        self.sinks.setdefault(net, []).append((instance, pin))
                    elif direction == "output":
                        self.drivers[net] = (instance, pin)
        propagate_constants(design, self.sinks)
        assign_roles(design)
        self.clocks = {}
        self.port_of = {net: port for port, net in design.inputs.items()}

    def clock_of(self, instance):
        if instance.name not in self.clocks:
            self.clocks[instance.name] = self.trace_clock(instance)
        return self.clocks[instance.name]

    def trace_clock(self, instance):
        """The clock port behind a clock pin, through buffers, inverters and clock gates"""
        if instance.clock_pin is None:
            return "no clock"
        net = instance.net(instance.clock_pin)
        seen = set()
        while net not in self.port_of:
            if isinstance(net, str) or net in seen or net not in self.drivers:
                return f"net {self.design.names.get(net, net)}"
            seen.add(net)
            driver, pin = self.drivers[net]
            if driver.cell.kind == "gate":
                net = driver.net(driver.clock_pin)
            elif driver.cell.kind == "comb" and len(driver.inputs_of.get(pin, ())) == 1:
                net = driver.net(next(iter(driver.inputs_of[pin])))
            else:
                return f"register {register_name(self.design, driver)}"
        return self.port_of[net]

    def gate_loads(self, gate):
        """Flops, latches and macros that a clock gate clocks, through buffers and further gates"""
        loads = []
        queue = deque([gate.net(gate.outputs[0])] if gate.outputs else [])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.sinks.get(net, []):
                if instance.cell.kind == "comb":
                    queue.extend(instance.net(out) for out in instance.depends.get(pin, []))
                elif instance.cell.kind == "gate" and pin == instance.clock_pin:
                    queue.extend(instance.net(out) for out in instance.outputs)
                elif instance.roles.get(pin) == "clock" or (instance.cell.kind == "macro" and pin == instance.clock_pin):
                    loads.append(instance)
        return loads

    def walk(self, reset, start_net, start_clock):
        """Elements cleared by the reset, and data inputs reached, each with the path's state"""
        cleared = {}
        reached = {}
        parents = {}
        origin = (start_net, start_clock, reset)
        parents[origin] = None
        queue = deque([origin])
        while queue:
            state = queue.popleft()
            net, clock, source = state
            for instance, pin in self.sinks.get(net, []):
                role = instance.roles.get(pin)
                if instance.cell.kind == "comb":
                    for out in instance.depends.get(pin, []):
                        following = (instance.net(out), clock, source)
                        if not isinstance(following[0], str) and following not in parents:
                            parents[following] = (state, instance)
                            queue.append(following)
                elif role == "clear":
                    if instance.name in cleared:
                        continue
                    cleared[instance.name] = instance
                    own_clock = self.clock_of(instance)
                    for out in instance.outputs:
                        following = (instance.net(out), own_clock, register_name(self.design, instance))
                        if following[0] not in self.design.constants and following not in parents:
                            parents[following] = (state, instance)
                            queue.append(following)
                elif role in ("data", "clock"):
                    by_clock = reached.setdefault(instance.name, (instance, role, {}))[2]
                    by_clock.setdefault(clock, {}).setdefault(source, state)
        return cleared, reached, parents


def path_of(parents, state):
    steps = []
    while parents.get(state) is not None:
        state, instance = parents[state]
        if instance.cell.kind == "comb":
            steps.append(instance.name)
        else:
            break
    return list(reversed(steps))


def relative(name, level, design, top):
    """The name inside the level, or None where the element lies outside it"""
    if level == top:
        return name
    for instance, kind in design.blocks.items():
        if kind == level and name.startswith(instance + "."):
            return name[len(instance) + 1:]
    return None


def patterns(value):
    """A name pattern, or a list of them, with * as the only wildcard"""
    texts = [value] if isinstance(value, str) else value
    return [re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", text)) + "$")
            for text in texts]


def read_reviewed(path):
    try:
        entries = tomllib.loads(Path(path).read_text()).get("crossing")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read the reviewed list {path}: {error}") from None
    if not isinstance(entries, list) or not entries:
        raise CannotRun(f"{path} has no [[crossing]] entries")

    def text(value):
        return isinstance(value, str) and value.strip() != ""

    for number, entry in enumerate(entries, 1):
        unknown = set(entry) - REVIEWED_KEYS
        missing = {"level", "reset", "element", "reason"} - set(entry)
        names = all(text(entry[key]) or (isinstance(entry[key], list) and entry[key] and all(map(text, entry[key])))
                    for key in ("element", "from") if key in entry)
        texts = all(text(entry[key]) for key in ("level", "reset", "reason") if key in entry)
        if unknown or missing or not names or not texts or not isinstance(entry.get("without_reset", False), bool):
            raise CannotRun(f"{path}: entry {number} must give level, reset and reason as text and element as a pattern "
                            f"or a list of them, and may give from and without_reset "
                            f"(unknown {sorted(unknown)}, missing {sorted(missing)})")
        entry["number"] = number
        entry["matchers"] = patterns(entry["element"])
        entry["source_matchers"] = patterns(entry["from"]) if "from" in entry else None
        entry["matches"] = 0
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block whose netlist is flattened into each of its instances")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="PORT[=CLOCK]",
                        help="a reset input, with the clock of the synchronizer that drives it, if any")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--reviewed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        status = check(arguments, lines)
    except (CannotRun, liberty.LibertyError) as error:
        lines.append(f"RESET CROSSINGS ERROR: {error}")
        status = 2
    except Exception as error:
        lines.append(f"RESET CROSSINGS ERROR: the check stopped on {type(error).__name__}: {error}")
        status = 2
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def check(arguments, lines):
    out = Path(arguments.out)
    blocks_given = [item.partition("=")[2] for item in arguments.block]
    for path in [arguments.netlist, arguments.reviewed] + arguments.liberty + blocks_given:
        if not path or not Path(path).is_file():
            raise CannotRun(f"input {path or '(empty)'} does not exist")
    cells = liberty.read(arguments.liberty)
    reviewed = read_reviewed(arguments.reviewed)

    blocks = {}
    for item in arguments.block:
        name, _, path = item.partition("=")
        blocks[name] = netlist_json(path, name, arguments.liberty, out)
    design = Design()
    module = netlist_json(arguments.netlist, arguments.top, arguments.liberty, out)
    ports = add_module(design, module, cells, blocks, "", {})
    for port, entry in module["ports"].items():
        if entry["direction"] == "input" and len(ports[port]) == 1:
            design.inputs[port] = ports[port][0]
    for block in blocks:
        if block not in design.blocks.values():
            raise CannotRun(f"{arguments.netlist} has no instance of block {block}")

    for item in arguments.constant:
        port, _, bit = item.partition("=")
        if port not in design.inputs or bit not in ("0", "1"):
            raise CannotRun(f"cannot hold {item}: no such one-bit input or no 0 or 1")
        design.constants[design.inputs[port]] = int(bit)

    crossings = Crossings(design)
    resets = []
    for item in arguments.reset:
        port, _, clock = item.partition("=")
        if port not in design.inputs:
            raise CannotRun(f"{arguments.top} has no one-bit input {port}")
        if clock and clock not in design.inputs:
            raise CannotRun(f"{arguments.top} has no clock input {clock}")
        resets.append((port, clock or None))

    lines.append(f"reset crossings of {arguments.top} in {arguments.netlist}")
    for name, path in (item.partition("=")[::2] for item in arguments.block):
        lines.append(f"block {name} from {path}, in {sum(1 for kind in design.blocks.values() if kind == name)} instances")
    lines.append(f"held {', '.join(arguments.constant) or 'nothing'}; {len(design.instances)} cells, "
                 f"{len(design.constants)} constant nets")

    walks = {}
    cleared_by = {}
    for port, clock in resets:
        walks[port] = crossings.walk(port, design.inputs[port], clock)
        if not walks[port][0]:
            raise CannotRun(f"{port} clears no register of {arguments.top}")
        for name in walks[port][0]:
            cleared_by.setdefault(name, set()).add(port)

    findings = []
    synchronizers = []
    reviewed_count = 0
    for port, _ in resets:
        cleared, reached, parents = walks[port]
        counts = {"same reset and clock": 0, "synchronizer first stage": 0, "reviewed": 0, "finding": 0}
        for name, (instance, role, sources) in sorted(reached.items()):
            element = register_name(design, instance)
            own_clock = crossings.clock_of(instance)
            uncleared = []
            if instance.cell.kind == "gate":
                loads = crossings.gate_loads(instance)
                uncleared = [register_name(design, load) for load in loads if load.name not in cleared]
                clear = bool(loads) and not uncleared
            else:
                clear = name in cleared
            for source_clock, by_source in sorted(sources.items(), key=lambda item: str(item[0])):
                first_source = next(iter(by_source))
                if role == "data" and instance.cell.kind in ("flop", "latch") and first_stage(element):
                    counts["synchronizer first stage"] += 1
                    synchronizers.append(f"synchronizer {port}: {element} ({own_clock}) from {first_source}")
                    continue
                if role == "data" and clear and source_clock == own_clock:
                    counts["same reset and clock"] += 1
                    continue

                # A reviewed crossing needs an entry for every register that starts a path into it.
                entries = {source: reviewed_entry(reviewed, design, arguments.top, port, element, source, name in cleared_by)
                           for source in by_source}
                unmatched = [source for source, entry in entries.items() if entry is None]
                if not unmatched:
                    for entry in {id(entry): entry for entry in entries.values()}.values():
                        entry["matches"] += 1
                    counts["reviewed"] += 1
                    continue
                counts["finding"] += 1
                source = unmatched[0]
                findings.append((port, element, instance, role, own_clock, source, source_clock, len(by_source) - 1,
                                 path_of(parents, by_source[source]), sorted(cleared_by.get(name, ())), uncleared))
        reviewed_count += counts["reviewed"]
        lines.append(f"{port}: clears {len(cleared)} elements, reaches {len(reached)} on their data side: "
                     + ", ".join(f"{count} {label}" for label, count in counts.items()))

    lines.extend(synchronizers)
    for port, element, instance, role, own_clock, source, source_clock, others, via, resets_of, uncleared in findings:
        what = "clock pin" if role == "clock" else instance.cell.kind
        lines.append(f"FINDING {port}: {element} ({what} {instance.cell.name}, clock {own_clock}, "
                     f"reset by {', '.join(resets_of) or 'none'})")
        if uncleared:
            lines.append(f"  clocks {len(uncleared)} elements that {port} does not clear, such as {', '.join(uncleared[:3])}")
        lines.append(f"  from {source} (clock {source_clock or 'none'})"
                     + (f", and {others} more registers on that clock" if others else ""))
        if via:
            lines.append(f"  via {' > '.join(via)}")

    applicable = [entry for entry in reviewed if entry["level"] == arguments.top or entry["level"] in design.blocks.values()]
    for entry in applicable:
        lines.append(f"reviewed {entry['number']} ({entry['level']}, {entry['reset']}, {listed(entry['element'])}"
                     f"{', from ' + listed(entry['from']) if 'from' in entry else ''}): {entry['matches']} crossings")
    unused = [entry for entry in applicable if entry["matches"] == 0]
    for entry in unused:
        lines.append(f"UNUSED reviewed entry {entry['number']}: {entry['reset']} into {listed(entry['element'])} "
                     f"matches no crossing of {arguments.top}")

    if findings or unused:
        lines.append(f"RESET CROSSINGS FAIL: {len(findings)} findings, {len(unused)} reviewed entries that match nothing")
        return 1
    lines.append(f"RESET CROSSINGS PASS: {reviewed_count} reviewed crossings, no findings")
    return 0


def listed(value):
    return value if isinstance(value, str) else " or ".join(value)


def reviewed_entry(reviewed, design, top, port, element, source, has_reset):
    for entry in reviewed:
        if entry["reset"] != port or (entry.get("without_reset") and has_reset):
            continue
        name = relative(element, entry["level"], design, top)
        if name is None or not any(matcher.match(name) for matcher in entry["matchers"]):
            continue
        if entry["source_matchers"] is not None:
            origin = relative(source, entry["level"], design, top)
            if origin is None or not any(matcher.match(origin) for matcher in entry["source_matchers"]):
                continue
        return entry
    return None


if __name__ == "__main__":
    sys.exit(main())
