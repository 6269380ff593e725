"""The project's SRAM model against the kit's model, its start fill and its planted faults"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from functools import partial
from pathlib import Path

HERE = Path(__file__).parent
PROJECT = HERE.parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
KIT_MODEL = [KIT / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", KIT / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
MODEL = PROJECT / "tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
THREADS = 4

VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-j", str(THREADS)]
RANDOM_START = ["+verilator+rand+reset+2", "+verilator+seed+1"]
ZERO_START = ["+verilator+rand+reset+0"]

# planted faults: name, plusarg, start fill, reversed march, expected cell (lane, bank, word, bit)
FAULTS = [
    ("sa0", "0:a_even:sa0:3:7", RANDOM_START, False, (0, "a_even", 3, 7)),
    ("sa1", "1:a_odd:sa1:63:0", RANDOM_START, False, (1, "a_odd", 63, 0)),
    ("tf_rise", "0:b_even:tf_rise:0:63", RANDOM_START, False, (0, "b_even", 0, 63)),
    ("tf_fall", "1:b_odd:tf_fall:40:33", RANDOM_START, False, (1, "b_odd", 40, 33)),
    ("cf_rise0, aggressor above", "1:a_even:cf_rise0:10:20:50", RANDOM_START, False, (1, "a_even", 10, 20)),
    ("cf_rise1, aggressor below", "0:a_odd:cf_rise1:33:1:2", RANDOM_START, False, (0, "a_odd", 33, 1)),
    ("cf_fall0, aggressor below", "1:b_even:cf_fall0:62:48:61", RANDOM_START, False, (1, "b_even", 62, 48)),
    ("cf_fall1, aggressor above", "0:b_odd:cf_fall1:5:30:44", RANDOM_START, False, (0, "b_odd", 5, 30)),
    # With the aggressor's bit starting at 1, element 0 already sets the victim and even the
    # reversed march finds it, so this pair starts from zeros.
    ("cf_fall1, aggressor above, from zeros", "1:b_even:cf_fall1:20:12:45", ZERO_START, False, (1, "b_even", 20, 12)),
    ("cf_fall1, aggressor above, from zeros, elements 1 to 3 reversed", "1:b_even:cf_fall1:20:12:45", ZERO_START, True,
     None),
]


class Failure(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    return status, Path(log).read_text(errors="replace")


def build(command, log, product):
    status, text = run(command, log, 600)
    if status or not product.exists():
        errors = [line for line in text.splitlines() if "error" in line.lower()][:4]
        raise Failure(f"{Path(command[0]).name} failed with status {status}: " + " | ".join(errors))
    return product


def verdict(text, prefix):
    lines = [line for line in text.splitlines() if line.startswith(prefix)]
    return lines[-1] if lines else f"no line starting {prefix!r}"


def project_copy(work):
    """The project's model under another module name, so that the kit's model can sit beside it"""
    text = MODEL.read_text()
    renamed, count = re.subn(rf"^module {MACRO}\b", f"module {MACRO}_project", text, flags=re.MULTILINE)
    if count != 1:
        raise Failure(f"{count} module headers named {MACRO} in {MODEL}")
    copy = work / f"{MACRO}_project.sv"
    copy.write_text(renamed)
    return copy


# lockstep
def lockstep_verilator(work):
    copy = project_copy(work)
    bench = build(VERILATOR + ["-DFUNCTIONAL", "--top-module", "sram_lockstep_tb", "-o", "bench",
                               "--Mdir", str(work / "lockstep_verilator"), *map(str, KIT_MODEL), str(copy),
                               str(HERE / "sram_lockstep_tb.sv")],
                  work / "lockstep_verilator_build.log", work / "lockstep_verilator" / "bench")
    status, text = run([str(bench), *RANDOM_START, "+cycles=1000000"], work / "lockstep_verilator.log", 120)
    line = verdict(text, "SRAM LOCKSTEP")
    if status or not line.startswith("SRAM LOCKSTEP PASS"):
        raise Failure(line)
    return line


def lockstep_icarus(work):
    copy = project_copy(work)
    simulation = work / "lockstep.vvp"
    build(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "sram_lockstep_tb", "-o", str(simulation),
           *map(str, KIT_MODEL), str(copy), str(HERE / "sram_lockstep_tb.sv")],
          work / "lockstep_icarus_build.log", simulation)
    status, text = run(["vvp", "-n", str(simulation)], work / "lockstep_icarus.log", 120)
    line = verdict(text, "SRAM LOCKSTEP")
    if status or not line.startswith("SRAM LOCKSTEP PASS"):
        raise Failure(line)
    return line


def lockstep_planted(work):
    bench = work / "lockstep_verilator" / "bench"
    if not bench.exists():
        raise Failure("no lockstep bench was built")
    status, text = run([str(bench), *RANDOM_START, "+sram_fault0=0:a_even:sa1:5:3"], work / "lockstep_planted.log", 120)
    line = verdict(text, "SRAM LOCKSTEP")
    planted = [line for line in text.splitlines() if line.endswith("planted")]
    if len(planted) != 1 or "u_lane0." not in planted[0]:
        raise Failure(f"the fault was planted {len(planted)} times")
    if status == 0 or "MISMATCH" not in text or not line.startswith("SRAM LOCKSTEP FAIL"):
        raise Failure(f"the planted difference went unseen: status {status}, {line}")
    return f"fails as it must: {line}"


# project model alone
def fault_bench(work):
    bench = build(VERILATOR + ["--x-initial", "unique", "--top-module", "sram_fault_tb", "-o", "bench",
                               "--Mdir", str(work / "fault"), str(MODEL), str(PROJECT / "rtl/common/cir_sram.sv"),
                               str(HERE / "sram_fault_lane.sv"), str(HERE / "sram_fault_tb.sv")],
                  work / "fault_build.log", work / "fault" / "bench")
    return f"built {bench}"


def read_fill(work, name, plusargs):
    bench = work / "fault" / "bench"
    if not bench.exists():
        raise Failure("no fault bench was built")
    status, text = run([str(bench), "+test=fill", *plusargs], work / f"fill_{name}.log", 60)
    words = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["FILL"]:
            words[tuple(fields[1:4])] = int(fields[4], 16)
    if status or len(words) != 512:
        raise Failure(f"the fill run gave {len(words)} words, status {status}")
    return words


def fill_ones(work):
    words = read_fill(work, "ones", ["+verilator+rand+reset+1"])
    other = [word for word, value in words.items() if value != (1 << 64) - 1]
    if other:
        raise Failure(f"{len(other)} of {len(words)} words are not all ones, the first {' '.join(other[0])}")
    return f"all {len(words)} words read all ones"


def fill_random(work):
    first = read_fill(work, "seed1", ["+verilator+rand+reset+2", "+verilator+seed+1"])
    second = read_fill(work, "seed2", ["+verilator+rand+reset+2", "+verilator+seed+2"])
    same = [word for word in first if first[word] == second[word]]
    if same:
        raise Failure(f"{len(same)} of {len(first)} words read the same under seeds 1 and 2")
    filled = [word for word in first if first[word] in (0, (1 << 64) - 1)]
    if filled:
        raise Failure(f"{len(filled)} words read all zeros or all ones under seed 1")
    result = f"all {len(first)} words differ between seeds 1 and 2"
    # Verilator seeds every element of an array alike, so the 64 words of one macro start equal.
    macros = {word[:2] for word in first}
    if all(len({first[word] for word in first if word[:2] == macro}) == 1 for macro in macros):
        result += ", and every word of one macro starts with the same value"
    return result


def march(work, name, plusarg, plusargs, reversed_march, expected):
    bench = work / "fault" / "bench"
    if not bench.exists():
        raise Failure("no fault bench was built")
    command = [str(bench), *plusargs, f"+sram_fault0={plusarg}"]
    if reversed_march:
        command.append("+reversed")
    if expected:
        lane, bank, word, bit = expected
        command += [f"+expect_lane={lane}", f"+expect_bank={bank}", f"+expect_word={word}", f"+expect_bit={bit}"]
    log = work / ("march_" + re.sub(r"\W+", "_", name).strip("_") + ".log")
    status, text = run(command, log, 60)
    lane, bank = plusarg.split(":")[:2]
    planted = [line for line in text.splitlines() if line.endswith("planted")]
    if len(planted) != 1 or f"u_lane{lane}.u_sram_{bank}." not in planted[0]:
        raise Failure(f"the fault was planted {len(planted)} times: {' | '.join(planted)}")
    line = verdict(text, "SRAM MARCH")
    if status or not line.startswith("SRAM MARCH PASS"):
        raise Failure(line)
    cells = [line for line in text.splitlines() if line.startswith("FAILING CELL")]
    return cells[0] if cells else "missed, as expected: no cell failed"


def clean_march(work, plusargs, reversed_march):
    bench = work / "fault" / "bench"
    if not bench.exists():
        raise Failure("no fault bench was built")
    command = [str(bench), *plusargs] + (["+reversed"] if reversed_march else [])
    status, text = run(command, work / f"march_clean{'_reversed' if reversed_march else ''}.log", 60)
    line = verdict(text, "SRAM MARCH")
    if status or line != "SRAM MARCH PASS: no cell failed" or "planted" in text:
        raise Failure(line)
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    work = arguments.out.absolute()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    checks = [
        ("lockstep with the kit's model, Verilator", lambda: lockstep_verilator(work)),
        ("lockstep with the kit's model, Icarus four-state", lambda: lockstep_icarus(work)),
        ("lockstep with sa1 planted in the project's model only", lambda: lockstep_planted(work)),
        ("fault bench build", lambda: fault_bench(work)),
        ("start fill +verilator+rand+reset+1", lambda: fill_ones(work)),
        ("start fill +verilator+rand+reset+2, seeds 1 and 2", lambda: fill_random(work)),
        ("march C-, no fault", lambda: clean_march(work, RANDOM_START, False)),
        ("march C- with elements 1 to 3 reversed, no fault", lambda: clean_march(work, RANDOM_START, True)),
    ]
    for fault in FAULTS:
        checks.append((f"march C-, {fault[0]}", partial(march, work, *fault)))

    missing = [tool for tool in ("verilator", "iverilog", "vvp") if not shutil.which(tool)]
    missing += [str(path) for path in [*KIT_MODEL, MODEL] if not path.exists()]
    failures = 0
    started = time.time()
    for name, check in checks:
        try:
            if missing:
                raise Failure("missing " + ", ".join(missing))
            result = f"PASS  {name}: {check()}"
        except (Failure, OSError) as error:
            failures += 1
            result = f"FAIL  {name}: {error}"
        print(result, flush=True)

    print(f"{len(checks)} checks in {time.time() - started:.0f} s, logs in {work}")
    if failures:
        print(f"SRAM MODEL FAIL: {failures} of {len(checks)} checks failed")
        return 1
    print("SRAM MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
