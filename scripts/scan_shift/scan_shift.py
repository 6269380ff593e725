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

# functional clock periods after test mode, and the specification's minimum reset length
CLOCK_PERIODS_NS = {"clk_core": 7.518, "clk_sample": 8.012, "clk_ring": 40}
RESET_NS = 200

# The integration notes' exit from test mode. Each step follows the one before
# by one shift period, and the release by the minimum reset length.
EXIT_STEPS = ("scan_en", "reset", "test_mode", "release")
STEP_WORDS = {"scan_en": "scan_en falls", "reset": "every reset falls", "test_mode": "test_mode falls",
              "release": "every reset rises"}
DOCUMENTED_EXIT = ",".join(EXIT_STEPS)

# clk_core edge after the rst_core_n pin rises at which each level leaves the
# core reset. The lane's pin is driven by the spine's synchronizer, so the lane
# alone leaves it at the first edge.
RELEASE_EDGE = {"masthead_cir": 3, "cir_lane": 1}
RELEASE_FLOP = re.compile(r"u_core_(?:reset|release)\.(stage\d?)\$")
EDGES_SAMPLED = 8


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


def simulation_copy(source, target, renamed):
    """The netlist with each instance that shares a net's name renamed, which Verilator refuses"""
    chunks = []
    for chunk in re.split(r"(?=^module )", source.read_text(), flags=re.M):
        declared = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;",
                                  chunk, re.M))
        module = re.match(r"module\s+(\w+)", chunk)

        def rename(match):
            name = match.group(2)
            if name not in declared:
                return match.group(0)
            renamed.add((module.group(1), name))
            return match.group(1) + name + "_cell" + match.group(3)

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


