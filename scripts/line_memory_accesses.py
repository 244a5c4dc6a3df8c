#!/usr/bin/env python3
"""Line-memory accesses of the workload run against the specification.

The bench's workload (tb/sabf_tb.sv, test=workload) runs on the RTL with tests/line_memory_access_tb.sv,
which prints every clk edge at which a line-memory macro is enabled. From the specification
(doc/spec.rst, Line memory and Streaming): each step of a firing reads word k and then writes word k,
k = 0 to 511, except that a firing opening a group when no group holds data (the first after arming)
writes its contribution alone and reads nothing; a drain pass reads each word and writes nothing; the
three macros hold one word together and see the same access. The idle-power figure rests on the macros being disabled while the core
waits for a marker, so the bench's idle window must hold no access at all.
"""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "--timescale", "1ns/1ps"]
DEPTH = 512
# The workload completes 34 firings (numbers 0 to 33) in groups 0 and 1; firing 0 opens group 0 with
# no group holding data, and after run clears one drain pass streams group 1.
FIRINGS = 34
EMPTY_OPENINGS = 1
DRAINS = 1
ACCESS = re.compile(r"^LMA (\d+) (\S) (\S) (\S) (\d+) (\d+) (\d+)$")


def fail(message):
    print(f"LINE MEMORY ACCESS FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description="Line-memory accesses of the sabf workload run.")
    parser.add_argument("--work", default="build/line_memory_accesses", help="scratch folder")
    parser.add_argument("--design", default="design.json", help="design description")
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    memories = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    memories += [SRAM_MODELS / f"{macro}.v" for macro in design["macros"]]
    for model in memories:
        if not model.exists():
            fail(f"no simulation model {model}")

    print("rtl: building and running the workload")
    run(VERILATOR + ["--top-module", "line_memory_access_tb", "-Mdir", str(work / "rtl"), "-o", "sim"]
        + [str(model) for model in memories] + design["files"] + design["bench"]["files"]
        + ["tests/line_memory_access_tb.sv"], work / "build.log")
    log = run([str(work / "rtl/sim"), "+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}"],
              work / "run.log")
    if "BENCH FAIL" in log or "BENCH PASS" not in log:
        fail(f"the workload run did not pass, see {work / 'run.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M))
    if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
        fail("the workload run printed no idle window")
    idle = (float(figures["idle_start_ns"]) * 1000, float(figures["idle_end_ns"]) * 1000)

    faults = []
    counts = Counter()
    unread_writes = 0
    idle_accesses = 0
    pending = deque()
    next_read = 0
    for line in log.splitlines():
        if not line.startswith("LMA "):
            continue
        match = ACCESS.match(line)
        if not match:
            fail(f"unparsed monitor line: {line}")
        time_ps = int(match.group(1))
        kinds = match.group(2, 3, 4)
        addresses = [int(value) for value in match.group(5, 6, 7)]
        if len(set(kinds)) != 1 or len(set(addresses)) != 1:
            faults.append(f"{time_ps} ps: the macros see {' '.join(kinds)} at {addresses}")
            continue
        kind = kinds[0]
        address = addresses[0]
        if kind not in "rw":
            faults.append(f"{time_ps} ps: access {kind}")
            continue
        counts[kind] += 1
        if idle[0] <= time_ps < idle[1]:
            idle_accesses += 1
        if kind == "r":
            if address != next_read:
                faults.append(f"{time_ps} ps: read of word {address}, word {next_read} expected")
            next_read = (address + 1) % DEPTH
            pending.append(address)
        elif not pending:
            unread_writes += 1
        else:
            # The write of word k follows the read of word k + 1 (one step later), never more.
            if len(pending) > 2:
                faults.append(f"{time_ps} ps: write of word {address} with {len(pending)} reads unwritten")
            read = pending.popleft()
            if address != read:
                faults.append(f"{time_ps} ps: write of word {address}, word {read} was read")

    expected = {"r": DEPTH * (FIRINGS - EMPTY_OPENINGS + DRAINS), "w": DEPTH * FIRINGS,
                "unread": DEPTH * EMPTY_OPENINGS}
    print(f"reads {counts['r']} (expected {expected['r']}), writes {counts['w']} (expected {expected['w']}), "
          f"of them without a read {unread_writes} (expected {expected['unread']}), accesses in the idle window "
          f"{idle_accesses} (expected 0, {idle[0] / 1000:.1f} to {idle[1] / 1000:.1f} ns)")
    for kind, name in (("r", "reads"), ("w", "writes")):
        if counts[kind] != expected[kind]:
            faults.append(f"{counts[kind]} {name}, {expected[kind]} expected")
    if len(pending) != DEPTH * DRAINS:
        faults.append(f"{len(pending)} reads without their write at the end, {DEPTH * DRAINS} (the drain) expected")
    if unread_writes != expected["unread"]:
        faults.append(f"{unread_writes} writes without a read of their word, {expected['unread']} expected")
    if idle_accesses:
        faults.append(f"{idle_accesses} accesses in the idle window")
    if faults:
        for fault in faults[:20]:
            print(fault)
        fail(f"{len(faults)} faults")
    print("LINE MEMORY ACCESS PASS")


if __name__ == "__main__":
    main()
