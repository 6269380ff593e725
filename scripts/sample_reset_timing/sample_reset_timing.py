"""Timed netlist run of a sample reset stepped across the core cycle that pops a frame's
last group, and of a core reset stepped across the ring edge that loads a status snapshot"""

import argparse
import math
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
RING = HERE.parent / "ring_reset_timing"
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(RING))

import monitors  # noqa: E402
import sdf  # noqa: E402
from reduce import CONSTANTS, SCAN_DATA, Flat, identifier  # noqa: E402
from ring_reset_timing import (CELL_MODELS, CORNERS, KIT, RunError, annotation_faults, cell_models,  # noqa: E402
                               parse_sta, run, strip_fill)

CORE_PERIOD_PS = 7518
ARRIVAL_TOLERANCE_PS = 25
FRAME_SYMBOLS = 2

# each sweep and the prefix of its bench arguments
SWEEPS = {"frame": "", "load": "load_", "capture": "capture_"}

# status bits as the ring holds them, from bit 53 of the spine segment
STATUS_FIELDS = {
    "bist_fail": (0, 16), "bist_done": (16, 1), "bist_busy": (17, 1), "update_pending": (18, 1),
    "frame_active": (19, 1), "detector_busy": (20, 1), "record_waiting": (21, 1), "fifo_overrun": (22, 1),
    "frames_started": (23, 16), "frames_lost": (39, 8), "frames_abandoned": (47, 8),
}
STATUS_ONES = (1 << 55) - 1

# record fields: (lowest bit, width)
RECORD_FIELDS = {
    "group_count": (96, 32), "first_path": (79, 17), "peak_position": (70, 9), "peak_mag": (54, 16),
    "first_path_mag": (38, 16), "noise_mag": (22, 16), "symbols": (9, 13), "lost": (5, 4), "overrun": (4, 1),
    "saturated": (3, 1), "weak": (2, 1), "no_sfd": (1, 1), "abandoned": (0, 1),
}

# With zero samples the CIR is zero: the peak and the first path are position 0, nothing
# exceeds a zero threshold, and a frame without sync_sfd ends at its limit.
ZERO_CIR_RECORD = {"first_path": 0, "peak_position": 0, "peak_mag": 0, "first_path_mag": 0, "noise_mag": 0,
                   "symbols": FRAME_SYMBOLS, "lost": 0, "overrun": 0, "saturated": 0, "weak": 1, "no_sfd": 1,
                   "abandoned": 0}

# the snapshot of the core reset sweep: one start and two restarts of a frame that
# accumulates, and the update waiting for its commit
LOADED_STATUS = {"frames_started": 3, "frames_abandoned": 2, "frame_active": 1, "update_pending": 1}


def field(value, fields, name):
    low, width = fields[name]
    return (value >> low) & ((1 << width) - 1)


def status_text(value):
    return " ".join(f"{name} {field(value, STATUS_FIELDS, name)}" for name in STATUS_FIELDS)


def record_text(value):
    return " ".join(f"{name} {field(value, RECORD_FIELDS, name)}" for name in RECORD_FIELDS)


def registers(flat, master):
    return flat.sequential(master) or master.startswith("RM_IHPSG13")


def lane_outputs(flat):
    """Output pins of the lanes' registers and macros, which the reference run watches"""
    watched = []
    for cell, (master, pins) in sorted(flat.cells.items()):
        if "/" not in cell or not registers(flat, master):
            continue
        for pin, net in sorted(pins.items()):
            if flat.library[master].get(pin) == "output":
                watched.append((cell, pin, net))
    return watched


def reduce_block(flat, changed):
    """Every top cell, and the lanes' cells in their input cones up to registers that kept
    their value through the reference run: (cells, {net: driver} where the cones stop)"""
    keep = {cell for cell in flat.cells if "/" not in cell}
    boundary = {}
    pending = list(keep)
    while pending:
        master, pins = flat.cells[pending.pop()]
        for pin, net in pins.items():
            if flat.library[master].get(pin) != "input" or net in CONSTANTS or pin == SCAN_DATA:
                continue
            driver = flat.drivers.get(net)
            if driver is None or driver[0] in keep:
                continue
            source = driver[0]
            if registers(flat, flat.cells[source][0]) and source not in changed:
                boundary[net] = driver
                continue
            keep.add(source)
            pending.append(source)
    return keep, boundary


