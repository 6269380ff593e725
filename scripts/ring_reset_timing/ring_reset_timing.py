"""Timed netlist run of a ring reset stepped across the core edge that takes a ring update"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import probes  # noqa: E402
import sdf  # noqa: E402
from reduce import LANES, Flat  # noqa: E402

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2/libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell/verilog"
CORE_PERIOD_PS = 7518

# corner: (Liberty and parasitics name, SRAM Liberty name, SDF value, STA path type)
# The kit has no SRAM Liberty at -40 C, so the fast corner takes the one at -55 C.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "max", "max"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "min", "min"),
}

# clock pins whose arrival from the block's clock pin the simulation must reproduce
ARRIVAL_CELLS = [
    ("copy_hold", "u_spine.u_ring.lane_copy_pending$_DFF_PN0_"),
    ("lane0_load", "u_lane0/u_code.load$_DFF_PN0_"),
    ("lane3_load", "u_lane3/u_code.load$_DFF_PN0_"),
    ("lane2_pending", "u_lane2/u_code.pending[0]$_DFF_PN0_"),
]
ARRIVAL_TOLERANCE_PS = 25


class RunError(Exception):
    pass


def run(command, log, timeout, environment=None):
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
        except subprocess.TimeoutExpired:
            raise RunError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if status:
        raise RunError(f"{Path(command[0]).name} failed with status {status}, see {log}")
    return time.time() - started


PATH = re.compile(r"^\s*(?:if\s*\(.*\)\s*|ifnone\s*)?(\(\s*(posedge|negedge)?\s*(\w+)\s*=>\s*"
                  r"\(\s*(\w+)\s*:[^)]*\)\s*\)\s*=\s*\([^)]*\)\s*;)\s*$")


def lean_specify(module):
    """One module's specify block with one path per input and output. Icarus gives every
    path of a pin pair the same SDF delay and ignores conditions, so the conditional copies
    only cost time. Combinational edge paths become plain paths; a flop keeps its rising
    clock edge and its asynchronous clear edge."""
    start = module.find("specify")
    end = module.find("endspecify")
    if start < 0 or end < 0:
        return module
    body = module[start + len("specify"):end]
    joined = re.sub(r"\b(if\s*\([^;]*?\)|ifnone)\s*\n\s*", r"\1 ", body)
    sequential = re.search(r"\bihp_(dff|latch)", module) is not None
    flop = re.search(r"\bihp_dff", module) is not None
    paths = []
    checks = []
    for line in joined.splitlines():
        match = PATH.match(line)
        if not match:
            if line.strip():
                checks.append(line.strip())
            continue
        text, edge, source, target = match.groups()
        if not sequential:
            text = f"({source} => {target}) = (0.0, 0.0);"
            edge = None
        elif flop and source == "CLK" and edge == "negedge":
            continue
        if all((edge, source, target) != path[1:] for path in paths):
            paths.append((text, edge, source, target))
    lines = [f"    {path[0]}" for path in paths]
    lines += [f"    {check}" for check in checks]
    return module[:start] + "specify\n" + "\n".join(lines) + "\n  " + module[end:]


def cell_models(work):
    """The kit's cell models as Icarus takes them: lean specify blocks (Icarus also refuses
    an ifnone before an edge path), and 1 ps precision, since 10 ps would round every
    annotated delay"""
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in ("sg13g2_udp.v", "sg13g2_stdcell.v"):
        text = (CELL_MODELS / name).read_text()
        text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
        text = re.sub(r"\bmodule\b.*?\bendmodule\b", lambda match: lean_specify(match.group(0)), text,
                      flags=re.S)
        (models / name).write_text(text)
        paths.append(models / name)
    return paths


def strip_fill(source, target):
    """A netlist without its filler cells, which have no ports"""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not re.match(r"\s*sg13g2_fill_\d+\s+\S+\s*\(\);\s*$", line):
                writer.write(line)


def compile_bench(work, name, sources, defines, timing):
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-s", "ring_reset_tb", "-o", str(image), f"-I{work / name}"]
    if timing:
        command += ["-gspecify", "-ginterconnect"]
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in sources]
    run(command, work / f"{name}_iverilog.log", 900)
    return image


def reference_values(work, boundary, named, vectors, ring_reset, lane_resets, models, arguments):
    """Values of the nets at which the reduced netlist stops, from a zero-delay run of the
    whole block: idle after its resets, and again after a bare update"""
    folder = work / "reference"
    folder.mkdir(parents=True, exist_ok=True)
    top = folder / "top.v"
    lane = folder / "lane.v"
    strip_fill(arguments.top_netlist, top)
    strip_fill(arguments.lane_netlist, lane)
    probes.write(folder / "probes.svh", "full", named, vectors, ring_reset, lane_resets, boundary)
    image = compile_bench(work, "reference", [HERE / "ring_reset_tb.sv", top, lane, HERE / "sram_stub.v", *models],
                          ["REFERENCE"], False)
    log = work / "reference.log"
    seconds = run(["vvp", "-n", str(image)], log, arguments.timeout)
    said = log.read_text().splitlines()
    if "REFERENCE DONE" not in said:
        raise RunError(f"the reference run ended without its last line, see {log}")
    values = {"BOUNDARY_IDLE": {}, "BOUNDARY_UPDATED": {}}
    for line in said:
        words = line.split()
        if len(words) == 3 and words[0] in values:
            values[words[0]][words[1]] = words[2]
    chosen = {}
    for net in boundary:
        idle = values["BOUNDARY_IDLE"].get(net)
        updated = values["BOUNDARY_UPDATED"].get(net)
        if idle is None or updated is None:
            raise RunError(f"the reference run did not show {net}")
        if idle not in ("0", "1") or idle != updated:
            raise RunError(f"{net} from {boundary[net][0]} is {idle} when idle and {updated} after an update")
        chosen[net] = idle
    return chosen, seconds


def parse_sta(log):
    arrivals = {}
    reset = None
    unannotated = None
    written = False
    for line in Path(log).read_text().splitlines():
        words = line.split()
        if line.startswith("ARRIVAL ") and len(words) == 3:
            if words[2] == "none":
                raise RunError(f"STA reported no clock path to {words[1]}, see {log}")
            arrivals[words[1]] = round(float(words[2]) * 1000)
        elif line.startswith("RESET_ARRIVAL ") and len(words) == 3:
            if words[2] == "none":
                raise RunError(f"STA reported no path from rst_ring_n to {words[1]}, see {log}")
            reset = round(float(words[2]) * 1000)
        elif line.startswith("Found") and "unannotated drivers" in line and "partially" not in line:
            unannotated = int(words[1])
        elif line.startswith("SDF WRITTEN"):
            written = True
    if not written or reset is None:
        raise RunError(f"STA did not write the SDF or the reset arrival, see {log}")
    return arrivals, reset, unannotated


def annotation_faults(lines):
    return [line for line in lines if line.startswith(("SDF ERROR", "SDF WARNING", "Error:", "VPI error"))
            or "ERROR" in line.split()[:1]]


def run_steps(work, corner, image, sdf_file, arguments, count):
    """Steps split into contiguous ranges, one process per thread. Each process calibrates
    on its own first, which costs one ring load but no second annotation."""
    threads = max(1, min(arguments.threads, count))
    size = math.ceil(count / threads)
    ranges = [(start, min(start + size, count) - 1) for start in range(0, count, size)]

    def one(index_range):
        start, stop = index_range
        log = work / corner / f"steps_{start:03d}_{stop:03d}.log"
        command = ["vvp", "-n", str(image), "-sdf-warn", f"+sdf={sdf_file}", f"+seed={arguments.seed}",
                   f"+first={start}", f"+last={stop}", f"+step_ps={arguments.step_ps}",
                   f"+margin_ps={arguments.margin_ps}"]
        if arguments.from_ps is not None:
            command += [f"+from_ps={arguments.from_ps}", f"+to_ps={arguments.to_ps}"]
        elif arguments.range == "e2":
            command.append("+next_edge")
        if arguments.corrupt_lane is not None:
            command.append(f"+corrupt_lane={arguments.corrupt_lane}")
        run(command, log, arguments.timeout)
        return log

    with ThreadPoolExecutor(max_workers=threads) as pool:
        logs = list(pool.map(one, ranges))
    return logs


def fields_of(line, skip):
    return dict(word.split("=", 1) for word in line.split()[skip:] if "=" in word)


def parse_calibration(logs):
    """The calibration lines, which every process must show alike"""
    seen = None
    for log in logs:
        said = Path(log).read_text().splitlines()
        found = {}
        for line in said:
            words = line.split()
            if words[:2] == ["CALIBRATE", "-1"]:
                found["codes"] = fields_of(line, 2)
            elif words[:1] == ["CALIBRATE"] and words[1].startswith("e1_edge="):
                found["edge"] = {key: int(value) for key, value in fields_of(line, 1).items()}
            elif words[:1] == ["ARRIVALS"]:
                found["arrivals"] = {key: int(value) for key, value in fields_of(line, 1).items()}
            elif words[:1] == ["RANGE"]:
                found["range"] = {key: int(value) for key, value in fields_of(line, 1).items()}
        if set(found) != {"codes", "edge", "arrivals", "range"}:
            raise RunError(f"{log} shows no complete calibration")
        codes = found["codes"]
        if codes.get("active") != "NNNNN" or codes.get("pending") != "NNNNN":
            raise RunError(f"an update without a reset did not commit everywhere in {log}: {codes}")
        if seen is None:
            seen = found
        elif found != seen:
            raise RunError(f"{log} calibrated differently from {logs[0]}")
    return seen


def parse_steps(logs, offsets):
    steps = {}
    restores = []
    faults = []
    for log in logs:
        said = Path(log).read_text().splitlines()
        if "DONE" not in said:
            raise RunError(f"{log} ended without its last line")
        faults += annotation_faults(said)
        for line in said:
            words = line.split()
            if not words:
                continue
            fields = dict(word.split("=", 1) for word in words[2:] if "=" in word)
            if words[0] == "STEP":
                steps.setdefault(int(words[1]), {}).update(fields)
            elif words[0] == "TIMING":
                steps.setdefault(int(words[1]), {}).update(fields)
            elif words[0] == "COPY":
                steps.setdefault(int(words[1]), {}).setdefault("copy", []).append(fields)
            elif words[0] == "RESTORE":
                restores.append(line)
    for index in range(len(offsets)):
        step = steps.get(index)
        if step is None or "active" not in step or "hold_at_fall" not in step or len(step.get("copy", [])) != LANES:
            raise RunError(f"step {index} is missing from the output")
        if int(step["offset_ps"]) != offsets[index]:
            raise RunError(f"step {index} ran at {step['offset_ps']} ps, not {offsets[index]} ps")
        active, pending = step["active"], step["pending"]
        if len(active) != 5 or len(pending) != 5 or set(active + pending) - set("ONZXM"):
            raise RunError(f"step {index}: unparsed codes {active} {pending}")
        # The outcome is what is active. A pending register that took a cleared image
        # without a commit is shown apart, since no commit can reach it.
        if active == "OOOOO":
            step["outcome"] = "old"
        elif active == "NNNNN":
            step["outcome"] = "new"
        else:
            step["outcome"] = "fail"
        step["pending_apart"] = step["outcome"] != "fail" and pending != active
    for line in restores:
        fields = dict(word.split("=", 1) for word in line.split()[2:] if "=" in word)
        if fields.get("active") != "NNNNN" or fields.get("pending") != "NNNNN":
            raise RunError(f"an image could not be re-established: {line}")
    return steps, restores, faults


def spans(steps, indices):
    """Runs of consecutive steps as offset ranges"""
    runs = []
    for index in indices:
        offset = int(steps[index]["offset_ps"])
        if runs and index == runs[-1][2] + 1:
            runs[-1][1:] = [offset, index]
        else:
            runs.append([offset, offset, index])
    return ", ".join(f"{first} to {last}" for first, last, _ in runs)


def describe_codes(codes):
    names = ["spine", "lane 0", "lane 1", "lane 2", "lane 3"]
    meaning = {"O": "old", "N": "new", "Z": "cleared", "X": "unknown", "M": "mixed"}
    return ", ".join(f"{name} {meaning.get(code, code)}" for name, code in zip(names, codes))


def d6_figure(steps, holds, vectors, corner_lines):
    """The lanes' copy edge against the first clear of their segments, in steps whose reset
    fell while the copy hold was up"""
    worst = None
    for index, step in sorted(steps.items()):
        if step.get("hold_at_fall") != "1":
            continue
        for copy in step["copy"]:
            lane = int(copy["lane"])
            gap = int(copy["least_gap_ps"])
            if gap == -999999:
                continue
            flop = int(copy["flop"])
            cell = vectors[f"lane{lane}_pending"][flop]
            hold = holds.get((cell, "negedge"))
            if hold is None:
                raise RunError(f"no hold time for {cell} in the SDF")
            hold_ps = round(hold * 1000)
            margin = gap - hold_ps
            clear = int(copy["clear_first_ps"]) - int(copy["clock_last_ps"])
            entry = (margin, index, lane, gap, hold_ps, clear, int(copy["changed_before"]), cell)
            if worst is None or entry < worst:
                worst = entry
    if worst is None:
        corner_lines.append("D6: no step had the reset fall while the copy hold was up, or no segment bit "
                            "cleared after the copy edge")
        return None
    margin, index, lane, gap, hold_ps, clear, before, cell = worst
    corner_lines.append(f"D6: worst case in step {index}, lane {lane}: the first segment clear reaches a pending "
                        f"flop's D {gap} ps after that flop's copy edge ({cell}), against its hold time of "
                        f"{hold_ps} ps for a falling D, a margin of {margin} ps. The lane's first segment flop "
                        f"clears {clear} ps after its latest pending clock edge. Pending flops whose D changed "
                        f"before their copy edge: {before}.")
    return worst


def run_corner(work, corner, arguments, flat, keep, named, vectors, ring_reset, image):
    name, sram_name, value, path_delay = CORNERS[corner]
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("steps_*.log"):
        old.unlink()
    lines = [f"Corner {name} ({value} of each SDF triple)"]
    started = time.time()

    # SDF from OpenSTA with this corner's Liberty only
    raw = folder / "masthead_cir.sdf"
    top_spef = arguments.top_parasitics / f"{name}.spef"
    lane_spef = arguments.lane_parasitics / f"{name}.spef"
    cell_liberty = KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{name}.lib"
    sram_liberty = KIT / f"sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_{sram_name}.lib"
    for path in (top_spef, lane_spef, cell_liberty, sram_liberty):
        if not path.is_file():
            raise RunError(f"missing {path}")
    environment = dict(os.environ, CELL_LIBERTY=str(cell_liberty), SRAM_LIBERTY=str(sram_liberty),
                       TOP_NETLIST=str(arguments.top_netlist), LANE_NETLIST=str(arguments.lane_netlist),
                       TOP_SPEF=str(top_spef), LANE_SPEF=str(lane_spef), SDF=str(raw), PATH_DELAY=path_delay,
                       ARRIVAL_PINS=" ".join(f"{cell}/CLK" for _, cell in ARRIVAL_CELLS),
                       RESET_PIN=f"{ring_reset[0]}/{ring_reset[1]}", RESET_FLOP_PIN=f"{named['ring_reset']}/Q")
    sta_log = folder / "sta.log"
    sta_seconds = run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                       str(HERE / "write_sdf.tcl")], sta_log, arguments.timeout, environment)
    arrivals, reset_arrival, unannotated = parse_sta(sta_log)

    converted = folder / "reduced.sdf"
    pending_cells = {cell for lane in range(LANES) for cell in vectors[f"lane{lane}_pending"]}
    counts, holds = sdf.convert(raw, converted, keep, flat.port_bits(), value, pending_cells)
    lines.append(f"SDF: OpenSTA in {sta_seconds:.0f} s, {counts['cell']} cells and {counts['interconnect']} "
                 f"interconnects written; {counts['cell kept']} cells ({counts['iopath kept']} IOPATHs) and "
                 f"{counts['interconnect kept']} interconnects lie in the reduced netlist")
    lines.append(f"  dropped: {counts['conditional iopath dropped']} conditional IOPATHs of kept cells (each has an "
                 f"unconditioned twin, which is kept), every timing check, "
                 f"{counts['interconnect from a cell outside']} interconnects from flops outside the reduced "
                 f"netlist (their nets are tied) and {counts['interconnect to a scan data pin']} to scan data "
                 f"pins (tied low)")
    lines.append(f"  parasitics: {unannotated} drivers without extracted parasitics in OpenSTA (clock tree dummy "
                 "loads and unused inputs)")

    if arguments.from_ps is not None:
        count = (arguments.to_ps - arguments.from_ps + arguments.step_ps - 1) // arguments.step_ps + 1
    else:
        count = (CORE_PERIOD_PS + arguments.step_ps - 1) // arguments.step_ps + 1
    if arguments.steps is not None:
        count = min(count, arguments.steps)
    logs = run_steps(work, corner, image, converted, arguments, count)
    calibration = parse_calibration(logs)
    faults = []
    for log in logs:
        faults += annotation_faults(Path(log).read_text().splitlines())
    if faults:
        raise RunError(f"Icarus did not annotate or run cleanly ({len(faults)} messages), first: {faults[0]}")
    lines.append("Icarus annotated every IOPATH and INTERCONNECT of the reduced SDF (no SDF message in the "
                 "step logs)")
    arrived = calibration["arrivals"]
    checked = []
    for label, cell in ARRIVAL_CELLS:
        expected = arrivals[f"{cell}/CLK"]
        simulated = arrived[label]
        checked.append(f"{cell}/CLK {simulated} ps simulated, {expected} ps in STA")
        if abs(simulated - expected) > ARRIVAL_TOLERANCE_PS:
            raise RunError(f"clock arrival at {cell}/CLK is {simulated} ps in the simulation and {expected} ps "
                           f"in STA: the SDF is not applied as written")
    lines.append("  clock arrival from the block's clk_core pin: " + "; ".join(checked))
    reset_line = len(lines)

    edge = calibration["edge"]
    control = {key: value for key, value in arrived.items() if not key.startswith("lane")}
    lines.append(f"E1 is core pin edge {edge['e1_edge']} after the clock starts; the copy hold rises "
                 f"{edge['hold_rise_ps']} ps after it. E1 reaches the spine's ring control registers "
                 f"{min(control.values())} to {max(control.values())} ps after the pin edge "
                 f"({', '.join(f'{key} {time}' for key, time in control.items())}).")
    lines.append("  lanes' copy edge (E3) at pending bit 0: " + ", ".join(
        f"lane {lane} {arrived[f'lane{lane}_pending']} ps after the pin edge" for lane in range(LANES)))
    before, after = edge["update_before_ps"], edge["update_after_ps"]
    lines.append(f"  ring_update reaches the synchronizer {before} ps after one core clock edge and {after} ps "
                 "before the next")
    if min(before, after) < 1000:
        raise RunError("ring_update arrives within 1 ns of a synchronizer clock edge; change the core start")

    sweep = calibration["range"]
    offsets = [sweep["from_ps"] + index * sweep["step_ps"] for index in range(count)]
    lines.append(f"Sweep: rst_ring_n falls from {offsets[0]} to {offsets[-1]} ps after E1 at the pin, in steps of "
                 f"{sweep['step_ps']} ps ({count} steps), held 200 ns")
    if sweep["count"] < count:
        raise RunError(f"the bench ran {sweep['count']} steps, not {count}")
    steps, restores, faults = parse_steps(logs, offsets)
    seconds = time.time() - started
    reset_paths = {int(step["synced_fall_ps"]) - int(step["fall_ps"]) for step in steps.values()}
    if len(reset_paths) != 1:
        raise RunError(f"the synchronized ring reset falls {sorted(reset_paths)} ps after rst_ring_n")
    simulated = reset_paths.pop()
    lines.insert(reset_line, f"  fall of the synchronized ring reset ({ring_reset[0]}) from the block's rst_ring_n "
                             f"pin: {simulated} ps simulated, {reset_arrival} ps in STA")
    if abs(simulated - reset_arrival) > ARRIVAL_TOLERANCE_PS:
        raise RunError("the ring reset path differs from STA: the clear arcs are not applied as written")

    failing = [index for index, step in sorted(steps.items()) if step["outcome"] == "fail"]
    lines.append("")
    lines.append("step  offset_ps  outcome  active pending  hold_at_fall  lane_reset_rose_while_low(3..0)  "
                 "copy_hold_rise_ps")
    for index, step in sorted(steps.items()):
        hold_rise = step["copy_hold_rise_ps"]
        lines.append(f"{index:4d}  {int(step['offset_ps']):9d}  {step['outcome']:7s}  {step['active']}  "
                     f"{step['pending']}    {step['hold_at_fall']:12s}  {step['rise_while_low']:31s}  "
                     f"{'none' if hold_rise == '-999999' else hold_rise}")
    lines.append("")
    if failing:
        summary = spans(steps, failing)
        lines.append(f"Failing steps ({len(failing)}, rst_ring_n falling {summary} ps from E1 at the pin):")
        for index in failing:
            step = steps[index]
            lines.append(f"  step {index} at {step['offset_ps']} ps: active {describe_codes(step['active'])}; "
                         f"pending {describe_codes(step['pending'])}")
    else:
        lines.append("Failing steps: none")
    apart = [index for index, step in sorted(steps.items()) if step["pending_apart"]]
    if apart:
        codes = sorted({steps[index]["pending"] for index in apart})
        lines.append(f"Steps that commit nothing but leave a pending register apart from its active one "
                     f"({len(apart)}, {spans(steps, apart)} ps, pending {', '.join(codes)}): the update is "
                     f"cancelled after those pending registers took the cleared segment")
    else:
        lines.append("Steps that commit nothing but leave a pending register apart from its active one: none")
    rose = [index for index, step in sorted(steps.items()) if "1" in step["rise_while_low"]]
    lines.append(f"Steps in which a lane's rst_ring_n rose while the spine's synchronized ring reset was low: "
                 f"{len(rose)}" + (f", {spans(steps, rose)} ps" if rose else ""))
    lines.append(f"Images re-established after a step: {len(restores) - len(logs)}")
    worst = d6_figure(steps, holds, vectors, lines)
    lines.append(f"Wall time {seconds:.0f} s ({arguments.threads} processes for the steps)")
    return lines, failing, seconds, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-parasitics", type=Path, required=True, help="folder of CORNER.spef")
    parser.add_argument("--lane-parasitics", type=Path, required=True, help="folder of CORNER.spef")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--range", choices=("e1", "e2"), default="e1",
                        help="the core period ending just after E1 reaches the registers, or the one after it")
    parser.add_argument("--from-ps", type=int, help="explicit range start, relative to E1 at the clock pin")
    parser.add_argument("--to-ps", type=int)
    parser.add_argument("--margin-ps", type=int, default=300)
    parser.add_argument("--step-ps", type=int, default=50)
    parser.add_argument("--steps", type=int, help="run only the first steps of the range")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt-lane", type=int, help="bad input: this lane keeps its old bits in every new image")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    if (arguments.from_ps is None) != (arguments.to_ps is None):
        parser.error("--from-ps and --to-ps go together")

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Ring reset across the core edge that takes a ring update (design review D5), timed netlist run", ""]
    started = time.time()
    passed = False
    failing_any = []
    try:
        corners = arguments.corners.split(",")
        for corner in corners:
            if corner not in CORNERS:
                raise RunError(f"unknown corner {corner}")
        for path in (arguments.top_netlist, arguments.lane_netlist, CELL_MODELS / "sg13g2_stdcell.v"):
            if not path.is_file():
                raise RunError(f"missing {path}")
        for tool in ("sta", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise RunError(f"{tool} is not installed")

        lines.append(f"top netlist {arguments.top_netlist}, lane netlist {arguments.lane_netlist}")
        lines.append(f"parasitics {arguments.top_parasitics}/CORNER.spef, {arguments.lane_parasitics}/CORNER.spef "
                     "on u_lane0 to u_lane3")
        if arguments.corrupt_lane is not None:
            lines.append(f"BAD INPUT: lane {arguments.corrupt_lane} keeps its old bits in every new image")

        # reduced netlist
        models = cell_models(work)
        model_text = "".join(path.read_text() for path in models) + (HERE / "sram_stub.v").read_text()
        flat = Flat(arguments.top_netlist.read_text(), arguments.lane_netlist.read_text(), model_text)
        keep, boundary = flat.reduce()
        named, vectors = probes.ring_cells(keep)
        ring_reset = flat.synchronizer_output(named["ring_reset_reader"])
        if ring_reset[0] not in keep:
            raise RunError(f"the ring reset output {ring_reset[0]} is not in the reduced netlist")
        lane_resets = [flat.lane_pin_driver(lane, "rst_ring_n") for lane in range(LANES)]
        values, reference_seconds = reference_values(work, boundary, named, vectors, ring_reset, lane_resets,
                                                     models, arguments)
        reduced = work / "reduced.v"
        flat.write(reduced, keep, values)
        folder = work / "bench"
        folder.mkdir(exist_ok=True)
        probes.write(folder / "probes.svh", "reduced", named, vectors, ring_reset, lane_resets)
        image = compile_bench(work, "bench", [HERE / "ring_reset_tb.sv", reduced, *models], [], True)
        lines.append(f"Reduced netlist: {len(keep)} of {len(flat.cells)} cells, the input cones of the spine's ring "
                     f"segment and control, its ring and core reset synchronizers, and each lane's ring segment, "
                     f"copy and commit registers and core release stage. {len(boundary)} nets where the cones "
                     f"stop on other flops are tied to their values in a zero-delay run of the whole block, idle "
                     f"and after an update ({reference_seconds:.0f} s). Scan data pins are tied low, since "
                     f"scan_en and test_mode stay low.")
        lines.append("Cells keep their names, flattened into one module with every character outside "
                     "[A-Za-z0-9_] made _, because Icarus splits SDF names at every dot and annotates no "
                     "INTERCONNECT across a module boundary.")
        lines.append("Icarus ignores timing checks, so a flop takes whatever its D pin holds at its clock edge; "
                     "setup, hold, recovery and removal are not checked, and no flop goes metastable.")
        lines.append("Each step loads a new image over the ring with clk_core stopped, starts clk_core, raises "
                     "ring_update and drops rst_ring_n for 200 ns with clk_core and clk_ring running; clk_sample "
                     "runs only through the first resets. Each segment's active and pending registers are then "
                     "compared with the old and the new image.")
        lines.append("The fast corner takes the SRAM Liberty at -55 C, the nearest the kit has; the reduced "
                     "netlist holds no SRAM.")
        versions = [subprocess.run(command, capture_output=True, text=True).stdout.strip().splitlines()[0]
                    for command in (["iverilog", "-V"], ["sta", "-version"])]
        lines.append(f"Tools: {versions[0]}; OpenSTA {versions[1]}")
        lines.append("")

        for corner in corners:
            corner_lines, failing, seconds, worst = run_corner(work, corner, arguments, flat, keep, named, vectors,
                                                               ring_reset, image)
            lines.extend(corner_lines)
            lines.append("")
            failing_any += [(corner, index) for index in failing]
        passed = not failing_any
        if failing_any:
            lines.append(f"{len(failing_any)} steps commit a cleared or mixed image")
    except Exception as error:
        lines.append(f"ERROR: {type(error).__name__}: {error}")
        passed = False

    lines.append(f"total {time.time() - started:.0f} s")
    lines.append("RING RESET TIMING PASS" if passed else "RING RESET TIMING FAIL")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
