"""Table of standard-cell and SRAM power on the three workloads, from both levels' sign-off power runs"""

import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

LEVELS = ("cir_lane", "masthead_cir")
LANES = 4
WORKLOADS = {"full": "test=workload", "idle": "test=idle", "detection": "test=detection"}
NAMES = {"full": "full load", "idle": "idle", "detection": "detection"}

# The specification's bars, as shares of the block's full-load standard-cell power
BARS = {"idle": 15.0, "detection": 35.0}

FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns")
PARTS = ("internal", "switching", "leakage")
WINDOW = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ")


class CannotRun(Exception):
    pass


def folder(runs, level, workload):
    return runs / (level if workload == "full" else f"{level}-power-{workload}")


def measure(run, level, workload):
    """figures, window and standard-cell power parts of one power run"""
    path = run / "report.json"
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f"{path} is no JSON report: {error}") from None
    if report.get("top") != level:
        raise CannotRun(f"{path} is a run of {report.get('top')!r}, not {level}")
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        raise CannotRun(f"the power check of {path} is {power and power.get('status')!r}, so it gives no figures")
    items = power.get("items", [])
    seen = {match[1] for item in items if (match := re.match(r"the workload (\S+) runs ", item.get("text", "")))}
    if seen != {WORKLOADS[workload]}:
        raise CannotRun(f"{path} measured the workload {', '.join(sorted(seen)) or 'that it does not name'}, "
                        f"not {WORKLOADS[workload]}")

    values = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise CannotRun(f"{path} has no figure {name}")
        values[name] = float(value)

    # The window is the power check's own, since a run of the power check alone prints no bench figures.
    windows = [WINDOW.match(note) for note in power.get("notes", [])]
    windows = [(float(match[1]), float(match[2])) for match in windows if match]
    if len(windows) != 1:
        raise CannotRun(f"{path}: the power check states no window")
    values["window"] = windows[0]
    if abs(windows[0][1] - windows[0][0] - values["workload_ns"]) > 1:
        raise CannotRun(f"{path}: the window {windows[0]} ns is not the {values['workload_ns']} ns of workload_ns")
    if workload == "full":
        printed = []
        for name in ("bench_power_from_ns", "bench_power_to_ns"):
            value = report.get("figures", {}).get(name)
            if not isinstance(value, (int, float)):
                raise CannotRun(f"{path} has no figure {name}")
            printed.append(float(value))
        if tuple(printed) != windows[0]:
            raise CannotRun(f"{path}: the bench printed the window {printed} ns, and the power check used {windows[0]}")

    corners = {match[1] for item in items if (match := re.search(r" corner (\S+)$", item.get("text", "")))}
    if len(corners) != 1:
        raise CannotRun(f"{path}: the power check names no single corner")
    values["corner"] = corners.pop()
    values["inputs"] = report.get("inputs", {})

    # The report's internal, switching and leakage parts hold the SRAMs' own, so
    # the kit's cells are summed from the run's table of instances.
    table = run / "power" / "instances.tsv"
    if not table.is_file():
        raise CannotRun(f"{table} does not exist")
    cells = dict.fromkeys(PARTS + ("total",), 0.0)
    with table.open() as stream:
        for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), start=2):
            if not row.get("cell", "").startswith("sg13g2_"):
                continue
            try:
                for part in cells:
                    cells[part] += 1000 * float(row[f"{part}_w"])
            except (KeyError, TypeError, ValueError):
                raise CannotRun(f"{table}: line {number} does not parse") from None
    expected = values["power_mw"] - values["macro_power_mw"]
    if abs(cells["total"] - expected) > 1e-3 * max(expected, 1e-3):
        raise CannotRun(f"{table}: the kit's cells sum to {cells['total']:.4f} mW, and the report gives "
                        f"{expected:.4f} mW without macros")
    values["cells"] = cells
    return values


