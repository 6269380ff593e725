"""A copy of a netlist with one scan chain broken at one flop, as a bad input for the scan shift check"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402
from scan_shift import HERE, SRAM_MODELS, cell_models  # noqa: E402

# cut: the flop's scan input is tied low, so the chain before it is lost
# enable: the flop's scan enable is tied low, so it captures functional data
FAULTS = {"cut": "SCD", "enable": "SCE"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--block-netlist", type=Path, action="append", default=[],
                        help="netlist of a hardened block that the top instantiates, left unchanged")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--fault", choices=sorted(FAULTS), default="cut")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    work = arguments.out.parent
    work.mkdir(parents=True, exist_ok=True)
    library = {}
    for path in [cell_models(work), HERE / "clock_gate.v", *SRAM_MODELS]:
        library.update(netlist.port_directions(path.read_text()))
    text = arguments.netlist.read_text()
    modules = netlist.parse(text)
    for path in arguments.block_netlist:
        modules.update(netlist.parse(path.read_text()))
    design = netlist.Design(modules, library)
    flops, _, _, fault = design.trace(arguments.top, f"scan_in[{arguments.chain}]")
    if fault or arguments.position >= len(flops):
        sys.exit(f"chain {arguments.chain} has no flop {arguments.position} to break ({fault or len(flops)})")
    path = flops[arguments.position].split("/")
    if len(path) != 2:
        sys.exit(f"{flops[arguments.position]} is inside a block; break the block's own netlist")
    instance = path[1]

    # the flop's pin, tied low
    pin = FAULTS[arguments.fault]
    statement = re.compile(r"(\s\\?" + re.escape(instance) + r"\s+\()(.*?)(\);)", re.S)
    match = statement.search(text)
    if not match:
        sys.exit(f"{instance} is not found in {arguments.netlist}")
    pins, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", match.group(2))
    if count != 1:
        sys.exit(f"{instance} has {count} {pin} pins")
    arguments.out.write_text(text[:match.start(2)] + pins + text[match.end(2):])
    print(f"{arguments.out}: chain {arguments.chain}, flop {arguments.position} ({instance}), {pin} tied low")


if __name__ == "__main__":
    main()
