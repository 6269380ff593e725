"""Flat setup and hold across the hierarchy, from sign-off's final netlists and parasitics"""

import argparse
import math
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

# Setup and hold are judged at the slow corner, and hold again at the fast one.
# Each corner is timed in a session of its own, with only its own libraries and
# parasitics loaded. The SRAM's fast view is characterized at -55 C, the
# nearest that the kit ships.
CORNERS = {
    "slow_1p08V_125C": (["sg13g2_stdcell_slow_1p08V_125C.lib"], f"{SRAM}_slow_1p08V_125C.lib", ["setup", "hold"]),
    "fast_1p32V_m40C": (["sg13g2_stdcell_fast_1p32V_m40C.lib"], f"{SRAM}_fast_1p32V_m55C.lib", ["hold"]),
}


def sram_libs():
    return Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="masthead_cir")
    parser.add_argument("--top-run", type=Path, default=PROJECT / "build/signoff/masthead_cir",
                        help="the top's sign-off folder, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--block-run", type=Path, default=PROJECT / "build/signoff/cir_lane",
                        help="the hardened block's sign-off folder")
    parser.add_argument("--instances", nargs="*", default=["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
                        help="instances of the block; none to time the block alone")
    # The top's ECO constraints cut the loop of the lanes' ring reset latch, as
    # in the top's sign-off modes. On a netlist without the latch they set nothing.
    parser.add_argument("--sdc", nargs="+", default=["flow/sdc/masthead_cir_{mode}.sdc", "flow/masthead_cir/eco_ring_hold.sdc"],
                        help="constraint files of each mode, read in order")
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
        for corner, (cells, sram, checks) in CORNERS.items():
            environment = dict(os.environ)
            netlists = [arguments.block_run / "layout/final.v"] if arguments.instances else []
            netlists.append(arguments.top_run / "layout/final.v")
            block_spef = arguments.block_run / f"parasitics/{corner}.spef"
            report = arguments.out / f"{mode}_{corner}.rpt"
            report.unlink(missing_ok=True)
            environment |= {
                "FLAT_TOP": arguments.top,
                "FLAT_NETLISTS": " ".join(map(str, netlists)),
                "FLAT_TOP_SPEF": str(arguments.top_run / f"parasitics/{corner}.spef"),
                "FLAT_BLOCK_SPEFS": " ".join(f"{instance} {block_spef}" for instance in arguments.instances),
                "FLAT_LIBS": " ".join([*(str(CELLS / name) for name in cells), str(sram_libs() / sram)]),
                "FLAT_SDC": " ".join(str(PROJECT / sdc.format(mode=mode)) for sdc in arguments.sdc),
                "FLAT_CHECKS": " ".join(checks),
                "FLAT_REPORT": str(report),
            }
            log = arguments.out / f"{mode}_{corner}.log"
            command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(HERE / "flat_timing.tcl")]
            try:
                with open(log, "w") as stream:
                    code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, cwd=PROJECT,
                                          timeout=60 * arguments.minutes).returncode
            except subprocess.TimeoutExpired:
                code = None
            figures, unparsed = read_figures(report)
            verdicts = [verdict(code, figures, unparsed, check, report, log) for check in checks]
            if code != 0 and all(result == "pass" for result in verdicts):
                verdicts = [f"cannot run, the session ended with {code} on met figures, see {log}"] * len(checks)
            results += [(mode, corner, check, result, figures) for check, result in zip(checks, verdicts)]

    summary.append(f"{'mode':<6} {'corner':<16} {'check':<6} {'worst ns':>9}  {'result':<8} endpoint")
    failed = False
    for mode, corner, check, result, figures in results:
        worst = figures.get(f"{check}_worst_slack_ns")
        failed |= result != "pass"
        shown = f"{worst:9.3f}" if isinstance(worst, float) else f"{'-':>9}"
        summary.append(f"{mode:<6} {corner:<16} {check:<6} {shown}  {result:<8} {figures.get(f'{check}_endpoint', '-')}")
    summary.append("")
    summary.append("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    text = "\n".join(summary)
    (arguments.out / "summary.rpt").write_text(text + "\n")
    print(text)
    return 1 if failed else 0


def verdict(code, figures, unparsed, check, report, log):
    worst = figures.get(f"{check}_worst_slack_ns")
    unannotated = figures.get("unannotated_drivers")
    if code is None:
        return "timed out"
    if unparsed:
        return f"cannot run, {report} has the unparsed line '{unparsed}'"
    if code not in (0, 1) or not isinstance(worst, float) or not math.isfinite(worst) \
            or not isinstance(unannotated, float) or f"{check}_endpoint" not in figures:
        return f"cannot run, see {log}"
    if worst < 0:
        return "FAIL"
    if unannotated > 0:
        return f"FAIL, {unannotated:.0f} unannotated drivers"
    return "pass"


def read_figures(report):
    figures = {}
    if report.is_file():
        for line in report.read_text().splitlines():
            if not line.startswith("figure"):
                continue
            match = re.fullmatch(r"figure (\w+) (\S+)", line)
            if not match:
                return figures, line
            name, value = match[1], match[2]
            if name.endswith("_endpoint"):
                figures[name] = value
                continue
            try:
                figures[name] = float(value)
            except ValueError:
                return figures, line
    return figures, None


if __name__ == "__main__":
    sys.exit(main())