def testbench(top, module, chains, cycles, stimulus, response, exit_steps, probes, release_file):
    connections = []
    clocks = []
    for name, (direction, msb, lsb) in module.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name.startswith("clk_"):
            if name not in CLOCK_PERIODS_NS:
                raise RuntimeError(f"no functional period for clock port {name}")
            clocks.append(name)
            value = name
        elif name in ("scan_en", "test_mode"):
            value = f"{{{width}{{{name}}}}}"
        elif re.fullmatch(r"rst_\w*_n", name):
            value = f"{{{width}{{resets}}}}"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{name}({value})")
    joined = ",\n".join(connections)
    if "clk_core" not in clocks or "rst_core_n" not in module.ports:
        raise RuntimeError(f"{top} has no clk_core or no rst_core_n port")

    # clocks
    clock_lines = []
    for name in clocks:
        clock_lines.append(f"  logic {name}_functional = 1'b0;")
        clock_lines.append(f"  wire  {name} = functional ? {name}_functional : clock;")
        clock_lines.append(f"  initial begin wait (functional); forever #{CLOCK_PERIODS_NS[name] / 2} "
                           f"{name}_functional = ~{name}_functional; end")
    clock_text = "\n".join(clock_lines)

    # exit from test mode
    actions = {
        "scan_en": ["scan_en = 1'b0;"],
        "reset": ["resets = 1'b0;"],
        "test_mode": ["test_mode = 1'b0;", "functional = 1'b1;"],
        "release": [f"#{RESET_NS - PERIOD_NS};", "@(negedge clk_core);", "in_reset = probes;",
                    "resets = 1'b1;", "released = 1'b1;"],
    }
    steps = []
    for index, step in enumerate(exit_steps):
        if index:
            steps.append(f"#{PERIOD_NS};")
        steps.extend(actions[step])
    step_text = "\n".join("    " + line for line in steps)
    probe_text = ",\n".join(f"    {reference}" for _, reference in reversed(probes))

    return f"""`timescale 1ns/1ps
module scan_shift_tb;

  logic clock = 1'b0;
  logic functional = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic resets = 1'b1;
  logic released = 1'b0;
  logic sampled = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire  [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];
  integer response;
  integer release_file;

{clock_text}

  {top} dut (
{joined}
  );

  always #{PERIOD_NS // 2} clock = ~clock;

  // release flops and each level's core reset
  wire  [{len(probes) - 1}:0] probes = {{
{probe_text}
  }};
  logic [{len(probes) - 1}:0] loaded;
  logic [{len(probes) - 1}:0] in_reset;
  logic [{len(probes) - 1}:0] after_release [0:{EDGES_SAMPLED}];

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

    // last shift, then test mode is left
    @(posedge clock);
    @(negedge clock);
    #1;
    loaded = probes;
{step_text}

    wait (sampled);
    release_file = $fopen("{release_file}", "w");
    for (int probe = 0; probe < {len(probes)}; probe++) begin
      $fwrite(release_file, "%0d %b %b ", probe, loaded[probe], in_reset[probe]);
      for (int edge_index = 0; edge_index <= {EDGES_SAMPLED}; edge_index++)
        $fwrite(release_file, "%b", after_release[edge_index][probe]);
      $fwrite(release_file, "\\n");
    end
    $fclose(release_file);
    $finish;
  end

  // Sample 0 is taken just after the rst_core_n pin rises, sample k just after clk_core edge k.
  initial begin
    wait (released);
    #0.5;
    after_release[0] = probes;
    for (int edge_index = 1; edge_index <= {EDGES_SAMPLED}; edge_index++) begin
      @(posedge clk_core);
      #0.5;
      after_release[edge_index] = probes;
    end
    sampled = 1'b1;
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


def core_release(design, top, renamed):
    """Core release flops of every level, and each level's core reset as its flops' reset pins
    see it: (label, chain flop, hierarchical reference, edge at which it must rise)"""
    if top not in RELEASE_EDGE:
        raise RuntimeError(f"no core release edge is known for {top}")
    probes = []

    def reference(path, pin):
        parts = []
        for module, instance in path:
            name = instance + "_cell" if (module, instance) in renamed else instance
            parts.append(name + " " if name.startswith("\\") else name)
        return "dut." + ".".join(parts) + "." + pin

    def visit(name, path):
        level = "/".join(instance for _, instance in path) or name
        stages = []
        for instance, (master, _) in design.modules[name].instances.items():
            if master in design.modules:
                visit(master, path + ((name, instance),))
                continue
            match = RELEASE_FLOP.search(instance)
            if not match or "CLK" not in design.pin_directions(master):
                continue
            stage = match.group(1)
            flop = "/".join(f"{module}/{inner}" for module, inner in path + ((name, instance),))
            short = instance.lstrip("\\").split("$")[0]
            label = f"{level} {short}"
            edge = RELEASE_EDGE[top] if stage == "stage" else int(stage[len("stage"):])
            probes.append((label, flop, reference(path + ((name, instance),), "Q"), edge))
            if stage == "stage":
                stages.append(instance)
        if len(stages) != 1:
            raise RuntimeError(f"{level} has {len(stages)} core release stages")
        found = design.reset_net(name, stages[0])
        if found is None:
            raise RuntimeError(f"{level}: the core release stage resets no flop")
        driver, pin, count = found
        driver_name = driver.lstrip("\\")
        label = f"{level} core reset ({driver_name}.{pin}, {count} flops)"
        probes.append((label, None, reference(path + ((name, driver),), pin), RELEASE_EDGE[top]))

    visit(top, ())
    return probes


def release_edge(samples):
    """Sample at which a probe rises and stays high: 0 with the pin, k at clk_core edge k"""
    if "1" not in samples:
        return "never"
    first = samples.index("1")
    return "unstable" if "0" in samples[first:] else first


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
    parser.add_argument("--exit-order", default=DOCUMENTED_EXIT,
                        help=f"steps out of test mode after the shift, in order (documented: {DOCUMENTED_EXIT})")
    arguments = parser.parse_args()
    exit_steps = arguments.exit_order.split(",")
    if sorted(exit_steps) != sorted(EXIT_STEPS) or exit_steps.index("reset") > exit_steps.index("release"):
        parser.error(f"--exit-order takes each of {DOCUMENTED_EXIT} once, with reset before release")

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
        positions = {}
        for chain in range(chains):
            flops, end, inverted, fault = design.trace(arguments.top, f"scan_in[{chain}]")
            if fault is None and end != f"scan_out[{chain}]":
                fault = f"the chain ends at {end}"
            traced.append((len(flops), inverted, fault))
            on_chains.extend(flops)
            inversions = design.inversions[(arguments.top, f"scan_in[{chain}]")]
            for position, (flop, flipped) in enumerate(zip(flops, inversions)):
                positions[flop] = (chain, position, flipped)
        scan, plain = design.scan_flops(arguments.top)
        twice = len(on_chains) - len(set(on_chains))
        off_chain = sorted(set(scan) - set(on_chains))

        # simulation
        horizon = max([MAX_LENGTH] + [length for length, _, _ in traced]) + 8
        stream = patterns(chains, horizon, arguments.seed)

        # The last load is random except that every core release flop is loaded
        # with 1, the released state, so that leaving it can be seen.
        renamed = set()
        simulated = [simulation_copy(path, work / f"simulated{index}.v", renamed)
                     for index, path in enumerate(netlists)]
        probes = core_release(design, arguments.top, renamed)
        generator = random.Random(arguments.seed)
        load = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(horizon)]
        for label, flop, _, _ in probes:
            if flop not in positions:
                continue
            chain, position, flipped = positions[flop]
            load[horizon - 1 - position][chain] = 1 ^ flipped
        stream.extend(load)

        stimulus = work / "stimulus.txt"
        response = work / "response.txt"
        released = work / "release.txt"
        stimulus.write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in stream))
        bench = work / "scan_shift_tb.sv"
        bench.write_text(testbench(arguments.top, top, chains, len(stream), stimulus, response, exit_steps,
                                   [(label, reference) for label, _, reference, _ in probes], released))
        build_started = time.time()
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-DFUNCTIONAL", "--x-initial", "unique",
             "--build-jobs", str(arguments.threads), "-CFLAGS", "-O1", "-Mdir", str(work / "obj"),
             str(cells), str(HERE / "clock_gate.v"), *map(str, SRAM_MODELS), *map(str, simulated), str(bench)],
            work / "verilator.log")
        build_time = time.time() - build_started
        run_started = time.time()
        response.unlink(missing_ok=True)
        released.unlink(missing_ok=True)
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

        # core release
        samples = {}
        for line in released.read_text().splitlines():
            index, loaded, in_reset, after = line.split()
            samples[int(index)] = (loaded, in_reset, after)
        if sorted(samples) != list(range(len(probes))):
            raise RuntimeError(f"the simulation wrote {len(samples)} release lines of {len(probes)}")
        release_rows = []
        level_edges = set()
        for index, (label, flop, _, expected) in enumerate(probes):
            loaded, in_reset, after = samples[index]
            edge = release_edge(after)
            problems = []
            if flop is not None and flop not in positions:
                problems.append("on no traced chain")
            elif flop is not None and loaded != "1":
                problems.append("not loaded with 1")
            if in_reset != "0":
                problems.append("kept its shifted value" if flop is not None else "high in reset")
            if edge != expected:
                problems.append(f"rises at {edge}, not at edge {expected}")
            if flop is None:
                level_edges.add(edge)
            verdict = "FAIL: " + ", ".join(problems) if problems else "pass"
            if problems:
                failures.append(label)
            release_rows.append((label, loaded, in_reset, after, edge, expected, verdict))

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
                     f"a pseudo-random sequence per chain and a random last load (seed {arguments.seed})")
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
        if lines[-1]:
            lines.append("")
        lines.append(f"leave test mode: {', '.join(STEP_WORDS[step] for step in exit_steps)}, "
                     f"each step {PERIOD_NS} ns after the one before, "
                     f"the release {RESET_NS} ns after it at a falling clk_core edge"
                     f"{' (the documented order)' if arguments.exit_order == DOCUMENTED_EXIT else ''}")
        lines.append("clocks from the fall of test_mode: " + ", ".join(
            f"{name} {period} ns" for name, period in CLOCK_PERIODS_NS.items() if name in top.ports))
        lines.append("every core release flop loaded with 1 by the last shift, sampled just before the release, "
                     "just after the rst_core_n pin rises (0) and after each clk_core edge")
        lines.append("")
        lines.append(f"{'release flop or core reset':<52}  {'loaded':>6}  {'reset':>5}  {'samples':<9}  "
                     f"{'rises':>5}  {'must':>4}  result")
        for label, loaded, in_reset, after, edge, expected, verdict in release_rows:
            lines.append(f"{label:<52}  {loaded:>6}  {in_reset:>5}  {after:<9}  {str(edge):>5}  {expected:>4}  "
                         f"{verdict}")
        if len(level_edges) > 1:
            failures.append("levels apart")
            lines.append(f"FAIL: the levels leave the core reset at different samples {sorted(map(str, level_edges))}")
        lines.append("")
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
