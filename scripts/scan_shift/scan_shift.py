"""Scan shift simulation through every chain of a level's netlist"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402

HERE = Path(__file__).parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v")]
PERIOD_NS = 40

# the specification's longest chain, which sets the flush length
MAX_LENGTH = 600


def run(command, log, environment=None):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    if status:
        raise RuntimeError(f"{Path(command[0]).name} failed with status {status}, see {log}")


def write_netlist(database, target, work):
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(target))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "write_netlist.tcl")],
        work / f"{target.stem}.openroad.log", environment)
    if not target.exists():
        raise RuntimeError(f"openroad wrote no {target} from {database}")


def simulation_copy(source, target):
    """The netlist with each instance that shares a net's name renamed, which Verilator refuses"""
    chunks = []
    for chunk in re.split(r"(?=^module )", source.read_text(), flags=re.M):
        declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;",
                                  chunk, re.M))

        def rename(match):
            name = match.group(2)
            return match.group(1) + (name + "_cell" if name in declared else name) + match.group(3)

        chunks.append(re.sub(r"^(\s+[A-Za-z_]\w*\s+)(\\\S+|\w+)(\s+\()", rename, chunk, flags=re.M))
    target.write_text("".join(chunks))
    return target


def cell_models(work):
    target = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {target}"],
        work / "cells.yosys.log")
    return target


def patterns(chains, horizon, seed):
    """Stimulus bits per cycle: zero flush, walking one, one flush, walking zero,
    a pseudo-random sequence of its own on each chain, and a zero flush"""
    generators = [random.Random(seed * 1000 + chain) for chain in range(chains)]
    stream = []
    for phase, bit in (("flush", 0), ("walk", 1), ("flush", 0), ("flush", 1), ("walk", 0), ("flush", 1)):
        stream.extend([[bit] * chains] * (1 if phase == "walk" else horizon))
    for _ in range(2 * horizon):
        stream.append([generator.getrandbits(1) for generator in generators])
    stream.extend([[0] * chains] * horizon)
    return stream