def corrupt(flat, keep, named, vectors, kind):
    """Bad input: the netlist with the hazard that the mend removed put back. Returns the
    flat cell pins whose SDF interconnects no longer exist."""
    cut = set()
    if kind == "sample-view":
        # The spine's view of the sample reset is taken before the synchronizer, so the
        # read side clears part way through a core cycle again.
        seen = named["seen"]
        view = flat.cells[seen][1]["Q"]
        direct = flat.cells[named["seen_first"]][1]["D"]
        for cell in keep:
            master, pins = flat.cells[cell]
            for pin, net in pins.items():
                if net == view and flat.library[master].get(pin) == "input":
                    pins[pin] = direct
                    cut.add(f"{identifier(cell)}.{pin}")
    elif kind == "snapshot-reset":
        # The snapshot is cleared by the core reset again.
        core_reset = flat.cells[named["drain"]][1]["RESET_B"]
        for cell in vectors["snapshot"]:
            pins = flat.cells[cell][1]
            pins["RESET_B"] = core_reset
            cut.add(f"{identifier(cell)}.RESET_B")
    return cut


def write_timed(flat, keep, ties, converted, target, cut):
    """The reduced netlist with the SDF's interconnect delays moved into it, as a delayed copy
    of the net at every load pin, and the SDF without them. Icarus takes minutes for each
    thousand INTERCONNECT entries in a module of this size, and its cell delays alone load in
    seconds. Returns the counts of wires moved and dropped."""
    cells = {identifier(cell): cell for cell in keep}
    ports = flat.port_bits()
    saved = {cell: dict(flat.cells[cell][1]) for cell in keep}
    assigns = []
    dropped = 0
    sdf_lines = []
    for line in Path(converted).read_text().split("\n"):
        match = sdf.INTERCONNECT.match(line)
        if not match:
            sdf_lines.append(line)
            continue
        load = match.group(2)
        instance, _, pin = load.rpartition(".")
        if instance not in cells or load in cut:
            dropped += 1
            continue
        delays = [float(low) for low, _, _ in sdf.TRIPLE.findall(match.group(3))]
        if not delays or len(delays) > 2:
            raise RunError(f"unparsed interconnect delay: {line.strip()}")
        rise, fall = delays[0], delays[-1]
        pins = flat.cells[cells[instance]][1]
        net = pins[pin]
        source = net if net in CONSTANTS or net in ports else identifier(net)
        delayed = f"wire_{len(assigns)}"
        pins[pin] = delayed
        assigns.append(f"  assign #({rise:.4f}, {fall:.4f}) {identifier(delayed)} = {source};")
    flat.write(target, keep, ties)
    for cell, pins in saved.items():
        flat.cells[cell][1].clear()
        flat.cells[cell][1].update(pins)
    text = Path(target).read_text().rstrip()
    if not text.endswith("endmodule"):
        raise RunError(f"{target} does not end its module")
    body = text[:-len("endmodule")]
    Path(target).write_text("`timescale 1ns/1ps\n" + body + "\n".join(assigns) + "\nendmodule\n")
    text = "\n".join(sdf_lines)
    empty = ' (CELL\n  (CELLTYPE "masthead_cir")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n   )\n  )\n )\n'
    if empty not in text:
        raise RunError(f"{converted} has no top-level block of interconnects")
    Path(converted).write_text(text.replace(empty, "", 1))
    return len(assigns), dropped


def compile_bench(work, name, sources, defines, timing, include):
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-s", "sample_reset_tb", "-o", str(image), f"-I{include}"]
    if timing:
        command.append("-gspecify")
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in sources]
    run(command, work / f"{name}_iverilog.log", 1800)
    return image


def fields_of(line):
    return dict(word.split("=", 1) for word in line.split() if "=" in word)


def reference_run(work, flat, named, vectors, clear, read_reset, models, arguments):
    """Zero-delay run of the whole block through every kind of step, which shows the lanes'
    registers that change and the value of every other one"""
    folder = work / "reference"
    folder.mkdir(parents=True, exist_ok=True)
    top = folder / "top.v"
    lane = folder / "lane.v"
    strip_fill(arguments.top_netlist, top)
    strip_fill(arguments.lane_netlist, lane)
    watched = lane_outputs(flat)
    monitors.write(folder / "probes.svh", "full", named, vectors, clear, read_reset,
                   [(cell, pin) for cell, pin, _ in watched])
    image = compile_bench(work, "reference", [HERE / "sample_reset_tb.sv", top, lane, RING / "sram_stub.v", *models],
                          ["REFERENCE"], False, folder)
    log = work / "reference.log"
    seconds = run(["vvp", "-n", str(image)], log, arguments.timeout)
    said = log.read_text().splitlines()
    if "REFERENCE DONE" not in said:
        raise RunError(f"the reference run ended without its last line, see {log}")
    changed_index = set()
    values = {}
    for line in said:
        words = line.split()
        if words[:1] == ["CHANGED"]:
            changed_index.add(int(words[1]))
        elif words[:1] == ["VALUE"] and len(words) == 3:
            values[int(words[1])] = words[2]
    if len(values) != len(watched):
        raise RunError(f"the reference run showed {len(values)} of {len(watched)} lane registers")
    changed = {watched[index][0] for index in changed_index}
    by_net = {net: values[index] for index, (_, _, net) in enumerate(watched)}
    return changed, by_net, seconds, len(watched)


