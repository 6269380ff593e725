"""The bench's include: the netlist's ring flops as vectors, and the monitors of a step"""

import re

from reduce import LANES, identifier

# Synthesis names copy_hold after the output it drives, and copy_delay[0] also
# stands for the lanes' copy strobes.
NAMES = {
    "copy_hold": r"u_spine\.u_ring\.lane_copy_pending\$",
    "copy_strobe": r"u_spine\.u_ring\.copy_delay\[0\]\$",
    "pending_valid": r"u_spine\.u_ring\.pending_valid\$",
    "update_first": r"u_spine\.u_ring\.u_update_sync\.stage1\$",
    "update_level": r"u_spine\.u_ring\.u_update_sync\.q\$",
    "update_last": r"u_spine\.u_ring\.update_last\$",
    "ring_reset": r"u_spine\.u_ring_reset\.stage2\$",
    "ring_reset_reader": r"u_spine\.u_ring_seen_reset\.stage1\$_DFF_PN0_$",
}
VECTORS = {
    "spine_pending": (r"u_spine\.u_ring\.pending\[(\d+)\]\$", 53),
    "spine_active": (r"u_spine\.u_ring\.active\[(\d+)\]\$", 52),
    "spine_segment": (r"u_spine\.u_ring\.segment\[(\d+)\]\$", 108),
}
LANE_VECTORS = {
    "pending": (r"u_code\.pending\[(\d+)\]\$", 254),
    "code": (r"u_code\.code\[(\d+)\]\$", 254),
    "segment": (r"u_code\.segment\[(\d+)\]\$", 254),
}
LANE_NAMES = {
    "load": r"u_code\.load\$",
}

COPY_TASK = """
  task automatic show_copy_%LANE%(input integer step_index, input real origin);
    integer index;
    integer closest;
    integer earlier;
    integer later;
    real first_clock;
    real last_clock;
    real gap;
    real least;
    first_clock = -1.0;
    last_clock = -1.0;
    least = 1.0e9;
    closest = -1;
    earlier = 0;
    later = 0;
    for (index = 0; index < LANE_BITS; index = index + 1) begin
      if (lane%LANE%_clock[index] >= 0.0) begin
        if (first_clock < 0.0 || lane%LANE%_clock[index] < first_clock) first_clock = lane%LANE%_clock[index];
        if (lane%LANE%_clock[index] > last_clock) last_clock = lane%LANE%_clock[index];
        if (lane%LANE%_data[index] >= 0.0) begin
          gap = lane%LANE%_data[index] - lane%LANE%_clock[index];
          if (gap >= 0.0) begin
            later = later + 1;
            if (gap < least) begin
              least = gap;
              closest = index;
            end
          end else begin
            earlier = earlier + 1;
          end
        end
      end
    end
    $display("COPY %0d lane=%LANE% clock_first_ps=%0d clock_last_ps=%0d clear_first_ps=%0d least_gap_ps=%0d flop=%0d changed_before=%0d changed_after=%0d",
             step_index, relative(first_clock, origin), relative(last_clock, origin),
             relative(lane%LANE%_clear, origin), closest < 0 ? -999999 : picoseconds(least), closest, earlier, later);
  endtask"""


def find_one(cells, pattern):
    matches = [cell for cell in cells if re.match(pattern, cell)]
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} cells match {pattern}")
    return matches[0]


def find_vector(cells, pattern, width):
    found = {}
    for cell in cells:
        match = re.match(pattern, cell)
        if match:
            index = int(match.group(1))
            if index in found:
                raise ValueError(f"two cells for bit {index} of {pattern}")
            found[index] = cell
    if sorted(found) != list(range(width)):
        raise ValueError(f"{pattern}: {len(found)} cells, expected bits 0 to {width - 1}")
    return [found[index] for index in range(width)]


def ring_cells(cells):
    """Names of the cells that the bench reads, from the flat cell names"""
    named = {key: find_one(cells, pattern) for key, pattern in NAMES.items()}
    vectors = {key: find_vector(cells, pattern, width) for key, (pattern, width) in VECTORS.items()}
    for lane in range(LANES):
        prefix = re.escape(f"u_lane{lane}/")
        for key, (pattern, width) in LANE_VECTORS.items():
            vectors[f"lane{lane}_{key}"] = find_vector(cells, prefix + pattern, width)
        for key, pattern in LANE_NAMES.items():
            named[f"lane{lane}_{key}"] = find_one(cells, prefix + pattern)
    return named, vectors


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def reference(variant, cell, pin):
    """A hierarchical reference to a cell pin in the flat (reduced) or the hierarchical netlist"""
    if variant == "reduced":
        return f"dut.{identifier(cell)}.{pin}"
    if "/" in cell:
        instance, name = cell.split("/", 1)
        return f"dut.{instance}.{escaped(name)}.{pin}"
    return f"dut.{escaped(cell)}.{pin}"


