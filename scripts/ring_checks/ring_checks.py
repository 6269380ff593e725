"""The top's bench with the ring reset checks bound in, under Verilator"""

import argparse
import glob
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).parent
PROJECT = HERE.parent.parent
CHECKS = PROJECT / "tb/ring_reset_checks.sv"
MODELS = [PROJECT / "tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv",
          PROJECT / "scripts/scan_shift/clock_gate.v",
          HERE / "cells.v"]

# sign-off's bench build, flags and plusargs as it gives them
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe", "--prefix", "Vbench",
                   "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]
RUN_PLUSARGS = ["+verilator+seed+1", "+period_ns=7.518"]

# The bench's main initial block becomes one C++ function of about 86,000 lines, which gcc
# takes over two minutes to compile at -O1. Sign-off's bench build moves such functions into
# slow classes, compiled without optimization, and we do the same.
LONG_LINES = 5000
BUILD_SECONDS = 600
RUN_SECONDS = 120
SUMMARY = re.compile(r"^RING CHECKS (\d+) updates, (\d+) copies, (\d+) commits, (\d+) lane ring reset releases$")


def design_sources(spine):
    """design.json's files, with its spine folder replaced when asked"""
    design = json.loads((PROJECT / "design.json").read_text())
    sources = []
    for pattern in design["files"]:
        if spine and re.search(r"(^|/)spine/\*\.sv$", pattern):
            pattern = str(Path(spine).resolve() / "*.sv")
        found = sorted(glob.glob(str(PROJECT / pattern)))
        if not found:
            raise RuntimeError(f"design.json pattern {pattern} matches no file")
        sources += [Path(name) for name in found]
    bench = design["bench"]
    benches = [PROJECT / name for name in bench["files"]]
    includes = [PROJECT / name for name in bench["inc"]]
    return sources, benches, includes


def split_long_functions(obj):
    """Long functions of the fast classes moved into slow classes of their own"""
    classes = obj / "Vbench_classes.mk"
    fast = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:[ \t]+\S+ \\\n)*)", classes.read_text(), re.M)
    if not fast:
        raise RuntimeError(f"no fast classes in {classes}")
    moved = []
    for name in fast.group(1).split():
        if name == "\\":
            continue
        source = obj / f"{name}.cpp"
        lines = source.read_text().splitlines(keepends=True)
        outside, functions, body = [], [], None
        for line in lines:
            if body is None and re.match(r"^\S.*\) \{$", line):
                body = [line]
            elif body is not None:
                body.append(line)
                if line == "}\n":
                    functions.append(body)
                    body = None
            else:
                outside.append(line)
        if body is not None:
            raise RuntimeError(f"unparsed function in {source}")
        long = [function for function in functions if len(function) > LONG_LINES]
        if not long:
            continue
        kept = [function for function in functions if len(function) <= LONG_LINES]
        source.write_text("".join(outside + [line for function in kept for line in function]))
        (obj / f"{name}_long0.cpp").write_text("".join(outside + [line for function in long for line in function]))
        moved.append(f"{name}_long0")
    if moved:
        with open(classes, "a") as output:
            output.write("".join(f"VM_CLASSES_SLOW += {name}\n" for name in moved))
    return moved


def build(out, spine, threads):
    sources, benches, includes = design_sources(spine)
    folders = sorted({str(source.parent) for source in sources})
    for needed in MODELS + benches + [CHECKS]:
        if not needed.is_file():
            raise RuntimeError(f"missing {needed}")
    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", str(out / "obj"), "--top-module", "masthead_cir_tb"]
    command += [f"-I{name}" for name in [str(path) for path in includes] + folders + [str(PROJECT)]]
    command += [str(path) for path in MODELS + sources + benches + [CHECKS]]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    log = out / "build.log"
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=PROJECT, stdout=output, stderr=subprocess.STDOUT,
                                timeout=BUILD_SECONDS).returncode
        if status == 0:
            split_long_functions(out / "obj")
            status = subprocess.run(["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", f"-j{threads}",
                                     "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS).returncode
    if status or not (out / "obj/bench").is_file():
        raise RuntimeError(f"bench build failed with status {status}, see {log}")


def run(out, test):
    """One run, judged on its exit status, the bench's verdict and the checks' summary"""
    log = out / f"{test}.log"
    command = [str(out / "obj/bench"), f"+test={test}"] + RUN_PLUSARGS
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=PROJECT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return test, f"FAIL: no end within {RUN_SECONDS} s, see {log}", time.monotonic() - start
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if "%Error" in line or line.startswith("BENCH FAIL")]
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if errors:
        verdict = "FAIL: " + errors[0]
    elif status:
        verdict = f"FAIL: exit status {status}, see {log}"
    elif "BENCH PASS" not in lines:
        verdict = f"FAIL: no BENCH PASS, see {log}"
    elif len(summary) != 1:
        verdict = f"FAIL: no summary of the ring reset checks, see {log}"
    elif int(summary[0].group(2)) == 0 or int(summary[0].group(3)) == 0:
        verdict = f"FAIL: the checks saw no copy or no commit: {summary[0].group(0)}"
    else:
        verdict = "PASS: " + summary[0].group(0)
    return test, verdict, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--spine", help="spine RTL folder in place of design.json's")
    parser.add_argument("--tests", nargs="+", default=["resets", "ring"])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        build(out, args.spine, args.threads)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"ring checks: FAIL: {error}")
        return 2
    print(f"ring checks: bench built in {time.monotonic() - start:.0f} s")

    with ThreadPoolExecutor(max_workers=min(args.threads, len(args.tests))) as pool:
        results = list(pool.map(lambda test: run(out, test), args.tests))
    for test, verdict, seconds in results:
        print(f"ring checks: {test} ({seconds:.1f} s) {verdict}")
    failed = [test for test, verdict, _ in results if not verdict.startswith("PASS")]
    print(f"ring checks: {'FAIL' if failed else 'PASS'} in {time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
