"""Static drop of lane and top added per rail, at 1.25 times full-load power, from both levels' sign-off runs"""

import argparse
import json
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

# The specification's 2% at 1.25 times full load, shared 0.5% lane and 1.5%
# top. Each level's run measures its drop at full-load power.
SCALE = 1.25
BAR_PCT = 2.0
SHARES = {"cir_lane": 0.5, "masthead_cir": 1.5}
FULL_LOAD = "test=workload"

# an item of the ir check: "0.31 % (at most 1.2), 3.7 mV at INSTANCE (x, y)"
DROP = re.compile(r"(?P<pct>[-+0-9.eE]+) % \(at most [0-9.eE+-]+\), (?P<mv>[-+0-9.eE]+) mV at ")


class CannotRun(Exception):
    pass


def drops(path, level):
    """{rail: (percent, millivolts)} of one level's run at full load"""
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f"{path} is no JSON report: {error}") from None
    if report.get("top") != level:
        raise CannotRun(f"{path} is a run of {report.get('top')!r}, not {level}")
    checks = report.get("checks", {})

    # The drop is taken at the power of the run's workload, which must be full load.
    power = checks.get("power", {})
    seen = {match[1] for item in power.get("items", []) if (match := re.match(r"the workload (\S+) runs ", item.get("text", "")))}
    if seen != {FULL_LOAD}:
        raise CannotRun(f"{path} measured power on {', '.join(sorted(seen)) or 'no named workload'}, not {FULL_LOAD}")

    ir = checks.get("ir")
    if ir is None:
        raise CannotRun(f"{path} has no ir check")
    found = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: the item {name} gives no drop: {item.get('text')!r}")
        found[name.removeprefix("drop/")] = (float(match["pct"]), float(match["mv"]))
    if not found:
        raise CannotRun(f"{path}: the ir check has no drop item")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, default=PROJECT / "build/signoff/masthead_cir/report.json")
    parser.add_argument("--lane", type=Path, default=PROJECT / "build/signoff/cir_lane/report.json")
    parser.add_argument("--report", type=Path, default=PROJECT / "build/ownchecks/ir_split.rpt")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    verdict = "PASS"
    try:
        lane = drops(arguments.lane, "cir_lane")
        top = drops(arguments.top, "masthead_cir")
        if lane.keys() != top.keys():
            raise CannotRun(f"the levels have other rails: lane {', '.join(sorted(lane))}, top {', '.join(sorted(top))}")

        say(f"Static drop per rail, measured at full load and scaled by {SCALE}")
        say(f"  {'rail':<6} {'lane %':>7} {'top %':>7} {'sum %':>7} {'x1.25 %':>8} {'bar %':>6}  result")
        for rail in sorted(lane):
            total = lane[rail][0] + top[rail][0]
            scaled = SCALE * total
            state = "pass" if scaled <= BAR_PCT else "MISS"
            if scaled > BAR_PCT:
                verdict = "FAIL"
            say(f"  {rail:<6} {lane[rail][0]:7.3f} {top[rail][0]:7.3f} {total:7.3f} {scaled:8.3f} {BAR_PCT:6.1f}  {state}")
            say(f"figure {rail}_scaled_pct {scaled:.4f}")

        say()
        say("Shares at 1.25 times full load (limits each level's run applies: lane 0.4%, top 1.2%)")
        for level, found in (("cir_lane", lane), ("masthead_cir", top)):
            for rail in sorted(found):
                scaled = SCALE * found[rail][0]
                say(f"  {level:<13} {rail:<6} {scaled:6.3f}% of its {SHARES[level]:.1f}%")
    except CannotRun as error:
        say(f"cannot run: {error}")
        verdict = "ERROR"

    say(f"IR SPLIT {verdict}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    return {"PASS": 0, "FAIL": 1}.get(verdict, 2)


if __name__ == "__main__":
    sys.exit(main())