def split(count, threads):
    if count <= 0:
        return [None] * threads
    size = math.ceil(count / threads)
    ranges = [(start, min(start + size, count) - 1) for start in range(0, count, size)]
    return ranges + [None] * (threads - len(ranges))


def run_steps(work, corner, image, arguments, counts):
    """Every sweep split into contiguous ranges, one process per thread. Each process
    calibrates on its own first."""
    threads = max(1, min(arguments.threads, max(counts.values())))
    parts = {sweep: split(count, threads) for sweep, count in counts.items()}

    def one(thread):
        command = ["vvp", "-n", str(image), "-sdf-warn", f"+sdf={work / corner / 'reduced.sdf'}",
                   f"+seed={arguments.seed}"]
        name = []
        for sweep, prefix in SWEEPS.items():
            command += [f"+{prefix}from_ps={getattr(arguments, sweep + '_from_ps')}",
                        f"+{prefix}step_ps={getattr(arguments, sweep + '_step_ps')}"]
            part = parts[sweep][thread]
            if part is not None:
                command += [f"+{prefix}first={part[0]}", f"+{prefix}last={part[1]}"]
                name.append(f"{sweep}{part[0]:03d}-{part[1]:03d}")
        log = work / corner / f"steps_{'_'.join(name)}.log"
        run(command, log, arguments.timeout)
        return log

    with ThreadPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(one, range(threads)))


CALIBRATION = ("FRAME_CALIBRATE", "ARRIVALS", "STEP -1", "TIMING -1", "STATUS_CALIBRATE", "STATUS_STEP -1")
STATE_FIELDS = ("capture_ps", "toggle_ps", "load_ps")


def parse_logs(logs):
    """Calibration lines, alike in every process, and the steps of every sweep"""
    calibration = {}
    frame_steps = {}
    status_steps = {}
    faults = []
    for log in logs:
        said = Path(log).read_text().splitlines()
        if "DONE" not in said:
            raise RunError(f"{log} ended without its last line")
        faults += annotation_faults(said)
        found = {}
        order = []
        for line in said:
            words = line.split()
            if not words:
                continue
            key = words[0] if words[0] in ("FRAME_CALIBRATE", "STATUS_CALIBRATE", "ARRIVALS") else \
                " ".join(words[:2])
            if key in CALIBRATION:
                found.setdefault(key, line)
            elif words[0] in ("STEP", "TIMING") and int(words[1]) >= 0:
                index = int(words[1])
                frame_steps.setdefault(index, {}).update(fields_of(line))
                if words[0] == "STEP":
                    order.append(index)
            elif words[0] == "STATUS_STEP":
                fields = fields_of(line)
                status_steps[(fields["window"], int(words[1]))] = fields
        if not {"FRAME_CALIBRATE", "ARRIVALS", "STEP -1"} <= set(found):
            raise RunError(f"{log} shows no frame calibration")
        # The first changes of the snapshot, the toggle and the load depend on the values that the
        # frame sweep left in them.
        for key, line in found.items():
            ours = {name: value for name, value in fields_of(line).items() if name not in STATE_FIELDS}
            theirs = {name: value for name, value in fields_of(calibration.setdefault(key, line)).items()
                      if name not in STATE_FIELDS}
            if ours != theirs:
                raise RunError(f"{log} calibrated differently from the other processes: {line}")
        # each step's record and counts follow from the step before it in the same process
        previous = fields_of(found["STEP -1"])
        for index in order:
            frame_steps[index]["previous"] = previous
            previous = frame_steps[index]
    parsed = {key: fields_of(line) for key, line in calibration.items()}
    parsed["ARRIVALS"] = {key: int(value) for key, value in parsed["ARRIVALS"].items()}
    return parsed, frame_steps, status_steps, faults


