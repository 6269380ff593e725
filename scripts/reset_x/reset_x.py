"""Four-state simulation of the top RTL in Icarus: control outputs known after each reset"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).parent
PROJECT = HERE.parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2/libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
          KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status:
        raise RuntimeError(f"{Path(command[0]).name} failed with status {status}, see {log}")


def drop_reset(root, work, target):
    """A copy of the RTL in which one register keeps no value in its reset branch"""
    name, register = target.split(":")
    copy = work / "rtl_copy"
    shutil.rmtree(copy, ignore_errors=True)
    design = json.loads((root / "design.json").read_text())
    for pattern in design["files"]:
        for source in glob.glob(str(root / pattern)):
            target = copy / Path(source).relative_to(root)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source, target)
    shutil.copy(root / "design.json", copy / "design.json")
    # the file as the design names it, from rtl/ or from the ECO's copy
    paths = [path for path in copy.rglob(Path(name).name) if path.as_posix().endswith(name)]
    if len(paths) != 1:
        raise RuntimeError(f"{len(paths)} files named {name} in the design")
    path = paths[0]
    lines = path.read_text().splitlines(keepends=True)
    found = []
    for index, line in enumerate(lines):
        if not re.match(rf"\s*{re.escape(register)}\s*<=", line):
            continue
        # the reset branch: only other assignments between it and the if
        earlier = index - 1
        while earlier >= 0 and re.match(r"\s*[\w.\[\]]+\s*<=[^;]*;\s*$", lines[earlier]):
            earlier -= 1
        if earlier >= 0 and re.search(r"if\s*\(\s*!\s*rst\w*\s*\)\s*begin", lines[earlier]):
            found.append(index)
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} reset assignments of {register} in {name}")
    removed = lines.pop(found[0])
    path.write_text("".join(lines))
    return copy, f"{name} line {found[0] + 1} removed: {removed.strip()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER",
                        help="simulate a copy of the RTL without this register's reset, as a bad input")
    arguments = parser.parse_args()

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Four-state reset simulation of masthead_cir", ""]
    started = time.time()
    passed = False

    try:
        root = PROJECT
        if arguments.drop_reset:
            root, change = drop_reset(PROJECT, work, arguments.drop_reset)
            lines.append(f"bad input: {change}")
        design = json.loads((root / "design.json").read_text())
        files = [path for pattern in design["files"] for path in sorted(glob.glob(str(root / pattern)))]
        if not files:
            raise RuntimeError("design.json names no RTL files")

        # Icarus cannot elaborate parts of the RTL (an assertion in a loop, an
        # enum conditional), so yosys read_slang elaborates it and write_verilog
        # gives one flat module. Its registers still start at X and its
        # operators are four-state in Icarus. Assertions are removed.
        flat = work / "masthead_cir_flat.v"
        script = "; ".join([
            f"read_liberty -lib {CELL_LIBERTY}",
            f"read_liberty -lib {SRAM_LIBERTY}",
            f"read_slang {' '.join(files)} --top {design['top']}",
            f"hierarchy -top {design['top']}",
            "proc",
            "flatten",
            "delete t:$check t:$assert",
            "opt_clean",
            f"write_verilog -noattr {flat}",
        ])
        run(["yosys", "-q", "-p", script], work / "yosys.log")
        flatten_time = time.time() - started

        simulation = work / "reset_x.vvp"
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(simulation),
             str(HERE / "reset_x_tb.sv"), str(flat), *map(str, MODELS)], work / "iverilog.log")
        run_started = time.time()
        log = work / "vvp.log"
        run(["vvp", "-n", str(simulation)], log)
        run_time = time.time() - run_started
        said = log.read_text().splitlines()
        verdicts = [line for line in said if line.startswith("RESET X ")]
        passed = verdicts == ["RESET X PASS"]

        lines.append(f"RTL: {design['top']} from {len(files)} files, flattened by yosys read_slang, "
                     f"simulated by {subprocess.run(['iverilog', '-V'], capture_output=True, text=True).stdout.splitlines()[0]}")
        lines.append("controls checked every 0.25 ns from 1 ns into the first reset: res_valid, ring_out, scan_out[39:0]")
        lines.append("data output res_data: may be unknown while res_valid is low")
        lines.append("inputs unknown throughout: smp_i, smp_q, sync_sfd, sync_symbol, sync_advance, sync_retard, "
                     "res_ready, ring_in, scan_in")
        lines.append("inputs low: sync_detect (no frame), scan_en and test_mode (functional use), ring_shift and "
                     "ring_update except for one status read")
        lines.append("resets: all three together, then each alone, each low for 200 ns with every clock running")
        lines.append("")
        lines.extend(line for line in said if not line.startswith("RESET X ") and "$finish" not in line)
        lines.append("")
        lines.append(f"times: flatten {flatten_time:.0f} s, simulation {run_time:.0f} s, "
                     f"total {time.time() - started:.0f} s")
        if not verdicts:
            lines.append("ERROR: the simulation ended without a verdict")
    except Exception as error:
        lines.append(f"ERROR: {type(error).__name__}: {error}")

    lines.append("RESET X PASS" if passed else "RESET X FAIL")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
