"""Idle and detection standard-cell power against full load, from sign-off's power runs of both levels"""

import argparse
import json
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

# The specification's bars, as shares of full-load standard-cell power
BARS = {"idle": 15.0, "detection": 35.0}
RUNS = {"full": "test=workload", "idle": "test=idle", "detection": "test=detection"}
LANES = 4


class CannotRun(Exception):
    pass


def figures(path, level, workload):
    """power_mw and macro_power_mw of one level's run, after checking that it measured the named workload"""
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f"{path} is no JSON report: {error}") from None
    if report.get("top") != level:
        raise CannotRun(f"{path} is a run of {report.get('top')!r}, not {level}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise CannotRun(f"{path} has no power check")
    if power.get("status") != "pass":
        raise CannotRun(f"the power check of {path} is {power.get('status')!r}, so it gives no figures")

    # The check names the run it simulated in its period items.
    seen = {match[1] for item in power.get("items", []) if (match := re.match(r"the workload (\S+) runs ", item.get("text", "")))}
    if seen != {RUNS[workload]}:
        raise CannotRun(f"{path} measured the workload {', '.join(sorted(seen)) or 'that it does not name'}, not {RUNS[workload]}")

    values = {}
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise CannotRun(f"{path} has no figure {name}")
        values[name] = float(value)
    if not 0 <= values["macro_power_mw"] <= values["power_mw"]:
        raise CannotRun(f"{path}: macro power {values['macro_power_mw']} mW is not part of {values['power_mw']} mW")
    values["inputs"] = report.get("inputs", {})
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=Path, default=PROJECT / "build/signoff",
                        help="folder of the sign-off runs: NAME for full load, NAME-power-idle and NAME-power-detection")
    parser.add_argument("--report", type=Path, default=PROJECT / "build/ownchecks/power_ratios.rpt")
    for level in ("top", "lane"):
        for workload in RUNS:
            parser.add_argument(f"--{level}-{workload}", type=Path, help=f"report.json of the {level}'s {workload} run")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    names = {"top": "masthead_cir", "lane": "cir_lane"}
    verdict = "PASS"
    try:
        measured = {}
        for level, name in names.items():
            for workload in RUNS:
                given = getattr(arguments, f"{level}_{workload}")
                folder = name if workload == "full" else f"{name}-power-{workload}"
                path = given or arguments.runs / folder / "report.json"
                measured[level, workload] = figures(path, name, workload) | {"path": path}

            # Each level's three runs must judge the same design.
            first = measured[level, "full"]["inputs"]
            for workload in ("idle", "detection"):
                other = measured[level, workload]["inputs"]
                changed = sorted(key for key in first.keys() & other.keys() if first[key] != other[key])
                if changed:
                    raise CannotRun(f"the {level}'s {workload} run read other files than its full-load run: {', '.join(changed)}")

        # standard cells apart from macros
        # At the top the macros are the lanes, which count with their own
        # runs, so the top's own cells are its power less its macro power.
        # Each lane counts with the cells of its own run on the same workload.
        say("Power by workload (mW)")
        say(f"  {'workload':<10} {'top cells':>10} {'lane cells':>11} {'all cells':>10} {'SRAMs':>8}  runs")
        cells = {}
        for workload in RUNS:
            top, lane = measured["top", workload], measured["lane", workload]
            top_cells = top["power_mw"] - top["macro_power_mw"]
            lane_cells = lane["power_mw"] - lane["macro_power_mw"]
            cells[workload] = top_cells + LANES * lane_cells
            srams = LANES * lane["macro_power_mw"]
            say(f"  {workload:<10} {top_cells:10.3f} {lane_cells:11.3f} {cells[workload]:10.3f} {srams:8.3f}  "
                f"{top['path'].parent.name}, {lane['path'].parent.name}")
        say(f"  lane cells are one lane's; all cells count {LANES} lanes and the top")
        say()
        if cells["full"] <= 0:
            raise CannotRun("full-load standard-cell power is not positive")

        say("Standard-cell power against full load")
        for workload, bar in BARS.items():
            share = 100 * cells[workload] / cells["full"]
            state = "pass" if share <= bar else "MISS"
            if share > bar:
                verdict = "FAIL"
            say(f"  {workload:<10} {share:6.2f}% (at most {bar:.0f}%)  {state}")
            say(f"figure {workload}_share_pct {share:.3f}")
    except CannotRun as error:
        say(f"cannot run: {error}")
        verdict = "ERROR"

    say(f"POWER RATIOS {verdict}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    return {"PASS": 0, "FAIL": 1}.get(verdict, 2)


if __name__ == "__main__":
    sys.exit(main())
