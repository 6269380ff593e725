"""Flat setup and hold across the hierarchy, from sign-off's final netlists and parasitics"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parents[1]
# Sign-off reads the flow platform's copy of the kit's cell Liberty (revision
# 0.1.3), not the kit's own (0.1.4, whose tables differ), so this check does too.
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Setup is judged at the slow corner and hold at the fast one. The SRAM's fast
# view is characterized at -55 C, the nearest that the kit ships.
CORNERS = {
    "setup": ("slow_1p08V_125C", ["sg13g2_stdcell_slow_1p08V_125C.lib"], f"{SRAM}_slow_1p08V_125C.lib"),
    "hold": ("fast_1p32V_m40C", ["sg13g2_stdcell_fast_1p32V_m40C.lib"], f"{SRAM}_fast_1p32V_m55C.lib"),
}


def sram_libs():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdks")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="masthead_cir")
    parser.add_argument("--top-run", type=Path, default=PROJECT / "build/signoff/masthead_cir",
                        help="the top's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--block-run", type=Path, default=PROJECT / "build/signoff/cir_lane",
                        help="the hardened block's sign-off folder")
    parser.add_argument("--instances", nargs="*", default=["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
                        help="instances of the block; none to time the block alone")
    parser.add_argument("--sdc", default="flow/sdc/masthead_cir_{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--out", type=Path, default=PROJECT / "build/ownchecks/flat_timing")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--minutes", type=float, default=60)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    summary = [f"Flat timing of {arguments.top}, top from {arguments.top_run}"
               + (f", {' '.join(arguments.instances)} from {arguments.block_run}" if arguments.instances else ""), ""]
    results = []
    for mode in arguments.modes:
        for check, (corner, cells, sram) in CORNERS.items():
            environment = dict(os.environ)
            netlists = [arguments.block_run / "layout/final.v"] if arguments.instances else []
            netlists.append(arguments.top_run / "layout/final.v")
            block_spef = arguments.block_run / f"parasitics/{corner}.spef"
            environment |= {
                "FLAT_TOP": arguments.top,
                "FLAT_NETLISTS": " ".join(map(str, netlists)),
                "FLAT_TOP_SPEF": str(arguments.top_run / f"parasitics/{corner}.spef"),
                "FLAT_BLOCK_SPEFS": " ".join(f"{instance} {block_spef}" for instance in arguments.instances),
                "FLAT_LIBS": " ".join([*(str(CELLS / name) for name in cells), str(sram_libs() / sram)]),
                "FLAT_SDC": str(PROJECT / arguments.sdc.format(mode=mode)),
                "FLAT_CHECK": check,
                "FLAT_REPORT": str(arguments.out / f"{mode}_{check}.rpt"),
            }
            log = arguments.out / f"{mode}_{check}.log"
            command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(HERE / "flat_timing.tcl")]
            try:
                with open(log, "w") as stream:
                    code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, cwd=PROJECT,
                                          timeout=60 * arguments.minutes).returncode
            except subprocess.TimeoutExpired:
                code = None
            results.append((mode, check, corner, code, read_figures(Path(environment["FLAT_REPORT"])), log))

    summary.append(f"{'mode':<6} {'check':<6} {'corner':<16} {'worst ns':>9}  result")
    failed = False
    for mode, check, corner, code, figures, log in results:
        worst = figures.get("worst_slack_ns")
        if code is None:
            verdict = "timed out"
        elif code == 0 and worst is not None and worst >= 0:
            verdict = "pass"
        elif code == 1 and worst is not None:
            verdict = "FAIL" if worst < 0 else f"FAIL, {figures.get('unannotated_drivers', 0):.0f} unannotated drivers"
        else:
            verdict = f"cannot run, see {log}"
        failed |= verdict != "pass"
        shown = f"{worst:9.3f}" if worst is not None else f"{'-':>9}"
        summary.append(f"{mode:<6} {check:<6} {corner:<16} {shown}  {verdict}")
    summary.append("")
    summary.append("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    text = "\n".join(summary)
    (arguments.out / "summary.rpt").write_text(text + "\n")
    print(text)
    return 1 if failed else 0


def read_figures(report):
    figures = {}
    if report.is_file():
        for line in report.read_text().splitlines():
            if match := re.fullmatch(r"figure (\w+) (\S+)", line):
                figures[match[1]] = float(match[2])
    return figures


if __name__ == "__main__":
    sys.exit(main())
