"""OpenSTA's SDF of the block, made into what Icarus annotates on the reduced netlist"""

import re
from collections import Counter

from reduce import SCAN_DATA, identifier, plain

TRIPLE = re.compile(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")


def split_path(path):
    """Hierarchy parts of an SDF path with the divider /, escapes kept in each part"""
    parts = [""]
    index = 0
    while index < len(path):
        character = path[index]
        if character == "\\" and index + 1 < len(path):
            parts[-1] += path[index:index + 2]
            index += 2
            continue
        if character == "/":
            parts.append("")
        else:
            parts[-1] += character
        index += 1
    return parts


def pick(text, corner_value):
    """Each (min::max) as one value in all three places, since Icarus takes the middle"""
    def choose(match):
        low, typical, high = match.groups()
        value = high if corner_value == "max" else low
        if value == "":
            value = typical or low or high
        if value == "":
            return "()"
        return f"({value}:{value}:{value})"
    return TRIPLE.sub(choose, text)


HOLD = re.compile(r"\(HOLD \((posedge|negedge) D\) \(posedge CLK\) (\([^)]*\))\)")


CUT_ARC = re.compile(r"\(IOPATH A2 Y ((?:\([^)]*\) ?)+)\)")
A1_ARC = re.compile(r"\(IOPATH A1 Y ((?:\([^)]*\) ?)+)\)")


def fill_cut_arc(block):
    """The hold latch's a21oi with its A2 arc, which the timer writes without delay since the
    latch's loop is cut there, given the delay of its A1 arc. Returns the block and whether
    the arc was filled."""
    cut = CUT_ARC.search(block)
    first = A1_ARC.search(block)
    if not cut or not first or re.search(r"[1-9]", cut.group(1)):
        return block, False
    return block[:cut.start()] + f"(IOPATH A2 Y {first.group(1)})" + block[cut.end():], True


def convert(source, target, keep, ports, corner_value, checks_for=()):
    """Rename kept cells to their flat identifiers and drop the rest: conditional
    IOPATHs (Icarus would ignore them; each has an unconditioned twin), timing checks
    (not simulated), and entries of cells outside the reduced netlist. Returns the counts,
    and the hold times at D of the cells in checks_for."""
    counts = Counter()
    holds = {}
    text = open(source).read().rstrip()
    if not text.endswith(")"):
        raise ValueError(f"{source} does not end with the closing parenthesis")
    head, *cells = text[:-1].rstrip().split("\n (CELL\n")
    head = re.sub(r" \((VOLTAGE|PROCESS|TEMPERATURE)[^)]*\)\n", "", head)
    output = [head.replace("(DIVIDER /)", "(DIVIDER .)")]

    def pin(path):
        parts = split_path(path)
        if len(parts) == 1:
            name = plain(parts[0])
            return name if name in ports else None
        cell = "/".join(plain(part) for part in parts[:-1])
        if cell not in keep:
            return None
        return f"{identifier(cell)}.{plain(parts[-1])}"

    for block in cells:
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1).strip()
        celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', block).group(1)
        if instance == "":
            lines = []
            for line in block.split("\n"):
                match = INTERCONNECT.match(line)
                if not match:
                    lines.append(line)
                    continue
                counts["interconnect"] += 1
                source_pin, target_pin = pin(match.group(1)), pin(match.group(2))
                if target_pin is not None and target_pin.endswith("." + SCAN_DATA):
                    counts["interconnect to a scan data pin"] += 1
                    continue
                if target_pin is None:
                    counts["interconnect to a cell outside"] += 1
                    continue
                if source_pin is None:
                    counts["interconnect from a cell outside"] += 1
                    continue
                counts["interconnect kept"] += 1
                lines.append(f"    (INTERCONNECT {source_pin} {target_pin} {pick(match.group(3), corner_value)})")
            output.append("\n".join(lines))
            continue

        counts["cell"] += 1
        name = "/".join(plain(part) for part in split_path(instance))
        if name not in keep:
            counts["cell outside"] += 1
            continue
        counts["cell kept"] += 1
        if name in checks_for:
            for edge, value in HOLD.findall(block):
                picked = TRIPLE.match(pick(value, corner_value))
                holds[(name, edge)] = float(picked.group(1))
        block = block.replace(f"(INSTANCE {instance})", f"(INSTANCE {identifier(name)})")
        block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)(?=\n )", "", block, flags=re.S)
        conditioned = set(re.findall(r"\n     \(IOPATH (\S+ \S+) ", block))
        plain_paths = set(re.findall(r"\n    \(IOPATH (\S+ \S+) ", block))
        if conditioned - plain_paths:
            raise ValueError(f"{name}: conditional IOPATHs without an unconditioned one")
        block, conditional = re.subn(r"\n    \(COND [^\n]*\n     \(IOPATH [^\n]*\)\)", "", block)
        counts["conditional iopath dropped"] += conditional
        if celltype.startswith("sg13g2_a21oi"):
            block, filled = fill_cut_arc(block)
            counts["cut arc given its A1 delay"] += filled
        counts["iopath kept"] += len(re.findall(r"\(IOPATH ", block))
        if "(COND" in block:
            raise ValueError(f"unparsed conditional path in {name}")
        output.append(pick(block, corner_value))

    open(target, "w").write("\n (CELL\n".join(output) + "\n)\n")
    return counts, holds