def check_frame_step(step, reference_record):
    """Outcome of one sample reset step and the rules it breaks"""
    problems = []
    previous = step["previous"]
    status = int(step["status"], 16)
    after = int(step["status_after"], 16)
    before = int(previous["status_next"], 16)
    records = int(step["records"])
    abandoned = field(status, STATUS_FIELDS, "frames_abandoned") - field(before, STATUS_FIELDS, "frames_abandoned")
    started = field(status, STATUS_FIELDS, "frames_started") - field(before, STATUS_FIELDS, "frames_started")
    if records == 1 and abandoned == 0:
        outcome = "completed"
        record = int(step["record"], 16)
        # An abandon sets the next record's abandoned bit, unless a core reset came between.
        carried = previous.get("outcome") == "abandoned" and previous["status_next"] == previous["status"]
        expected = reference_record | (1 if carried else 0)
        if record != expected:
            problems.append(f"record {record_text(record)}, expected {record_text(expected)}")
    elif records == 0 and abandoned == 1:
        outcome = "abandoned"
    else:
        outcome = "violation"
        problems.append(f"{records} records and frames_abandoned up by {abandoned}")
    step["outcome"] = outcome
    if started != 1:
        problems.append(f"frames_started up by {started}")
    if field(after, STATUS_FIELDS, "frame_active"):
        problems.append("frame_active reads 1 after the reset")
    for name in ("frame_active", "update_pending", "detector_busy", "record_waiting", "fifo_overrun",
                 "frames_lost", "bist_busy", "bist_done", "bist_fail"):
        if field(status, STATUS_FIELDS, name):
            problems.append(f"{name} reads {field(status, STATUS_FIELDS, name)} after the next update")
    if step["active"] != step["expected_active"]:
        problems.append(f"the update after the reset left active {step['active']}, not {step['expected_active']}")
    return outcome, problems


def classify_status(step, loaded):
    """snapshot and reset are the outcomes that the rule allows; none, a snapshot never
    loaded, only when the ready toggle never flipped"""
    status = int(step["status"], 16)
    if status == loaded:
        return "snapshot", []
    if status == 0:
        return "reset", []
    if status == STATUS_ONES:
        if step["toggle_ps"] == "-999999":
            return "none", []
        return "none", ["the ready toggle flipped but the snapshot never loaded"]
    cleared = [name for name in STATUS_FIELDS if field(status, STATUS_FIELDS, name) == 0
               and field(loaded, STATUS_FIELDS, name)]
    kept = [name for name in STATUS_FIELDS if field(status, STATUS_FIELDS, name) == field(loaded, STATUS_FIELDS, name)
            and field(loaded, STATUS_FIELDS, name)]
    return "mixed", [f"status {status_text(status)} (cleared: {', '.join(cleared) or 'none'}; kept: "
                     f"{', '.join(kept) or 'none'})"]