def testbench(top, module, chains, cycles, stimulus, response):
    connections = []
    for name, (direction, msb, lsb) in module.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name.startswith("clk_"):
            value = "clock"
        elif name in ("scan_en", "test_mode") or re.fullmatch(r"rst_\w*_n", name):
            value = f"{width}'b" + "1" * width
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{name}({value})")
    joined = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire  [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer response;

  {top} dut (
{joined}
  );

  always #{PERIOD_NS // 2} clock = ~clock;

  // Each input is applied after the falling edge, and the output read 1 ns
  // later, so a chain of L flops shows input t - L at read t.
  initial begin
    $readmemb("{stimulus}", stimulus);
    response = $fopen("{response}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      scan_in = stimulus[cycle];
      #1;
      $fwrite(response, "%b\\n", scan_out);
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def measure(sent, seen, start):
    """Shift and polarity at which a chain's output repeats its input from cycle start on"""
    found = []
    for shift in range(0, start + 1):
        for inverted in (0, 1):
            if all(seen[cycle] == sent[cycle - shift] ^ inverted for cycle in range(start, len(seen))):
                found.append((shift, bool(inverted)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", type=Path)
    source.add_argument("--netlist", type=Path)
    parser.add_argument("--block-db", type=Path, action="append", default=[],
                        help="database of a hardened block that the top instantiates")
    parser.add_argument("--block-netlist", type=Path, action="append", default=[])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []
    started = time.time()

    try:
        # netlists
        netlists = []
        sources = [(arguments.db, arguments.netlist)]
        sources += [(database, None) for database in arguments.block_db]
        sources += [(None, path) for path in arguments.block_netlist]
        for index, (database, path) in enumerate(sources):
            if database is not None:
                path = work / ("netlist.v" if index == 0 else f"block{index}.v")
                write_netlist(database.resolve(), path, work)
            netlists.append(path.resolve())
        modules = {}
        for path in netlists:
            modules.update(netlist.parse(path.read_text()))
        if arguments.top not in modules:
            raise RuntimeError(f"{arguments.top} is not in {netlists[0]}")
        netlist_time = time.time() - started

        # cell library
        cells = cell_models(work)
        library = {}
        for path in [cells, HERE / "clock_gate.v", *SRAM_MODELS]:
            library.update(netlist.port_directions(path.read_text()))
        design = netlist.Design(modules, library)
        top = modules[arguments.top]

        # chains in the netlist
        inputs = [bit for bit in top.port_bits("input") if bit.startswith("scan_in[")]
        chains = len(inputs)
        if not chains or chains != len([b for b in top.port_bits("output") if b.startswith("scan_out[")]):
            raise RuntimeError("the top has no matching scan_in and scan_out ports")
        traced = []
        on_chains = []
        for chain in range(chains):
            flops, end, inverted, fault = design.trace(arguments.top, f"scan_in[{chain}]")
            if fault is None and end != f"scan_out[{chain}]":
                fault = f"the chain ends at {end}"
            traced.append((len(flops), inverted, fault))
            on_chains.extend(flops)
        scan, plain = design.scan_flops(arguments.top)
        twice = len(on_chains) - len(set(on_chains))
        off_chain = sorted(set(scan) - set(on_chains))

        # simulation
        horizon = max([MAX_LENGTH] + [length for length, _, _ in traced]) + 8
        stream = patterns(chains, horizon, arguments.seed)
        stimulus = work / "stimulus.txt"
        response = work / "response.txt"
        stimulus.write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in stream))
        bench = work / "scan_shift_tb.sv"
        bench.write_text(testbench(arguments.top, top, chains, len(stream), stimulus, response))
        simulated = [simulation_copy(path, work / f"simulated{index}.v") for index, path in enumerate(netlists)]
        build_started = time.time()
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-DFUNCTIONAL", "--x-initial", "unique",
             "--build-jobs", str(arguments.threads), "-CFLAGS", "-O1", "-Mdir", str(work / "obj"),
             str(cells), str(HERE / "clock_gate.v"), *map(str, SRAM_MODELS), *map(str, simulated), str(bench)],
            work / "verilator.log")
        build_time = time.time() - build_started
        run_started = time.time()
        response.unlink(missing_ok=True)
        run([str(work / "obj/Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
            work / "simulation.log")
        run_time = time.time() - run_started
        words = response.read_text().split()
        if len(words) != len(stream) or any(set(word) - {"0", "1"} for word in words):
            raise RuntimeError(f"the simulation wrote {len(words)} readable words of {len(stream)}")

        # lengths
        rows = []
        for chain in range(chains):
            sent = [word[chain] for word in stream]
            seen = [int(word[chains - 1 - chain]) for word in words]
            length, inverted, fault = traced[chain]
            found = measure(sent, seen, horizon)
            measured = ", ".join(f"{shift}{' inverted' if flipped else ''}" for shift, flipped in found) or "none"
            if fault:
                verdict = f"FAIL: {fault}"
            elif found != [(length, inverted)]:
                verdict = "FAIL: the output is not the input delayed by the traced length"
            else:
                verdict = "pass"
            if verdict != "pass":
                failures.append(f"chain {chain}")
            stuck = "" if found or len(set(seen[horizon:])) > 1 else f" (output stuck at {seen[-1]})"
            rows.append((chain, "-" if fault and not length else length, measured + stuck, verdict))

        # report
        lines.append(f"Scan shift simulation of {arguments.top}")
        lines.append("")
        lines.append(f"netlists: {', '.join(str(path) for path in netlists)}")
        if arguments.db:
            lines.append(f"database: {arguments.db}")
        for database in arguments.block_db:
            lines.append(f"block database: {database}")
        lines.append(f"cells {design.cells(arguments.top)}, scan flops {len(scan)}, on chains {len(set(on_chains))}, "
                     f"on no chain {len(off_chain)}, flops without scan {len(plain)}")
        lines.append(f"shift in test_mode 1, scan_en 1, every clock at {PERIOD_NS} ns, resets high, "
                     f"{len(stream)} cycles, patterns: flush, walking one, walking zero, "
                     f"a pseudo-random sequence per chain (seed {arguments.seed})")
        lines.append("")
        lines.append(f"{'chain':>5}  {'traced':>6}  {'measured':<24}  result")
        for chain, length, measured, verdict in rows:
            lines.append(f"{chain:>5}  {str(length):>6}  {measured:<24}  {verdict}")
        lines.append("")
        if off_chain:
            failures.append("scan flops on no chain")
            lines.append(f"FAIL: {len(off_chain)} scan flops on no chain, such as {', '.join(off_chain[:3])}")
        if plain:
            failures.append("flops without scan")
            lines.append(f"FAIL: {len(plain)} flops without scan, such as {', '.join(plain[:3])}")
        if twice:
            failures.append("flops on two chains")
            lines.append(f"FAIL: {twice} flops on more than one chain")
        lines.append(f"times: netlists {netlist_time:.0f} s, build {build_time:.0f} s, simulation {run_time:.1f} s, "
                     f"total {time.time() - started:.0f} s")
    except Exception as error:
        failures.append("error")
        lines.append(f"ERROR: {type(error).__name__}: {error}")

    verdict = "SCAN SHIFT PASS" if not failures else f"SCAN SHIFT FAIL ({', '.join(failures)})"
    lines.append(verdict)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
