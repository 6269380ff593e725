"""A SPEF with the nodes of swapped pins exchanged

Usage: spef_swap.py IN OUT INSTANCE:PIN:PIN ...

A pin swap moves each net to the other pin of the same cell, which lies
within a micron of the first, so the routed network of each net stands
with its node renamed. Names are compared without their escapes.
"""

import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, *swaps = sys.argv[1:]
    text = open(source).read()
    header, separator, rest = text.partition("*NAME_MAP")
    if not separator:
        sys.exit(f"{source}: no name map")
    names = {}
    for index, name in re.findall(r"^\*(\d+) (\S+)$", rest.split("\n\n", 1)[0] if rest.startswith("\n") else rest, re.M):
        names.setdefault(plain(name), index)
    for swap in swaps:
        instance, first, second = swap.rsplit(":", 2)
        index = names.get(plain(instance))
        if index is None:
            sys.exit(f"{source}: no instance {instance}")
        pattern = re.compile(rf"\*{index}:({re.escape(first)}|{re.escape(second)})(?=\s)")
        found = pattern.findall(text)
        if sorted(set(found)) != sorted({first, second}):
            sys.exit(f"{source}: instance {instance} lacks node {first} or {second}")
        text = pattern.sub(lambda match: f"*{index}:{second if match.group(1) == first else first}", text)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
