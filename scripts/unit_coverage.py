#!/usr/bin/env python3
"""Line and branch coverage of named RTL modules over every run of the bench.

The bench (design["bench"]) is built with Verilator's line coverage, which counts each block and each
arm of every if, else and case item. Every run that the design description lists then runs on it, and
each must print BENCH PASS. The counts of all runs are added up, and every coverage point that lies in
one of the named modules must have been reached at least once. A module that has no coverage point
in the merged data fails too, since then nothing of it was measured.

The check is meant for modules that the bench must reach in full, such as the output stage, whose
registers each have a function (doc/spec.rst, Block enable).
"""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
VERILATOR = ["verilator", "--binary", "--timing", "--coverage-line", "-j", "4", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--output-split-cfuncs", "500",
             "-MAKEFLAGS", "OPT_FAST=-O0"]
RUN_SECONDS = 900
# A point of Verilator's coverage.dat: C '<key><value>...' <count>, with \x01 before each key and \x02
# between key and value.
POINT = re.compile(r"^C '(.*)' (\d+)$")


def fail(message):
    print(f"UNIT COVERAGE FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def read_points(path):
    points = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("#") or not line.strip():
            continue
        match = POINT.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line[:80]!r}")
        fields = {}
        for item in match.group(1).split("\x01")[1:]:
            key, _, value = item.partition("\x02")
            fields[key] = value
        points[match.group(1)] = (fields, int(match.group(2)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Coverage of named modules over every bench run.")
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--module", action="append", required=True, help="module that must be reached in full")
    parser.add_argument("--work", default="build/checks/unit_coverage", help="scratch folder")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("run_*"):
        old.unlink()
    design = json.loads((ROOT / args.design).read_text())
    memories = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    memories += [SRAM_MODELS / f"{macro}.v" for macro in design["macros"]]
    sources = [str(path) for path in memories] + design["files"] + design["bench"]["files"]
    for source in sources:
        if not (ROOT / source).exists():
            fail(f"{source} missing")
    runs = design["bench"]["plusargs"]
    if not runs:
        fail(f"{args.design} lists no bench run")

    print(f"building {design['bench']['top']} with line coverage")
    status = run(VERILATOR + ["--top-module", design["bench"]["top"], "-Mdir", str(work / "obj"), "-o", "sim"]
                 + sources, work / "build.log")
    if status != 0:
        print("\n".join((work / "build.log").read_text(errors="replace").splitlines()[-15:]))
        fail(f"verilator exited with {status}, see {work / 'build.log'}")

    period = design["clocks"][0]["period_ns"]

    def one_run(index):
        data = work / f"run_{index}.dat"
        log = work / f"run_{index}.log"
        command = [str(work / "obj/sim"), f"+period_ns={period}", f"+verilator+coverage+file+{data}"]
        command += runs[index].split()
        status = run(command, log, timeout=RUN_SECONDS)
        text = log.read_text(errors="replace")
        if status is None:
            return f"run {runs[index]!r}: no end within {RUN_SECONDS} s"
        if status != 0 or "BENCH FAIL" in text or "BENCH PASS" not in text:
            return f"run {runs[index]!r} did not pass (exit {status}), see {log}"
        if not data.exists():
            return f"run {runs[index]!r} wrote no coverage data"
        return None

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        problems = [problem for problem in pool.map(one_run, range(len(runs))) if problem]
    if problems:
        for problem in problems:
            print(problem)
        fail(f"{len(problems)} of {len(runs)} runs did not pass")
    print(f"{len(runs)} runs passed")

    # Counts of each point, added over the runs; a module's instances count as one.
    reached = defaultdict(int)
    where = {}
    for index in range(len(runs)):
        for key, (fields, count) in read_points(work / f"run_{index}.dat").items():
            page = fields.get("page", "")
            module = page.split("/", 1)[1] if "/" in page else ""
            name = (module, fields.get("f", "?"), int(fields.get("l", "0")), fields.get("n", ""),
                    fields.get("o", ""))
            reached[name] += count
            where[name] = fields

    missing = []
    for module in args.module:
        points = sorted(name for name in reached if name[0] == module)
        if not points:
            missing.append(f"{module}: no coverage point in the merged data")
            continue
        unreached = [name for name in points if reached[name] == 0]
        print(f"{module}: {len(points) - len(unreached)} of {len(points)} line and branch points reached")
        for name in unreached:
            missing.append(f"{module}: {Path(name[1]).name} line {name[2]} ({name[4]}) never reached")
    if missing:
        for line in missing:
            print(line)
        fail(f"{len(missing)} points or modules not reached")
    print("UNIT COVERAGE PASS")


if __name__ == "__main__":
    main()