def calibration_clocks(named, vectors):
    """Clock pins whose arrival the calibration update measures: the spine's ring control
    at E1, and each lane's copy registers"""
    pins = [(key, named[key]) for key in ("update_first", "update_level", "update_last", "copy_hold",
                                          "copy_strobe", "pending_valid")]
    pins.append(("spine_pending", vectors["spine_pending"][0]))
    for lane in range(LANES):
        pins.append((f"lane{lane}_load", named[f"lane{lane}_load"]))
        pins.append((f"lane{lane}_pending", vectors[f"lane{lane}_pending"][0]))
    return pins


def write(path, variant, named, vectors, ring_reset, lane_resets, boundary=None):
    """ring_reset: the (cell, pin) of the spine's synchronized ring reset; lane_resets: per
    lane the (cell, pin) that drives its rst_ring_n pin; boundary: {net: (cell, pin)} shown
    by the reference run."""
    ref = lambda cell, pin: reference(variant, cell, pin)  # noqa: E731
    lines = []

    # ring flops
    for key, cells in vectors.items():
        bits = ", ".join(ref(cell, "Q") for cell in reversed(cells))
        lines.append(f"  wire [{len(cells) - 1}:0] {key} = {{{bits}}};")
    for kind in ("pending", "code", "segment"):
        lines.append(f"  function automatic [LANE_BITS-1:0] lane_{kind}(input integer lane);")
        lines.append("    case (lane)")
        for lane in range(LANES):
            lines.append(f"      {lane}: lane_{kind} = lane{lane}_{kind};")
        lines.append(f"      default: lane_{kind} = {{LANE_BITS{{1'bx}}}};")
        lines.append("    endcase")
        lines.append("  endfunction")
    for key in ("copy_hold", "copy_strobe", "pending_valid"):
        lines.append(f"  wire {key} = {ref(named[key], 'Q')};")
    lines.append(f"  wire ring_reset = {ref(*ring_reset)};")
    lane_reset_bits = ", ".join(ref(cell, pin) for cell, pin in reversed(lane_resets))
    lines.append(f"  wire [LANES-1:0] lane_ring_reset = {{{lane_reset_bits}}};")

    # monitors of one step
    lines.append("""
  reg armed = 1'b0;
  reg tracing = 1'b0;
  reg hold_at_fall;
  reg [LANES-1:0] rise_while_low;
  real synced_fall;
  real copy_hold_rise;
  real copy_strobe_rise;
  real pending_valid_rise;

  function automatic integer picoseconds(input real time_ns);
    if (time_ns < -999.0) begin
      picoseconds = -999999;
    end else if (time_ns >= 0.0) begin
      picoseconds = $rtoi(time_ns * 1000.0 + 0.5);
    end else begin
      picoseconds = -$rtoi(-time_ns * 1000.0 + 0.5);
    end
  endfunction

  function automatic integer relative(input real event_time, input real origin);
    if (event_time < 0.0) begin
      relative = -999999;
    end else begin
      relative = picoseconds(event_time - origin);
    end
  endfunction

  always @(negedge ring_reset) begin
    if (armed && synced_fall < 0.0) begin
      synced_fall = $realtime;
      hold_at_fall = copy_hold;
    end
  end

  always @(posedge copy_hold) if (armed && copy_hold_rise < 0.0) copy_hold_rise = $realtime;
  always @(posedge copy_strobe) if (armed && copy_strobe_rise < 0.0) copy_strobe_rise = $realtime;
  always @(posedge pending_valid) if (armed && pending_valid_rise < 0.0) pending_valid_rise = $realtime;
""")
    for lane in range(LANES):
        lines.append(f"  always @(posedge lane_ring_reset[{lane}]) "
                     f"if (armed && ring_reset !== 1'b1) rise_while_low[{lane}] = 1'b1;")

    # copy edge against the segment clear, per pending flop
    for lane in range(LANES):
        lines.append(f"  real lane{lane}_clock [0:LANE_BITS-1];")
        lines.append(f"  real lane{lane}_data [0:LANE_BITS-1];")
        lines.append(f"  real lane{lane}_clear;")
        for index, cell in enumerate(vectors[f"lane{lane}_pending"]):
            lines.append(f"  always begin wait (armed); @(posedge {ref(cell, 'CLK')}) "
                         f"if (armed) lane{lane}_clock[{index}] = $realtime; end")
            lines.append(f"  always begin wait (armed); @({ref(cell, 'D')}) "
                         f"if (armed) lane{lane}_data[{index}] = $realtime; end")
        for cell in vectors[f"lane{lane}_segment"]:
            lines.append(f"  always begin wait (armed); @(negedge {ref(cell, 'Q')}) "
                         f"if (armed && lane{lane}_clear < 0.0) lane{lane}_clear = $realtime; end")

    # clock arrivals in the calibration update, as the first edge after the core clock
    # starts, modulo the period, since every insertion is below one period
    clocks = calibration_clocks(named, vectors)
    for label, cell in clocks:
        lines.append(f"  real first_{label};")
        lines.append(f"  always begin wait (tracing); @(posedge {ref(cell, 'CLK')}) "
                     f"if (tracing && first_{label} < 0.0) first_{label} = $realtime; end")
    update_first = named["update_first"]
    lines.append(f"""
  real update_data_rise;
  real update_clock_before;
  real update_clock_after;
  always begin
    wait (tracing);
    @(posedge {ref(update_first, 'D')});
    if (tracing && update_data_rise < 0.0) update_data_rise = $realtime;
  end
  always begin
    wait (tracing);
    @(posedge {ref(update_first, 'CLK')});
    if (tracing) begin
      if (update_data_rise < 0.0) begin
        update_clock_before = $realtime;
      end else if (update_clock_after < 0.0) begin
        update_clock_after = $realtime;
      end
    end
  end
""")

    lines.append("""
  task automatic arm_monitors;
    integer index;
    armed = 1'b1;
    tracing = trace_update;
    hold_at_fall = 1'bx;
    rise_while_low = '0;
    synced_fall = -1.0;
    copy_hold_rise = -1.0;
    copy_strobe_rise = -1.0;
    pending_valid_rise = -1.0;
    update_data_rise = -1.0;
    update_clock_before = -1.0;
    update_clock_after = -1.0;""")
    for label, _ in clocks:
        lines.append(f"    first_{label} = -1.0;")
    for lane in range(LANES):
        lines.append(f"    lane{lane}_clear = -1.0;")
        lines.append("    for (index = 0; index < LANE_BITS; index = index + 1) begin")
        lines.append(f"      lane{lane}_clock[index] = -1.0;")
        lines.append(f"      lane{lane}_data[index] = -1.0;")
        lines.append("    end")
    lines.append("  endtask")

    lines.append("""
  task automatic show_timing(input integer step_index, input real origin);
    $display("TIMING %0d fall_ps=%0d synced_fall_ps=%0d hold_at_fall=%b copy_hold_rise_ps=%0d copy_strobe_rise_ps=%0d pending_valid_rise_ps=%0d rise_while_low=%b",
             step_index, relative(fall_time, origin), relative(synced_fall, origin), hold_at_fall,
             relative(copy_hold_rise, origin), relative(copy_strobe_rise, origin),
             relative(pending_valid_rise, origin), rise_while_low);""")
    for lane in range(LANES):
        lines.append(f"    show_copy_{lane}(step_index, origin);")
    lines.append("  endtask")

    # The copy edge of the lanes' pending flops against the first change of their D pins
    # after it, which only the segment clear can make.
    for lane in range(LANES):
        lines.append(COPY_TASK.replace("%LANE%", str(lane)))

    arrival = lambda label: f"arrival(first_{label}, origin)"  # noqa: E731
    control = [label for label, _ in clocks if not label.startswith("lane")]
    lanes = [label for label, _ in clocks if label.startswith("lane")]
    lines.append("""
  integer calibrated_e1_edge;
  integer latest_control_ps;

  function automatic integer arrival(input real event_time, input real origin);
    real since;
    if (event_time < 0.0) begin
      arrival = -999999;
    end else begin
      since = event_time - origin;
      arrival = picoseconds(since - CORE_PERIOD * $floor(since / CORE_PERIOD));
    end
  endfunction

  task automatic show_calibration(input real origin);
    calibrated_e1_edge = copy_hold_rise < 0.0 ? -1 : $rtoi($floor((copy_hold_rise - origin) / CORE_PERIOD));
    latest_control_ps = -999999;""")
    for label in control:
        lines.append(f"    if ({arrival(label)} > latest_control_ps) latest_control_ps = {arrival(label)};")
    fields = " ".join(f"{label}=%0d" for label in control + lanes)
    values = ", ".join(arrival(label) for label in control + lanes)
    lines.append(f"""    $display("CALIBRATE e1_edge=%0d hold_rise_ps=%0d latest_control_ps=%0d update_before_ps=%0d update_after_ps=%0d",
             calibrated_e1_edge, relative(copy_hold_rise, origin + calibrated_e1_edge * CORE_PERIOD),
             latest_control_ps, relative(update_data_rise, update_clock_before),
             relative(update_clock_after, update_data_rise));
    $display("ARRIVALS {fields}", {values});
  endtask""")

    lines.append("\n  task automatic show_boundary(input [8*16-1:0] label);")
    for net, (cell, pin) in sorted((boundary or {}).items()):
        lines.append(f"    $display(\"%0s {net} %b\", label, {ref(cell, pin)});")
    lines.append("  endtask")
    open(path, "w").write("\n".join(lines) + "\n")
