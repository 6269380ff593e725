"""Tables of standard-cell power by unit and kind from breakdown.tcl's rows."""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

KINDS = ["clock tree and gates", "register clock pins", "register data", "logic", "decap and fill"]

# units of the specification's tables, from register names
LANE_UNITS = [
    ("delay line", ["u_correlator.u_delay_line"]),
    ("correlation trees", ["u_correlator.u_tree_i", "u_correlator.u_tree_q", "u_correlator.level_valid",
                           "u_correlator.corr_valid", "u_correlator.u_tree", "u_correlator.clk_tree"]),
    ("code", ["u_code"]),
    ("accumulate", ["u_accumulate", "u_sram_a_even", "u_sram_a_odd", "u_sram_b_even", "u_sram_b_odd"]),
    ("read", ["u_read"]),
    ("BIST", ["u_bist"]),
    ("resets and root", ["u_core_reset", "u_ring_reset", "u_root", "none"]),
    ("spares", ["spares"]),
]
SPINE_UNITS = [
    ("sample capture and FIFO", ["u_spine.u_capture", "u_spine.u_fifo", "u_spine.u_write_reset",
                                 "u_spine.u_sample_seen_reset"]),
    ("frame control", ["u_spine.u_frame"]),
    ("rotator", ["u_spine.u_rotator"]),
    ("detector", ["u_spine.u_detector"]),
    ("result link", ["u_spine.u_result"]),
    ("ring", ["u_spine.u_ring", "u_spine.u_ring_reset", "u_spine.u_ring_seen_reset"]),
    ("BIST", ["u_spine.u_bist"]),
    ("resets and root", ["u_spine.u_core_reset", "u_spine.u_core_seen_reset", "u_spine.u_core_release",
                         "u_spine", "none"]),
    ("nets to the lanes", ["other"]),
    ("spares", ["spares"]),
]


def fail(message):
    print(f"BREAKDOWN ERROR: {message}")
    sys.exit(1)


def unit_name(label, units):
    label = ".".join(re.sub(r"_gate$", "", re.sub(r"[$[].*", "", part)) for part in label.split("."))
    for name, prefixes in units:
        if label in prefixes:
            return name
    for name, prefixes in units:
        if any(label.startswith(prefix + ".") for prefix in prefixes):
            return name
    return None


def tree_unit(row, units):
    # a tree cell that clocks more than one unit belongs to the root
    names = set()
    for label in row["unit"].split():
        name = unit_name(label, units)
        if name is None:
            fail(f"{row['instance']} clocks the unit {label}, which no table row takes")
        names.add(name)
    if not names:
        fail(f"{row['instance']} is a tree cell with no unit")
    return names.pop() if len(names) == 1 else "resets and root"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True)
    parser.add_argument("--level", choices=["lane", "spine"], required=True)
    parser.add_argument("--run", required=True, help="the sign-off run folder, whose report.json gives the total")
    args = parser.parse_args()
    try:
        with open(f"{args.run}/report.json") as handle:
            figures = json.load(handle)["figures"]
        expect_mw = figures["power_mw"] - figures["macro_power_mw"]
        expect_leakage_mw = figures["leakage_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figures in {args.run}/report.json: {error}")
    units = LANE_UNITS if args.level == "lane" else SPINE_UNITS
    table = defaultdict(float)
    tree_by_unit = defaultdict(float)
    leakage = defaultdict(float)
    total = 0.0
    macro_leakage = 0.0
    with open(args.rows) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{args.rows} holds no rows")
    for row in rows:
        kind = row["kind"]
        if kind == "macro":
            macro_leakage += float(row["leakage_w"]) * 1e3
            continue
        if kind == "fill" and float(row["total_w"]) > 1e-9:
            fail(f"{row['instance']} is a fill cell or diode with {row['total_w']} W")
        if kind == "decap" and abs(float(row["total_w"]) - float(row["leakage_w"])) > 1e-12:
            fail(f"{row['instance']} is a decap cell with {row['total_w']} W, not all of it leakage")
        power = float(row["total_w"]) * 1e3
        total += power
        if kind in ("clock", "gate"):
            table[("clock tree and gates", "clock tree and gates")] += power
            leakage["clock tree and gates"] += float(row["leakage_w"]) * 1e3
            tree_by_unit[tree_unit(row, units)] += power
            continue
        if kind in ("decap", "fill"):
            unit = "spares" if row["unit"] == "spares" else "decap and fill"
            table[(unit, "decap and fill")] += power
            leakage[unit] += float(row["leakage_w"]) * 1e3
            continue
        unit = unit_name(row["unit"], units)
        if unit is None:
            fail(f"{row['instance']} has the unit {row['unit']}, which no table row takes")
        leakage[unit] += float(row["leakage_w"]) * 1e3
        if kind == "register":
            clock = float(row["clock_pin_w"]) * 1e3
            table[(unit, "register clock pins")] += clock
            table[(unit, "register data")] += power - clock
        elif kind == "logic":
            table[(unit, "logic")] += power
        else:
            fail(f"{row['instance']} has the kind {kind}")
    if abs(total - expect_mw) > 0.002:
        fail(f"rows add up to {total:.3f} mW, the run gives {expect_mw:.3f} mW")
    leakage_mw = sum(leakage.values()) + macro_leakage
    if abs(leakage_mw - expect_leakage_mw) > 1e-4:
        fail(f"leakage of the rows adds up to {leakage_mw:.4f} mW, the run gives {expect_leakage_mw:.4f} mW")
    names = [name for name, _ in units] + ["decap and fill", "clock tree and gates"]
    # one reStructuredText table, mW but leakage in uW, with the tree's share of each unit
    columns = ["unit"] + KINDS + ["total", "leakage (uW)", "its clock tree"]
    rows = []
    for name in names:
        values = [table[(name, kind)] for kind in KINDS]
        tree = f"{tree_by_unit[name]:.3f}" if name not in ("decap and fill", "clock tree and gates") else ""
        rows.append([name] + [f"{v:.3f}" for v in values] + [f"{sum(values):.3f}", f"{leakage[name] * 1e3:.2f}", tree])
    sums = [sum(table[(n, k)] for n in names) for k in KINDS]
    rows.append(["total"] + [f"{v:.3f}" for v in sums] + [f"{sum(sums):.3f}", f"{sum(leakage.values()) * 1e3:.2f}", ""])
    widths = [max(len(row[i]) for row in rows + [columns]) for i in range(len(columns))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
