"""Static drop map and worst point of each rail, from one level's sign-off run"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy as np
from PIL import Image, ImageDraw, ImageFont
from PIL.PngImagePlugin import PngInfo

PROJECT = Path(__file__).resolve().parents[2]

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The solver writes volts to 1 uV, so a pin may read that much beyond its supply.
ROUNDING_V = 1.5e-6

# picture sizes in pixels, and the bin of the map in um
# A bin of two cell rows holds a rail of each net, so no row of bins stays empty.
WIDTH = 480
MAP_BOX = (360, 400)
BIN_UM = 15.12

# viridis, sampled at five points
COLOURS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
EMPTY = (215, 215, 215)


class CannotRun(Exception):
    pass


def shown(path):
    return os.path.relpath(path.absolute(), PROJECT)


def read_pins(path):
    """names and an array of x, y and volts of every pin in one voltage file"""
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines:
        raise CannotRun(f"{path} is empty")
    if lines[0].split(",") != HEADER:
        raise CannotRun(f"{path}: line 1 is not the solver's header: {lines[0]!r}")

    names, values = [], []
    for number, line in enumerate(lines[1:], start=2):
        # An instance name may hold commas, so the five fixed fields are split off from the right.
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6 or not fields[0]:
                raise ValueError
            numbers = [float(field) for field in fields[3:]]
            if not all(map(math.isfinite, numbers)):
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}: line {number} does not parse: {line!r}") from None
        names.append(fields[0])
        values.append(numbers)
    if not values:
        raise CannotRun(f"{path} has a header and no pin")
    return names, np.array(values)


def stored_text(name, commit):
    stored = subprocess.run(["git", "-C", str(PROJECT), "show", f"{commit}:{name}"], capture_output=True)
    if stored.returncode != 0:
        raise CannotRun(f"commit {commit} holds no {name}")
    return stored.stdout


def configuration(name, commit):
    """the configuration of the commit and the files it includes, as a list of tables"""
    tables, pending = [], [name]
    while pending:
        table = tomllib.loads(stored_text(pending.pop(), commit).decode())
        included = table.get("include", [])
        pending += [included] if isinstance(included, str) else included
        tables.append(table)
    return tables


def lookup(tables, *keys):
    for table in tables:
        value = table
        for key in keys:
            value = value.get(key) if isinstance(value, dict) else None
        if value is not None:
            return value
    return None


def read_report(path, level):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise CannotRun(f"{path} is no JSON report: {error}") from None
    if report.get("top") != level:
        raise CannotRun(f"{path} is a run of {report.get('top')!r}, not {level}")
    return report


def check_commit(report, commit):
    """Every project file that the run read must equal its copy in the commit, so that the label is true."""
    for name, digest in sorted(report.get("inputs", {}).items()):
        if name.startswith("build/"):
            continue
        if hashlib.sha256(stored_text(name, commit)).hexdigest() != digest:
            raise CannotRun(f"the run read a {name} other than that of commit {commit}")


def supply_volts(tables, report):
    """The rail's supply: the configuration's power.volts, else that of the corner the power check ran at."""
    text = " ".join(item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])
                    if item.get("name") == "total")
    match = re.search(r"corner (\S+)", text)
    if not match:
        raise CannotRun("the run's power check names no corner")
    corner = match[1]
    asked = lookup(tables, "power", "corner")
    if asked is not None and asked != corner:
        raise CannotRun(f"the configuration asks for the corner {asked}, and the run measured {corner}")
    volts = lookup(tables, "power", "volts", "VDD")
    if volts is None:
        match = re.search(r"_(\d+)p(\d+)V_", corner)
        if not match:
            raise CannotRun(f"the corner {corner} names no supply")
        volts = float(f"{match[1]}.{match[2]}")
    return float(volts), corner


def colour(fraction):
    stops = np.linspace(0.0, 1.0, len(COLOURS))
    return np.stack([np.interp(fraction, stops, COLOURS[:, channel]) for channel in range(3)], axis=-1)


def draw(path, title, rail, pins, drops, worst, supply, outlines, source):
    x_min, y_min, x_max, y_max = outlines["die"]
    scale = min(MAP_BOX[0] / (x_max - x_min), MAP_BOX[1] / (y_max - y_min))
    map_width, map_height = round(scale * (x_max - x_min)), round(scale * (y_max - y_min))
    left, top = 8, 34

    def place(x, y):
        return left + (x - x_min) * scale, top + (y_max - y) * scale

    # worst drop of the pins in each bin
    columns, rows = math.ceil((x_max - x_min) / BIN_UM), math.ceil((y_max - y_min) / BIN_UM)
    column = np.clip(((pins[:, 0] - x_min) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((y_max - pins[:, 1]) / BIN_UM).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (row, column), drops)
    highest = drops.max()
    pixels = colour(np.clip(grid, 0, None) / highest if highest > 0 else np.zeros_like(grid))
    pixels[np.isinf(grid)] = EMPTY
    image = Image.new("RGB", (WIDTH, top + map_height + 22), "white")
    image.paste(Image.fromarray(pixels.astype(np.uint8)).resize((map_width, map_height), Image.NEAREST), (left, top))

    pen = ImageDraw.Draw(image)
    font = ImageFont.load_default(size=11)
    small = ImageFont.load_default(size=9)
    for number, line in enumerate(title):
        pen.text((left, 3 + 14 * number), line, fill="black", font=font)

    # die and macro outlines
    pen.rectangle([left, top, left + map_width - 1, top + map_height - 1], outline="black")
    for macro in outlines["macros"]:
        corner_a, corner_b = place(macro["box"][0], macro["box"][3]), place(macro["box"][2], macro["box"][1])
        pen.rectangle([corner_a, corner_b], outline=(70, 70, 70))
        if corner_b[0] - corner_a[0] > 40:
            pen.text((corner_a[0] + 3, corner_a[1] + 2), macro["name"], fill="black", font=small)

    # worst point
    x, y = place(pins[worst, 0], pins[worst, 1])
    pen.line([x - 6, y, x + 6, y], fill="red", width=2)
    pen.line([x, y - 6, x, y + 6], fill="red", width=2)

    # colour scale in mV and percent of the supply
    bar_left = left + map_width + 12
    scale_colours = colour(np.linspace(1.0, 0.0, map_height))[:, None, :].repeat(14, axis=1)
    image.paste(Image.fromarray(scale_colours.astype(np.uint8)), (bar_left, top))
    pen.rectangle([bar_left, top, bar_left + 13, top + map_height - 1], outline="black")
    for fraction in (1.0, 0.5, 0.0):
        value = fraction * highest
        label_y = top + (1.0 - fraction) * (map_height - 1)
        pen.line([bar_left + 14, label_y, bar_left + 18, label_y], fill="black")
        text = f"{1000 * value:.3f} mV\n{100 * value / supply:.4f} %"
        pen.multiline_text((bar_left + 21, min(max(label_y - 12, top), top + map_height - 26)), text, fill="black",
                           font=small, spacing=1)

    pen.text((left, top + map_height + 5),
             f"die {x_max - x_min:.0f} x {y_max - y_min:.0f} um, {BIN_UM:.1f} um bins, grey: no {rail} pin, "
             "+: worst", fill="black", font=small)
    information = PngInfo()
    information.add_text("Source", source)
    image.save(path, pnginfo=information)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="cir_lane or masthead_cir")
    parser.add_argument("--run", type=Path, required=True, help="the sign-off run's folder, with ir/ and report.json")
    parser.add_argument("--commit", required=True, help="the commit that the run judged")
    parser.add_argument("--outlines", type=Path, required=True, help="JSON of outlines.py on the run's database")
    parser.add_argument("--config", help="the configuration's path in the commit; default: signoff/LEVEL.toml")
    parser.add_argument("--out", type=Path, required=True, help="folder for LEVEL_ir_RAIL.png and LEVEL.rpt")
    arguments = parser.parse_args()
    config = arguments.config or f"signoff/{arguments.level}.toml"

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    verdict = "DONE"
    arguments.out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        (arguments.out / f"{arguments.level}_ir_{rail}.png").unlink(missing_ok=True)
    try:
        rails = {rail: read_pins(arguments.run / "ir" / f"{rail}.voltage.csv") for rail in RAILS}
        report = read_report(arguments.run / "report.json", arguments.level)
        check_commit(report, arguments.commit)
        tables = configuration(config, arguments.commit)
        supply, corner = supply_volts(tables, report)
        limit = lookup(tables, "limits", "ir_drop_pct")

        if not arguments.outlines.is_file():
            raise CannotRun(f"{arguments.outlines} does not exist")
        try:
            outlines = json.loads(arguments.outlines.read_text())
        except ValueError as error:
            raise CannotRun(f"{arguments.outlines} is no JSON file: {error}") from None
        if outlines.get("top") != arguments.level:
            raise CannotRun(f"{arguments.outlines} outlines {outlines.get('top')!r}, not {arguments.level}")
        if outlines.get("sha256") not in report.get("inputs", {}).values():
            raise CannotRun(f"{arguments.outlines} comes from {outlines.get('database')}, which this run did not judge")
        x_min, y_min, x_max, y_max = outlines["die"]

        source = f"sign-off run {shown(arguments.run)}, commit {arguments.commit}, verdict {report.get('verdict')}"
        say(f"Static drop of {arguments.level} from the {source}")
        say(f"supply {supply:.2f} V at {corner}; limit {limit}% per rail, judged by the run's ir check")
        say(f"  {'rail':<5} {'pins':>7} {'mean mV':>8} {'worst mV':>9} {'worst %':>8} {'x um':>9} {'y um':>9} {'ties':>5}  instance")
        notes = [note for check in ("power", "ir") for note in report.get("checks", {}).get(check, {}).get("notes", [])]
        estimate = any("estimate" in note for note in notes)
        items = {item.get("name"): item.get("text") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
        pictures = []
        for rail, (names, pins) in rails.items():
            outside = (pins[:, 0] < x_min - 1) | (pins[:, 0] > x_max + 1) | (pins[:, 1] < y_min - 1) | (pins[:, 1] > y_max + 1)
            if outside.any():
                first = int(np.argmax(outside))
                raise CannotRun(f"{rail}: the pin of {names[first]} at ({pins[first, 0]}, {pins[first, 1]}) is outside the die")
            drops = supply - pins[:, 2] if rail == "VDD" else pins[:, 2]
            if drops.min() < -ROUNDING_V:
                first = int(np.argmin(drops))
                raise CannotRun(f"{rail}: {names[first]} reads {pins[first, 2]} V, beyond the supply of {supply} V")
            drops = np.clip(drops, 0, None)
            worst = int(np.argmax(drops))
            # The file gives volts to 1 uV, so several pins can read the worst drop.
            ties = int(np.count_nonzero(drops >= drops[worst] - 0.5e-6))
            say(f"  {rail:<5} {len(names):7d} {1000 * drops.mean():8.3f} {1000 * drops[worst]:9.3f} "
                f"{100 * drops[worst] / supply:8.4f} {pins[worst, 0]:9.2f} {pins[worst, 1]:9.2f} {ties:5d}  {names[worst]}")
            say(f"figure {rail}_worst_mv {1000 * drops[worst]:.4f}")

            picture = arguments.out / f"{arguments.level}_ir_{rail}.png"
            title = [f"{arguments.level} {rail} static drop, {supply:.2f} V at {corner}",
                     f"worst {1000 * drops[worst]:.3f} mV ({100 * drops[worst] / supply:.4f} %), sign-off run of {arguments.commit}"
                     + (", estimate" if estimate else "")]
            draw(picture, title, rail, pins, drops, worst, supply, outlines, source)
            pictures.append(shown(picture))
        for rail in RAILS:
            say(f"  sign-off's ir item drop/{rail}: {items.get(f'drop/{rail}', 'none')}")
        say("notes of the run's power and ir checks:")
        for note in notes:
            say(f"  {note}")
        say(f"maps: {', '.join(pictures)}")
    except CannotRun as error:
        say(f"cannot run: {error}")
        verdict = "ERROR"

    say(f"IR MAP {verdict}")
    (arguments.out / f"{arguments.level}.rpt").write_text("\n".join(lines) + "\n")
    return 0 if verdict == "DONE" else 2


if __name__ == "__main__":
    sys.exit(main())