def register_sources(flat, cell, pin):
    """Registers and ports whose outputs reach a pin through combinational cells only"""
    sources = set()
    pending = [flat.cells[cell][1][pin]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        driver = flat.drivers.get(net)
        if driver is None:
            sources.add(net)
            continue
        master, pins = flat.cells[driver[0]]
        if registers(flat, master):
            sources.add(driver[0])
            continue
        pending += [source for name, source in pins.items() if flat.library[master].get(name) == "input"]
    return sorted(sources)


def spans(offsets):
    runs = []
    for offset, index in offsets:
        if runs and index == runs[-1][2] + 1:
            runs[-1][1:] = [offset, index]
        else:
            runs.append([offset, offset, index])
    return ", ".join(f"{first} to {last}" for first, last, _ in runs)


def run_corner(work, corner, arguments, flat, keep, ties, named, clear, models, cut):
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
    # The clear arcs are checked on the core reset's path through the spine's synchronizer
    # and release stage to the frame control. Both have a test mode bypass, which the
    # timer would otherwise take for the shortest path.
    environment = dict(os.environ, CELL_LIBERTY=str(cell_liberty), SRAM_LIBERTY=str(sram_liberty),
                       TOP_NETLIST=str(arguments.top_netlist), LANE_NETLIST=str(arguments.lane_netlist),
                       TOP_SPEF=str(top_spef), LANE_SPEF=str(lane_spef), SDF=str(raw), PATH_DELAY=path_delay,
                       ARRIVAL_PINS=" ".join(f"{named[key]}/CLK" for key, _ in monitors.CLOCKS),
                       RESET_PORT="rst_core_n", RESET_PIN=f"{clear[0]}/{clear[1]}",
                       RESET_FLOP_PIN=f"{named['core_sync']}/Q", RESET_THROUGH=f"{named['core_release']}/Q")
    sta_log = folder / "sta.log"
    sta_seconds = run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                       str(RING / "write_sdf.tcl")], sta_log, arguments.timeout, environment)
    arrivals, reset_arrival, unannotated = parse_sta(sta_log)

    converted = folder / "reduced.sdf"
    counts, _ = sdf.convert(raw, converted, keep, flat.port_bits(), value)
    lines.append(f"SDF: OpenSTA in {sta_seconds:.0f} s, {counts['cell']} cells and {counts['interconnect']} "
                 f"interconnects written; {counts['cell kept']} cells ({counts['iopath kept']} IOPATHs) and "
                 f"{counts['interconnect kept']} interconnects lie in the reduced netlist; {unannotated} drivers "
                 "without extracted parasitics in OpenSTA")
    reduced = folder / "reduced.v"
    moved, dropped = write_timed(flat, keep, ties, converted, reduced, cut)
    lines.append(f"  {moved} interconnect delays moved into the reduced netlist, as a delayed copy of the net at "
                 f"each load pin; {dropped} to output ports{' or rewired pins' if cut else ''} dropped")
    image = compile_bench(folder, "bench", [HERE / "sample_reset_tb.sv", reduced, *models], [], True,
                          work / "bench")

    counts = {}
    for sweep in SWEEPS:
        low, high, step = (getattr(arguments, f"{sweep}_{part}") for part in ("from_ps", "to_ps", "step_ps"))
        counts[sweep] = (high - low) // step + 1 if sweep in arguments.sweeps.split(",") else 0
        if arguments.steps is not None:
            counts[sweep] = min(counts[sweep], arguments.steps)
    logs = run_steps(work, corner, image, arguments, counts)
    calibration, frame_steps, status_steps, faults = parse_logs(logs)
    if faults:
        raise RunError(f"Icarus did not annotate or run cleanly ({len(faults)} messages), first: {faults[0]}")
    lines.append("Icarus annotated every IOPATH of the reduced SDF (no SDF message in the step logs)")

    simulated = calibration["ARRIVALS"]
    checked = []
    for key, _ in monitors.CLOCKS:
        pin = f"{named[key]}/CLK"
        expected = arrivals[pin]
        checked.append(f"{key} {simulated[key]} ps simulated, {expected} ps in STA")
        if abs(simulated[key] - expected) > ARRIVAL_TOLERANCE_PS:
            raise RunError(f"clock arrival at {pin} is {simulated[key]} ps in the simulation and {expected} ps "
                           "in STA: the SDF is not applied as written")
    lines.append("  clock arrival from the block's clock pins: " + "; ".join(checked))

    failing = []
    if counts["frame"]:
        frame_lines, frame_failing = frame_sweep(calibration, frame_steps, counts["frame"])
        lines += frame_lines
        failing += frame_failing
    if counts["load"] or counts["capture"]:
        status_lines, status_failing = status_sweep(calibration, status_steps, counts, reset_arrival)
        lines += status_lines
        failing += status_failing

    lines.append("")
    if failing:
        lines.append(f"Violations ({len(failing)}):")
        for sweep, index, offset, step_problems in failing:
            where = "" if index is None else f" step {index} at {offset} ps"
            lines.append(f"  {sweep}{where}: " + "; ".join(step_problems))
    else:
        lines.append("Violations: none")
    seconds = time.time() - started
    lines.append(f"Wall time {seconds:.0f} s ({arguments.threads} processes for the steps)")
    return lines, failing


