"""Copy of a netlist with one bit of one instance's pin tied to a constant"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--instance", required=True, help="instance name without the leading backslash")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    heads = list(re.finditer(rf"^\s*\w+\s+\\?{re.escape(arguments.instance)}\s+\(", text, re.M))
    if len(heads) != 1:
        sys.exit(f"{len(heads)} instances named {arguments.instance} in {arguments.netlist}")
    start = heads[0].end()
    end = text.index(";", start)
    body = text[start:end]

    # Bits of a concatenation are listed most significant first.
    connection = re.search(rf"\.{re.escape(arguments.pin)}\(\{{([^}}]*)\}}\)", body)
    if connection is None:
        sys.exit(f"{arguments.instance}.{arguments.pin} is not connected by a concatenation")
    nets = [net.strip() for net in connection.group(1).split(",")]
    if arguments.bit >= len(nets):
        sys.exit(f"{arguments.instance}.{arguments.pin} has {len(nets)} bits")
    index = len(nets) - 1 - arguments.bit
    cut = nets[index]
    nets[index] = f"1'b{arguments.value}"
    body = body[:connection.start(1)] + ",\n    ".join(nets) + body[connection.end(1):]

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:start] + body + text[end:])
    print(f"{arguments.instance}.{arguments.pin}[{arguments.bit}] cut from {cut} and tied to {arguments.value}, "
          f"written to {arguments.out}")


if __name__ == "__main__":
    main()