def window_text(window):
    return f"{window[0]:,.0f} to {window[1]:,.0f}"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=Path, default=PROJECT / "build/signoff",
                        help="folder of the sign-off runs: LEVEL for full load, LEVEL-power-idle and LEVEL-power-detection")
    parser.add_argument("--table", type=Path, default=PROJECT / "build/ownchecks/power_table.rst")
    arguments = parser.parse_args()
    arguments.table.unlink(missing_ok=True)

    try:
        measured = {}
        for level in LEVELS:
            for workload in WORKLOADS:
                run = folder(arguments.runs, level, workload)
                measured[level, workload] = measure(run, level, workload) | {"run": run.name}

            # A level's three runs must judge the same design at the same corner.
            first = measured[level, "full"]
            for workload in ("idle", "detection"):
                other = measured[level, workload]
                changed = sorted(key for key in first["inputs"].keys() & other["inputs"].keys()
                                 if first["inputs"][key] != other["inputs"][key])
                if changed:
                    raise CannotRun(f"the {workload} run of {level} read other files than its full-load run: {', '.join(changed)}")
                if other["corner"] != first["corner"]:
                    raise CannotRun(f"the {workload} run of {level} is at {other['corner']}, its full-load run at {first['corner']}")
        for level in LEVELS:
            if measured[level, "full"]["cells"]["total"] <= 0:
                raise CannotRun(f"the full-load standard-cell power of {level} is not positive")
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("POWER TABLE ERROR")
        return 2

    lines = ["Power by workload", "=================", "",
             textwrap.fill(f"Power in mW from sign-off's power check at {measured['cir_lane', 'full']['corner']}, each "
                           "run on its own window of the bench run that it names. Standard cells are the kit's cells "
                           "in the run's instance table, and their internal, switching and leakage parts add up to "
                           "them.", 100), ""]

    titles = {"cir_lane": ("One lane", "SRAMs (4)"), "masthead_cir": ("Top level, its own cells", "lanes as counted")}
    for level in LEVELS:
        title, macro_column = titles[level]
        lines += [title, "-" * len(title), ""]
        full = measured[level, "full"]["cells"]["total"]
        rows = []
        for workload in WORKLOADS:
            values = measured[level, workload]
            rows.append([NAMES[workload], values["run"], window_text(values["window"])]
                        + [f"{values['cells'][part]:.3f}" for part in PARTS + ("total",)]
                        + [f"{values['macro_power_mw']:.3f}", f"{100 * values['cells']['total'] / full:.2f}%"])
        lines += simple_table(["workload", "run", "window (ns)", "internal", "switching", "leakage", "cells",
                               macro_column, "of full load"], rows)
        lines.append("")
    lines += [textwrap.fill("In the top's runs the macro power is that of the lanes as sign-off counts them, each "
                            "lane at the power of its own full-load run, or none where no lane report was found. "
                            "The block below counts each lane with its own run on the same workload instead.", 100), ""]

    verdict = "PASS"
    title = f"Block, the top's cells and {LANES} lanes"
    lines += [title, "-" * len(title), ""]
    block = {}
    for workload in WORKLOADS:
        top, lane = measured["masthead_cir", workload], measured["cir_lane", workload]
        block[workload] = (top["cells"]["total"], LANES * lane["cells"]["total"], LANES * lane["macro_power_mw"])
    rows = []
    for workload in WORKLOADS:
        top_cells, lane_cells, srams = block[workload]
        share = 100 * (top_cells + lane_cells) / sum(block["full"][:2])
        limit, result = "", ""
        if workload in BARS:
            limit = f"{BARS[workload]:.0f}%"
            result = "pass" if share <= BARS[workload] else "over"
            if share > BARS[workload]:
                verdict = "FAIL"
        rows.append([NAMES[workload], f"{top_cells:.3f}", f"{lane_cells:.3f}", f"{top_cells + lane_cells:.3f}",
                     f"{srams:.3f}", f"{share:.2f}%", limit, result])
    lines += simple_table(["workload", "top cells", "lanes' cells", "cells", "SRAMs (16)", "of full load", "limit",
                           "result"], rows)
    lines += ["", f"Each lane is counted as the lane that its own runs measure, {LANES} times.", ""]

    text = "\n".join(lines) + "\n"
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    arguments.table.write_text(text)
    print(text, end="")
    print(f"POWER TABLE {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
