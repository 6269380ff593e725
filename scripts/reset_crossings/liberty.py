"""Pin roles and functions of Liberty cells: combinational, flop, latch, clock gate or macro"""

import itertools
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]\-+!\'*&|^~$/]+|[(){};,:]|\n')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token in (";", "\n"):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "\n", "{", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            try:
                end = tokens.index(")", position + 2)
            except ValueError:
                raise LibertyError(f"{path}: unclosed parenthesis after {token}") from None
            args = "".join(token for token in tokens[position + 2:end] if token != "\n").split(",")
            args = [argument.strip('"') for argument in args]
            opening = end + 1
            while opening < len(tokens) and tokens[opening] == "\n":
                opening += 1
            if opening < len(tokens) and tokens[opening] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = opening + 1
            else:
                position = end + 1
        else:
            raise LibertyError(f"{path}: cannot parse near {' '.join(tokens[max(0, position - 8):position + 6])!r}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    return root


# Boolean functions as nested tuples: ("var", name), ("const", value), ("not", x),
# ("and", x, y), ("or", x, y), ("xor", x, y)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LibertyError(f"cannot parse function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parenthesis in {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise LibertyError(f"trailing text in function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def sensitivity(tree, known):
    """(constant value or None, variables that the value depends on) with some variables known"""
    free = sorted(variables(tree) - set(known))
    if len(free) > 12:
        return None, set(free)
    outcomes = {}
    for combination in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, combination))
        outcomes[combination] = evaluate(tree, values)
    if len(set(outcomes.values())) == 1:
        return next(iter(outcomes.values())), set()
    depends = set()
    for index, name in enumerate(free):
        for combination, value in outcomes.items():
            flipped = combination[:index] + (1 - combination[index],) + combination[index + 1:]
            if outcomes[flipped] != value:
                depends.add(name)
                break
    return None, depends


class Cell:
    """One library cell: kind is comb, flop, latch, gate or macro"""

    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}        # output pin: tree, over input pins (and state for sequential outputs)
        self.three_state = {}      # output pin: tree that is true when the output floats
        self.state = {}            # flop or latch: clocked_on / enable, next_state / data_in, clear, preset
        self.gate_pins = {}        # clock gate: clock, enable, test, output
        self.data_pins = {}        # macro: input pin: its clock pin
        self.clear_pins = set()    # macro: recovery pins
        self.state_names = ()      # flop or latch: its state and inverted state


def read(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path, encoding="utf-8", errors="replace").read()
        except OSError as error:
            raise LibertyError(f"cannot read {path}: {error}") from None
        root = parse_groups(text, path)
        libraries = root.children("library")
        if not libraries:
            raise LibertyError(f"{path} holds no library group")
        for group in libraries[0].children("cell"):
            cells[group.args[0]] = cell_from_group(group)
    return cells


def cell_from_group(group):
    cell = Cell(group.args[0])
    pins = [(pin.args[0], pin) for pin in group.children("pin")]
    for bus in group.children("bus"):
        # a bus pin counts as a whole, with the timing of any of its bits
        timing = list(bus.children("timing"))
        for pin in bus.children("pin"):
            timing += pin.children("timing")
        whole = Group("pin", [bus.args[0]])
        whole.attributes = dict(bus.attributes)
        whole.groups = timing
        pins.append((bus.args[0], whole))

    for name, pin in pins:
        direction = pin.attributes.get("direction", "")
        if direction == "internal":
            continue
        cell.directions[name] = direction
        if "function" in pin.attributes and direction in ("output", "inout"):
            cell.functions[name] = parse_function(pin.attributes["function"])
            if "three_state" in pin.attributes:
                cell.three_state[name] = parse_function(pin.attributes["three_state"])
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.attributes.get(role, "").strip('"') == "true":
                cell.gate_pins[role.split("_")[2]] = name
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "").strip('"')
            related = timing.attributes.get("related_pin", "").strip('"')
            if kind.startswith("setup_") or kind.startswith("hold_"):
                cell.data_pins[name] = related
            elif kind.startswith("recovery_") or kind.startswith("removal_"):
                cell.clear_pins.add(name)

    flops = group.children("ff")
    latches = group.children("latch")
    if "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "gate"
        if not {"clock", "enable", "out"} <= set(cell.gate_pins):
            raise LibertyError(f"clock gate {cell.name} lacks a clock, enable or output pin")
    elif flops or latches:
        state = (flops or latches)[0]
        cell.kind = "flop" if flops else "latch"
        keys = ("clocked_on", "next_state") if flops else ("enable", "data_in")
        for key in keys + ("clear", "preset"):
            if key in state.attributes:
                cell.state[key] = parse_function(state.attributes[key])
        if keys[0] not in cell.state or keys[1] not in cell.state:
            raise LibertyError(f"{cell.name} has a {state.kind} group without {keys[0]} or {keys[1]}")
        cell.state_names = tuple(state.args)
    elif cell.data_pins or group.children("memory"):
        cell.kind = "macro"
    return cell