def frame_sweep(calibration, steps, count):
    lines = [""]
    frame = calibration["FRAME_CALIBRATE"]
    reference = calibration["STEP -1"]
    record = int(reference["record"], 16)
    problems = []
    if reference["records"] != "1":
        problems.append(f"{reference['records']} records")
    for key, wanted in ZERO_CIR_RECORD.items():
        if field(record, RECORD_FIELDS, key) != wanted:
            problems.append(f"{key} {field(record, RECORD_FIELDS, key)}, not {wanted}")
    group = field(record, RECORD_FIELDS, "group_count")
    presented = int(frame["group_at_detect"])
    if not presented - 8 <= group <= presented + 1:
        problems.append(f"group_count {group}, where group {presented} was presented at the strobe")
    if problems:
        raise RunError("the calibration frame's record is not the zero CIR record: " + "; ".join(problems))
    edge = int(frame["drain_edge"]) - 1
    lines.append(f"Sample reset sweep: sync_detect at core pin edge {frame['detect_edge']} starts a frame of "
                 f"{FRAME_SYMBOLS} symbols, whose last group is popped in cycle c, from pin edge {edge} (E_c) to "
                 f"{edge + 1}; its drain register rises {frame['drain_ps']} ps after pin edge {edge + 1}. "
                 f"The samples are zero, so the CIR is zero and a completed frame's record is known exactly. "
                 f"Calibration record: {record_text(record)}; group {presented} was presented at the strobe.")
    lines.append(f"  Offsets are from E_c at the pin. The synchronizer's first flop takes rst_sample_n at "
                 f"{calibration['ARRIVALS']['seen_first']} ps after each pin edge; E_c-1 and E_c-2 are at "
                 f"-{CORE_PERIOD_PS} and -{2 * CORE_PERIOD_PS} ps. A step passes when the frame either "
                 "completes with exactly that record (abandoned set if the step before abandoned its frame) or "
                 "is abandoned with no record, as E_s requires (abandoned if E_s is E_c or earlier), and when "
                 "the status after the next update shows no frame, no pending update, no busy detector and no "
                 "waiting record, and that update's settings are active.")

    failing = []
    outcomes = {}
    ordinals = {}
    clears = []
    table = ["step  offset_ps  outcome    E_s     edge after the fall  read side cleared after E_s (ps)"]
    for index in range(count):
        step = steps.get(index)
        if step is None or "status" not in step or "fall_ps" not in step:
            raise RunError(f"sample reset step {index} is missing from the output")
        offset = int(step["offset_ps"])
        if int(step["fall_ps"]) != offset:
            raise RunError(f"sample reset step {index} fell at {step['fall_ps']} ps, not {offset} ps")
        outcome, step_problems = check_frame_step(step, record)
        outcomes.setdefault(outcome, []).append((offset, index))
        # E_s, the edge at which the view changes, counted from E_c; its clock arrives and
        # the flop switches within one period.
        seen = int(step["seen_ps"])
        if seen == -999999:
            step_problems.append("the spine's view of the sample reset never changed")
            table.append(f"{index:4d}  {offset:9d}  {outcome:9s}")
        else:
            edge = seen // CORE_PERIOD_PS
            ordinal = edge - (offset // CORE_PERIOD_PS + 1) + 1
            first = int(step["seen_first_ps"])
            if first == -999999 or first // CORE_PERIOD_PS != edge - 1:
                step_problems.append("the view changed other than one edge after the synchronizer's first flop")
            ordinals.setdefault(ordinal, []).append((offset, index))
            wanted = "abandoned" if edge <= 0 else "completed"
            if outcome != "violation" and outcome != wanted:
                step_problems.append(f"the view changed at E_c{edge:+d}, where the frame must be {wanted}")
            cleared = int(step["read_clear_ps"])
            after = cleared - edge * CORE_PERIOD_PS if cleared != -999999 else None
            if after is None:
                step_problems.append("the FIFO read side was never cleared")
            else:
                clears.append(after)
            table.append(f"{index:4d}  {offset:9d}  {outcome:9s}  E_c{edge:+d}  {ordinal:19d}  "
                         f"{'none' if after is None else after:>32}")
        if step_problems:
            failing.append(("sample reset sweep", index, offset, step_problems))
    lines.append("")
    lines += table
    lines.append("")
    for outcome in ("abandoned", "completed", "violation"):
        if outcome in outcomes:
            lines.append(f"  {outcome}: {len(outcomes[outcome])} steps, rst_sample_n falling "
                         f"{spans(outcomes[outcome])} ps from E_c")
    for ordinal in sorted(ordinals):
        lines.append(f"  E_s is rising edge {ordinal} of clk_core at the pin after rst_sample_n falls in "
                     f"{len(ordinals[ordinal])} steps, {spans(ordinals[ordinal])} ps")
    inputs = {int(steps[index]["seen_input_ps"]) for index in range(count)
              if steps[index]["seen_input_ps"] != "-999999"}
    if inputs:
        arrival = calibration["ARRIVALS"]["seen_first"]
        lines.append(f"  rst_sample_n reaches the synchronizer's D pin {min(inputs)} to {max(inputs)} ps after the "
                     f"pin and its clock {arrival} ps after each pin edge, so a fall up to about "
                     f"{arrival - max(inputs)} ps after a pin edge is taken at that edge's arrival. In every step the "
                     "view changed one edge after the synchronizer's first flop, so counted at the synchronizer "
                     "E_s is the second edge after the fall reaches it.")
    if clears:
        lines.append(f"  the FIFO read side's reset falls {min(clears)} to {max(clears)} ps after the pin edge E_s")
    if "abandoned" not in outcomes or "completed" not in outcomes:
        failing.append(("sample reset sweep", None, None, ["the sweep did not see both outcomes (completed and "
                                                            "abandoned)"]))
    return lines, failing


def status_sweep(calibration, steps, counts, reset_arrival):
    lines = [""]
    if "STATUS_CALIBRATE" not in calibration:
        raise RunError("no process calibrated the core reset sweep")
    cal = calibration["STATUS_CALIBRATE"]
    loaded = int(calibration["STATUS_STEP -1"]["status"], 16)
    wrong = [f"{key} {field(loaded, STATUS_FIELDS, key)}" for key in STATUS_FIELDS
             if field(loaded, STATUS_FIELDS, key) != LOADED_STATUS.get(key, 0)]
    if wrong:
        raise RunError(f"the calibration snapshot is not the expected one: {', '.join(wrong)}")
    lines.append(f"Core reset sweep: the snapshot is taken at the core pin edge {cal['capture_edge_ps']} ps after "
                 f"the core clock starts (its flops change {cal['capture_ps']} ps after the start), the ready "
                 f"toggle flips at {cal['toggle_ps']} ps, and the ring loads the snapshot at the clk_ring pin "
                 f"edge {cal['load_edge_ps']} ps (its status flops change at {cal['load_ps']} ps). "
                 f"Snapshot: {status_text(loaded)}. Before each step the ring's status bits are shifted to ones.")
    swept = [step for step in steps.values()]
    clears = {int(step["clear_ps"]) for step in swept}
    if len(clears) != 1:
        raise RunError(f"the core reset reaches the frame control {sorted(clears)} ps after rst_core_n")
    clear = clears.pop()
    lines.append(f"  core reset from the rst_core_n pin to the frame control's reset buffer: {clear} ps simulated, "
                 f"{reset_arrival} ps in STA")
    if abs(clear - reset_arrival) > ARRIVAL_TOLERANCE_PS:
        raise RunError("the core reset path differs from STA: the clear arcs are not applied as written")

    failing = []
    for window, title in (("load", "the ring pin edge of the load"), ("capture", "the core pin edge of the capture")):
        if not counts[window]:
            continue
        kinds = {}
        table = ["step  offset_ps  outcome   toggle_ps   load_ps"]
        for index in range(counts[window]):
            step = steps.get((window, index))
            if step is None:
                raise RunError(f"{window} step {index} is missing from the output")
            offset = int(step["offset_ps"])
            if int(step["fall_ps"]) != offset:
                raise RunError(f"{window} step {index} fell at {step['fall_ps']} ps, not {offset} ps")
            outcome, step_problems = classify_status(step, loaded)
            kinds.setdefault(outcome, []).append((offset, index))
            table.append(f"{index:4d}  {offset:9d}  {outcome:8s}  {step['toggle_ps']:>9s}  {step['load_ps']:>8s}")
            if outcome == "mixed" or step_problems:
                failing.append((f"core reset sweep ({window})", index, offset, step_problems))
        lines.append("")
        lines.append(f"rst_core_n stepped across {title}, offsets from that edge:")
        lines += table
        lines.append("")
        for outcome in ("snapshot", "reset", "none", "mixed"):
            if outcome in kinds:
                lines.append(f"  {outcome}: {len(kinds[outcome])} steps, {spans(kinds[outcome])} ps")
        if window == "capture":
            if not ("none" in kinds and "snapshot" in kinds):
                failing.append(("core reset sweep (capture)", None, None,
                                ["the window did not see both a load and a suppressed load"]))
            elif max(kinds["none"])[0] > min(kinds["snapshot"])[0]:
                failing.append(("core reset sweep (capture)", None, None,
                                ["suppressed and completed loads interleave"]))
            else:
                lines.append(f"  the load completes once rst_core_n falls {min(kinds['snapshot'])[0]} ps or more "
                             f"after the capture edge, {min(kinds['snapshot'])[0] - CORE_PERIOD_PS} ps from the "
                             "edge that follows it")
    return lines, failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-parasitics", type=Path, required=True, help="folder of CORNER.spef")
    parser.add_argument("--lane-parasitics", type=Path, required=True, help="folder of CORNER.spef")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--sweeps", default="frame,load,capture",
                        help="frame: rst_sample_n across the last group; load and capture: rst_core_n across "
                             "the ring edge that loads a status snapshot and the core edge that takes it")
    parser.add_argument("--frame-from-ps", type=int, default=-16000, help="from the core pin edge E_c")
    parser.add_argument("--frame-to-ps", type=int, default=8500)
    parser.add_argument("--frame-step-ps", type=int, default=25)
    parser.add_argument("--load-from-ps", type=int, default=-6000, help="from the ring pin edge of the load")
    parser.add_argument("--load-to-ps", type=int, default=3000)
    parser.add_argument("--load-step-ps", type=int, default=25)
    parser.add_argument("--capture-from-ps", type=int, default=-8500, help="from the core pin edge of the capture")
    parser.add_argument("--capture-to-ps", type=int, default=31000)
    parser.add_argument("--capture-step-ps", type=int, default=50)
    parser.add_argument("--steps", type=int, help="run only the first steps of each sweep")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3000, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=("sample-view", "snapshot-reset"),
                        help="bad input: put back the hazard that the spine's mend removed")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Sample reset across a frame's last group and core reset across a status load, timed netlist run", ""]
    started = time.time()
    passed = False
    try:
        corners = arguments.corners.split(",")
        for corner in corners:
            if corner not in CORNERS:
                raise RunError(f"unknown corner {corner}")
        if set(arguments.sweeps.split(",")) - set(SWEEPS):
            raise RunError(f"unknown sweeps {arguments.sweeps}")
        for path in (arguments.top_netlist, arguments.lane_netlist, CELL_MODELS / "sg13g2_stdcell.v"):
            if not path.is_file():
                raise RunError(f"missing {path}")
        for tool in ("sta", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise RunError(f"{tool} is not installed")
        lines.append(f"top netlist {arguments.top_netlist}, lane netlist {arguments.lane_netlist}")
        lines.append(f"parasitics {arguments.top_parasitics}/CORNER.spef, {arguments.lane_parasitics}/CORNER.spef "
                     "on u_lane0 to u_lane3")
        if arguments.corrupt:
            lines.append(f"BAD INPUT: {arguments.corrupt}")

        models = cell_models(work)
        model_text = "".join(path.read_text() for path in models) + (RING / "sram_stub.v").read_text()
        flat = Flat(arguments.top_netlist.read_text(), arguments.lane_netlist.read_text(), model_text)
        named, vectors = monitors.cells_of([cell for cell, (master, _) in flat.cells.items()
                                            if "/" not in cell and flat.sequential(master)])
        clear = flat.drivers[flat.cells[named["drain"]][1]["RESET_B"]]
        read_reset = flat.drivers[flat.cells[named["read_ready"]][1]["RESET_B"]]
        changed, values, reference_seconds, watched = reference_run(work, flat, named, vectors, clear, read_reset,
                                                                    models, arguments)
        keep, boundary = reduce_block(flat, changed)
        ties = {}
        for net, (cell, pin) in boundary.items():
            if values.get(net) not in ("0", "1"):
                raise RunError(f"{net} from {cell}/{pin} is {values.get(net)} in the reference run")
            ties[net] = values[net]
        cut = corrupt(flat, keep, named, vectors, arguments.corrupt) if arguments.corrupt else set()
        folder = work / "bench"
        folder.mkdir(exist_ok=True)
        monitors.write(folder / "probes.svh", "reduced", named, vectors, clear, read_reset)
        lanes = len([cell for cell in keep if "/" in cell])
        lines.append(f"Reduced netlist: {len(keep)} of {len(flat.cells)} cells, every cell of the top and "
                     f"{lanes} of the lanes' cells, those in the input cones of the top's cells up to the lanes' "
                     f"registers that kept their value. A zero-delay run of the whole block ({reference_seconds:.0f} "
                     f"s) through each kind of step watched {watched} lane register outputs; "
                     f"{len(changed)} lane registers changed, and {len(ties)} nets where the cones stop are tied to "
                     "their values in it. The macros read zero, as a CIR of zero samples holds.")
        lines.append("Icarus ignores timing checks, so a flop takes whatever its D pin holds at its clock edge, "
                     "and no synchronizer goes metastable. The status is read from the spine segment's status "
                     "flops once the snapshot has had time to load, rather than shifted out.")
        snapshot_side = register_sources(flat, vectors["snapshot"][0], "RESET_B")
        core = [source for source in snapshot_side if source == "rst_core_n" or "u_core_re" in source]
        lines.append(f"The status snapshot is cleared from {', '.join(snapshot_side)}; "
                     + ("the core reset reaches it." if core else
                        "the core reset does not reach it, so a core reset at the load edge cannot change what "
                        "the ring loads."))
        versions = [subprocess.run(command, capture_output=True, text=True).stdout.strip().splitlines()[0]
                    for command in (["iverilog", "-V"], ["sta", "-version"])]
        lines.append(f"Tools: {versions[0]}; OpenSTA {versions[1]}")
        lines.append("")

        failing_any = []
        for corner in corners:
            corner_lines, failing = run_corner(work, corner, arguments, flat, keep, ties, named, clear, models, cut)
            lines.extend(corner_lines)
            lines.append("")
            failing_any += failing
        passed = not failing_any
    except Exception as error:
        lines.append(f"ERROR: {type(error).__name__}: {error}")
        passed = False

    lines.append(f"total {time.time() - started:.0f} s")
    lines.append("SAMPLE RESET TIMING PASS" if passed else "SAMPLE RESET TIMING FAIL")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
