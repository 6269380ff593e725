"""The block's routed netlists cut down to the ring's cells, as one flat module for Icarus"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from netlist import parse, port_directions  # noqa: E402

LANES = 4

# Cells whose whole input cones are kept: the spine's ring segment and its
# control, the resets that reach them, and each lane's ring segment with its
# copy and commit registers and its core release stage.
SPINE_KEPT = ("u_spine.u_ring.", "u_spine.u_ring_reset.", "u_spine.u_ring_seen_reset.",
              "u_spine.u_core_reset.", "u_spine.u_core_release.")
LANE_KEPT = ("u_code.", "u_core_reset.")

CONSTANTS = {"1'b0": "1'b0", "1'b1": "1'b1", "1'h0": "1'b0", "1'h1": "1'b1"}

# Scan data pins are tied low in the reduced netlist. The run holds scan_en and
# test_mode low, so every flop takes D, and the scan paths would only add events.
SCAN_DATA = "SCD"


def plain(name):
    """A netlist or SDF name without its escapes"""
    return re.sub(r"\\(.)", r"\1", name)


def identifier(name):
    """A flat name as a plain Verilog identifier, since Icarus splits SDF names at every dot"""
    return "c_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


class Flat:
    """Every cell of the block under one name space: top cells by their own name, lane
    cells as u_laneN/name, nets likewise, lane ports joined to the top's nets"""

    def __init__(self, top_text, lane_text, model_text):
        top = parse(top_text)["masthead_cir"]
        lane = parse(lane_text)["cir_lane"]
        self.top = top
        self.library = port_directions(re.sub(r"//[^\n]*", "", model_text))
        self.cells = {}
        for instance, (master, pins) in top.instances.items():
            if master == "cir_lane":
                continue
            self.cells[plain(instance)] = (master, self.connect(master, pins, lambda net: self.top_net(net)))

        for instance, (master, pins) in top.instances.items():
            if master != "cir_lane":
                continue
            prefix = plain(instance)
            boundary = {}
            for pin, nets in pins.items():
                declared = lane.ports[pin]
                width = 1 if declared[1] is None else abs(declared[1] - declared[2]) + 1
                names = [pin] if declared[1] is None else [f"{pin}[{bit}]" for bit in
                                                             self.bit_range(declared[1], declared[2])]
                if len(nets) != width:
                    raise ValueError(f"{prefix}.{pin}: {len(nets)} nets for {width} bits")
                for name, net in zip(names, nets):
                    boundary[name] = self.top_net(net)

            def lane_net(net, prefix=prefix, boundary=boundary):
                net = lane.net(net)
                if net in CONSTANTS:
                    return CONSTANTS[net]
                name = plain(net)
                if name in boundary:
                    return boundary[name]
                return f"{prefix}/{name}"

            for cell, (master, cell_pins) in lane.instances.items():
                self.cells[f"{prefix}/{plain(cell)}"] = (master, self.connect(master, cell_pins, lane_net))

        self.drivers = {}
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.library[master].get(pin) == "output":
                    self.drivers[net] = (cell, pin)

    @staticmethod
    def bit_range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def top_net(self, net):
        net = self.top.net(net)
        return CONSTANTS.get(net, plain(net))

    def connect(self, master, pins, rename):
        if master not in self.library:
            raise KeyError(f"no model for cell {master}")
        connected = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                connected[pin] = rename(nets[0])
                continue
            declared = [bit for bit in self.library[master] if re.sub(r"\[\d+\]$", "", bit) == pin]
            for bit, net in zip(declared, nets):
                connected[bit] = rename(net)
        return connected

    def sequential(self, master):
        """Flops and latches, but not clock gates, whose cones are always followed"""
        pins = self.library[master]
        return ("CLK" in pins or "GATE" in pins) and not master.startswith("sg13g2_slgcp")

    def kept(self, name):
        if name.startswith(SPINE_KEPT):
            return True
        for lane in range(LANES):
            prefix = f"u_lane{lane}/"
            if name.startswith(prefix) and name[len(prefix):].startswith(LANE_KEPT):
                return True
        return False

    def reduce(self):
        """The kept cells with their whole input cones, and the nets at which the cones stop
        on some other flop: (cells, boundary nets with the flops that drive them)"""
        keep = {name for name in self.cells if self.kept(name)}
        boundary = {}
        pending = list(keep)
        while pending:
            cell = pending.pop()
            master, pins = self.cells[cell]
            for pin, net in pins.items():
                if self.library[master].get(pin) != "input" or net in CONSTANTS or pin == SCAN_DATA:
                    continue
                driver = self.drivers.get(net)
                if driver is None:
                    continue
                source, _ = driver
                if source in keep:
                    continue
                if self.sequential(self.cells[source][0]) and not self.kept(source):
                    boundary[net] = driver
                    continue
                keep.add(source)
                pending.append(source)
        return keep, boundary

    def synchronizer_output(self, reader):
        """The synchronized ring reset in functional mode, as the cell output that drives the
        reset pin of the core's own synchronizer of it (reader), past buffers. Synthesis can
        fold the test mode multiplexer after the synchronizer into the gates that follow it,
        so the multiplexer itself is not looked for."""
        net = self.cells[reader][1]["RESET_B"]
        for _ in range(20):
            driver = self.drivers.get(net)
            if driver is None:
                raise ValueError(f"the reset pin of {reader} has no driver")
            cell, pin = driver
            master, pins = self.cells[cell]
            if not master.startswith("sg13g2_buf_"):
                return cell, pin
            net = pins["A"]
        raise ValueError(f"no gate within 20 buffers of the reset pin of {reader}")

    def lane_pin_driver(self, lane, pin):
        """The cell output that drives a lane's input pin"""
        _, pins = self.top.instances[f"u_lane{lane}"]
        return self.drivers[self.top_net(pins[pin][0])]

    def port_bits(self):
        bits = set()
        for name, _, msb, lsb in self.ports():
            if msb is None:
                bits.add(name)
            else:
                bits.update(f"{name}[{bit}]" for bit in self.bit_range(msb, lsb))
        return bits

    def ports(self):
        """Top ports in declaration order: (name, direction, msb, lsb)"""
        return [(name, direction, msb, lsb) for name, (direction, msb, lsb) in self.top.ports.items()]

    def write(self, path, keep, boundary_values, module="masthead_cir"):
        """The kept cells as one module with the block's ports; each boundary net is tied to
        its value in the idle block"""
        port_bits = set()
        lines = []
        header = []
        for name, direction, msb, lsb in self.ports():
            header.append(name)
            width = "" if msb is None else f"[{msb}:{lsb}] "
            lines.append(f"  {direction} {width}{name};")
            if msb is None:
                port_bits.add(name)
            else:
                port_bits.update(f"{name}[{bit}]" for bit in self.bit_range(msb, lsb))

        def net_name(net):
            if net in CONSTANTS or net in port_bits:
                return net
            return identifier(net)

        wires = set()
        instances = []
        for cell in sorted(keep):
            master, pins = self.cells[cell]
            connections = []
            grouped = {}
            for pin, net in pins.items():
                if pin == SCAN_DATA:
                    net = "1'b0"
                base = re.sub(r"\[\d+\]$", "", pin)
                grouped.setdefault(base, []).append((pin, net))
            for base, members in grouped.items():
                for _, net in members:
                    if net not in CONSTANTS and net not in port_bits:
                        wires.add(net)
                if len(members) == 1 and members[0][0] == base:
                    connections.append(f".{base}({net_name(members[0][1])})")
                else:
                    declared = [bit for bit in self.library[master] if re.sub(r"\[\d+\]$", "", bit) == base]
                    by_pin = dict(members)
                    nets = [net_name(by_pin[bit]) if bit in by_pin else "" for bit in declared]
                    connections.append(f".{base}({{{', '.join(nets)}}})")
            instances.append(f"  {master} {identifier(cell)} ({', '.join(connections)});")

        names = {}
        for net in wires:
            name = identifier(net)
            if names.setdefault(name, net) != net:
                raise ValueError(f"nets {names[name]} and {net} share the name {name}")
        lines.extend(f"  wire {identifier(net)};" for net in sorted(wires))
        for net, value in sorted(boundary_values.items()):
            lines.append(f"  assign {net_name(net)} = 1'b{value};")

        cell_names = {}
        for cell in keep:
            name = identifier(cell)
            if cell_names.setdefault(name, cell) != cell:
                raise ValueError(f"cells {cell_names[name]} and {cell} share the name {name}")

        text = [f"module {module} ({', '.join(header)});"] + lines + instances + ["endmodule", ""]
        Path(path).write_text("\n".join(text))
