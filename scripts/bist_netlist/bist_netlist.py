"""The bench's memory BIST run on the top's final netlist with each lane as the lane's final netlist"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent.parent / "scan_shift"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

LANES = 4
MACROS_PER_LANE = 4
MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"


def modules_defined(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)


def check_netlists(top_netlist, lane_netlist, rtl_folders):
    """The two netlists define masthead_cir and cir_lane alone, and no source
    compiled with them comes from the lane's or the spine's RTL"""
    top = netlist.parse(top_netlist.read_text())
    lane = netlist.parse(lane_netlist.read_text())
    if list(top) != ["masthead_cir"]:
        raise RuntimeError(f"{top_netlist} defines {sorted(top)}, not masthead_cir alone")
    if list(lane) != ["cir_lane"]:
        raise RuntimeError(f"{lane_netlist} defines {sorted(lane)}, not cir_lane alone")
    lanes = sorted(name for name, (master, _) in top["masthead_cir"].instances.items() if master == "cir_lane")
    if len(lanes) != LANES:
        raise RuntimeError(f"the top netlist has {len(lanes)} cir_lane instances, not {LANES}")
    macros = sorted(name for name, (master, _) in lane["cir_lane"].instances.items() if master == MACRO)
    if len(macros) != MACROS_PER_LANE:
        raise RuntimeError(f"the lane netlist has {len(macros)} {MACRO} instances, not {MACROS_PER_LANE}")
    rtl_modules = set()
    for folder in rtl_folders:
        for source in sorted(Path(folder).glob("*.sv")):
            rtl_modules.update(modules_defined(source))
    return lanes, macros, rtl_modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--package", type=Path, required=True, help="the package that the bench imports")
    parser.add_argument("--model", type=Path, action="append", default=[], help="macro or clock gate model")
    parser.add_argument("--rtl", type=Path, action="append", default=[],
                        help="RTL folder whose modules must not be compiled in")
    parser.add_argument("--root", type=Path, required=True, help="folder that the bench reads tests/cases from")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", default="7.518")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=3600)
    arguments = parser.parse_args()

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Memory BIST run of the bench on the final netlists", ""]
    failures = []
    started = time.time()

    try:
        # netlists
        lanes, macros, rtl_modules = check_netlists(arguments.top_netlist, arguments.lane_netlist, arguments.rtl)
        renamed = set()
        simulated = [scan_shift.simulation_copy(arguments.top_netlist, work / "top.v", renamed),
                     scan_shift.simulation_copy(arguments.lane_netlist, work / "lane.v", renamed)]
        lines.append(f"top netlist: {arguments.top_netlist.resolve()}")
        lines.append(f"lane netlist: {arguments.lane_netlist.resolve()} at {', '.join(lanes)}")
        lines.append(f"macros: {len(lanes) * len(macros)} ({', '.join(name.lstrip(chr(92)) for name in macros)} "
                     f"in each lane)")

        # cell library
        cells = scan_shift.cell_models(work)
        sources = [cells, *arguments.model, arguments.package, *simulated, arguments.bench]
        sources = [Path(source).resolve() for source in sources]
        lines.append("sources: " + ", ".join(str(source) for source in sources))

        # Every module of the design must come from the netlists, so any RTL
        # module name defined by another source means RTL was compiled in.
        package = arguments.package.resolve()
        for source in sources:
            if source != package and package.parent in source.parents:
                raise RuntimeError(f"{source} is RTL, and only the package may be compiled with the netlists")
        netlist_modules = {"masthead_cir", "cir_lane"}
        for source in sources:
            defined = set(modules_defined(source))
            stray = (defined & rtl_modules) - (netlist_modules if source in sources[-3:-1] else set())
            if stray:
                raise RuntimeError(f"{source} defines RTL modules {sorted(stray)[:4]}")

        # build
        build_started = time.time()
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--top-module", "masthead_cir_tb",
                   "-o", "bench", "--Mdir", str(work / "obj"), "--build-jobs", str(arguments.threads),
                   "-CFLAGS", "-O1", *map(str, sources)]
        (work / "build.cmd").write_text(" ".join(command) + "\n")
        with open(work / "build.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.build_timeout).returncode
        if status:
            raise RuntimeError(f"verilator failed with status {status}, see {work / 'build.log'}")
        build_time = time.time() - build_started

        # bist run
        run_started = time.time()
        command = [str(work / "obj/bench"), "+test=bist", f"+period_ns={arguments.period_ns}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
        (work / "run.cmd").write_text(f"cd {arguments.root.resolve()} && " + " ".join(command) + "\n")
        with open(work / "run.log", "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=arguments.root,
                                        timeout=arguments.run_timeout).returncode
            except subprocess.TimeoutExpired:
                raise RuntimeError(f"the run took more than {arguments.run_timeout} s")
        run_time = time.time() - run_started

        # verdict of the bench
        output = (work / "run.log").read_text().splitlines()
        bench_lines = [line for line in output if not line.startswith("- ")]
        simulated_time = [line for line in output if "$finish at" in line]
        lines.append(f"run: +test=bist, clk_core {arguments.period_ns} ns, random initial state (seed "
                     f"{arguments.seed}), scan_en and test_mode low")
        lines.append("")
        lines.extend(line for line in bench_lines if re.match(r"BENCH FAIL|run bist|%Error", line))
        if simulated_time:
            lines.append(simulated_time[-1].lstrip("- "))
        lines.append(f"times: build {build_time:.0f} s, simulation {run_time:.0f} s, "
                     f"total {time.time() - started:.0f} s")
        if status:
            failures.append(f"the bench exited with status {status}")
        if any(line.startswith(("BENCH FAIL", "%Error")) for line in output):
            failures.append("the bench failed")
        if not bench_lines or bench_lines[-1] != "BENCH PASS":
            failures.append("no BENCH PASS at the end")
    except Exception as error:
        failures.append("error")
        lines.append(f"ERROR: {type(error).__name__}: {error}")

    verdict = "BIST NETLIST PASS" if not failures else f"BIST NETLIST FAIL ({', '.join(failures)})"
    lines.append(verdict)
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
