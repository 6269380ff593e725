"""The bench's include for the sample and core reset sweeps: probes, monitors and the
reference run's record of the lanes' registers"""

from probes import find_one, find_vector, reference

NAMES = {
    "drain": r"u_spine\.u_frame\.drain\$",
    "seen_first": r"u_spine\.u_sample_seen_sync\.stage1\$",
    "seen": r"u_spine\.u_sample_seen_sync\.q\$",
    "read_ready": r"u_spine\.(u_fifo\.read_|u_fifo\.|fifo_)ready\$",
    "ready_toggle": r"u_spine\.u_ring\.ready_toggle\$",
    "toggle_last": r"u_spine\.u_ring\.toggle_last\$",
    "core_sync": r"u_spine\.u_core_reset\.stage2\$",
    "core_release": r"u_spine\.u_core_release\.stage\$",
}
VECTORS = {
    "spine_segment": (r"u_spine\.u_ring\.segment\[(\d+)\]\$", 108),
    "spine_active": (r"u_spine\.u_ring\.active\[(\d+)\]\$", 52),
    "snapshot": (r"u_spine\.u_ring\.snapshot\[(\d+)\]\$", 55),
}

# Clock pins whose arrival from the block's clock pin the calibration measures, with
# the clock that drives them
CLOCKS = [
    ("seen_first", "core"),
    ("drain", "core"),
    ("read_ready", "core"),
    ("snapshot", "core"),
    ("toggle_last", "ring"),
    ("status_segment", "ring"),
]


def cells_of(cells):
    """cells: the top's registers"""
    named = {key: find_one(cells, pattern) for key, pattern in NAMES.items()}
    vectors = {key: find_vector(cells, pattern, width) for key, (pattern, width) in VECTORS.items()}
    named["snapshot"] = vectors["snapshot"][0]
    named["status_segment"] = vectors["spine_segment"][53]
    return named, vectors


def write(path, variant, named, vectors, clear, read_reset, watched=()):
    """clear and read_reset: the (cell, pin) that drives the frame control's core reset and
    the FIFO read side's reset; watched: (cell, pin) of every lane register output whose
    changes the reference run records"""
    ref = lambda cell, pin: reference(variant, cell, pin)  # noqa: E731
    lines = []

    for key, cells in vectors.items():
        bits = ", ".join(ref(cell, "Q") for cell in reversed(cells))
        lines.append(f"  wire [{len(cells) - 1}:0] {key} = {{{bits}}};")
    for key in ("drain", "seen_first", "seen", "ready_toggle", "toggle_last"):
        lines.append(f"  wire {key} = {ref(named[key], 'Q')};")

    # first change of each register in a step
    lines.append("""
  reg armed = 1'b0;
  real drain_rise;
  real seen_input_change;
  real seen_first_change;
  real seen_change;
  real read_clear;
  real toggle_flip;
  real load_time;
  real capture_time;
  real core_clear;
  always @(posedge drain) if (armed && drain_rise < 0.0) drain_rise = $realtime;
  always @(seen_first) if (armed && seen_first_change < 0.0) seen_first_change = $realtime;
  always @(seen) if (armed && seen_change < 0.0) seen_change = $realtime;
  always @(ready_toggle) if (armed && toggle_flip < 0.0) toggle_flip = $realtime;
  always @(toggle_last) if (armed && load_time < 0.0) load_time = $realtime;
  always @(snapshot) if (armed && capture_time < 0.0) capture_time = $realtime;""")
    lines.append(f"  always @(negedge {ref(*clear)}) if (armed && core_clear < 0.0) "
                 "core_clear = $realtime;")
    lines.append(f"  always @(negedge {ref(*read_reset)}) if (armed && read_clear < 0.0) "
                 "read_clear = $realtime;")
    lines.append(f"  always @({ref(named['seen_first'], 'D')}) if (armed && seen_input_change < 0.0) "
                 "seen_input_change = $realtime;")

    for key, _ in CLOCKS:
        lines.append(f"  real clock_{key};")
        lines.append(f"  always @(posedge {ref(named[key], 'CLK')}) "
                     f"if (armed && clock_{key} < 0.0) clock_{key} = $realtime;")

    lines.append("""
  task automatic arm_monitors;
    drain_rise = -1.0;
    seen_input_change = -1.0;
    seen_first_change = -1.0;
    seen_change = -1.0;
    read_clear = -1.0;
    toggle_flip = -1.0;
    load_time = -1.0;
    capture_time = -1.0;
    core_clear = -1.0;""")
    for key, _ in CLOCKS:
        lines.append(f"    clock_{key} = -1.0;")
    lines.append("    armed = 1'b1;")
    lines.append("  endtask")
    lines.append("""
  task automatic arm_fall;
    seen_input_change = -1.0;
    seen_first_change = -1.0;
    seen_change = -1.0;
    read_clear = -1.0;
  endtask""")

    fields = " ".join(f"{key}=%0d" for key, _ in CLOCKS)
    values = ", ".join(f"arrival(clock_{key}, {'core_origin' if clock == 'core' else 'RING_RISE'}, "
                       f"{'CORE_PERIOD' if clock == 'core' else 'RING_PERIOD'})" for key, clock in CLOCKS)
    lines.append(f"""
  task automatic show_arrivals(input real core_origin);
    $display("ARRIVALS {fields}", {values});
  endtask""")

    # lane registers in the reference run
    lines.append(f"\n  reg [{max(len(watched), 1) - 1}:0] changed = '0;")
    lines.append("  reg watching = 1'b0;")
    for index, (cell, pin) in enumerate(watched):
        lines.append(f"  always @({ref(cell, pin)}) if (watching) changed[{index}] = 1'b1;")
    lines.append("\n  task automatic show_watched;")
    lines.append("    integer index;")
    lines.append(f"    for (index = 0; index < {len(watched)}; index = index + 1) "
                 "if (changed[index]) $display(\"CHANGED %0d\", index);")
    for index, (cell, pin) in enumerate(watched):
        lines.append(f"    $display(\"VALUE {index} %b\", {ref(cell, pin)});")
    lines.append("  endtask")
    open(path, "w").write("\n".join(lines) + "\n")
