#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from itertools import zip_longest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_LIBERTY = (Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
SCOPE = "power_replay_tb/dut"
WINDOWS = ("full", "idle")
VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "--timescale", "1ns/1ps"]
NET_LINE = re.compile(r"^(\s*\()(\S+) \(T0 \d+\) \(T1 (\d+)\) (\(TZ 0\) \(TX 0\) \(TB 0\)) \(TC (\d+)\)\)$")


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def openroad(step, work, db, log, threads, extra=None):
    env = dict(os.environ, IDLE_POWER_STEP=step, IDLE_POWER_WORK=str(work), IDLE_POWER_DB=str(db),
               NUM_CORES=str(threads), **(extra or {}))
    run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/idle_power.tcl"], log, env=env)


# The simulator's SAIF writer counts a bit that is 1 when the dump opens as one toggle, and gives
# the whole run as the duration. A second dump that closes 1 ps after it opens holds exactly those
# opening toggles, which are taken off, and the duration is cut to the window.
def window_saif(raw, opening, start_ps, out):
    with open(raw) as window_file, open(opening) as opening_file, open(out, "w") as result:
        duration = None
        for line, first in zip_longest(window_file, opening_file):
            if line is None or first is None:
                fail(f"{raw} and {opening} differ in length")
            net = NET_LINE.match(line)
            if net:
                start = NET_LINE.match(first)
                if duration is None:
                    fail(f"{raw} gives no duration before its nets")
                if not start or start.group(2) != net.group(2):
                    fail(f"{raw} and {opening} do not list the same nets")
                high = int(net.group(3))
                toggles = int(net.group(5)) - int(start.group(5))
                if high > duration or toggles < 0:
                    fail(f"{raw}: {net.group(2)} does not fit the window")
                result.write(f"{net.group(1)}{net.group(2)} (T0 {duration - high}) (T1 {high}) {net.group(4)}"
                             f" (TC {toggles}))\n")
                continue
            found = re.match(r"\(DURATION (\d+)\)", line)
            if found:
                duration = int(found.group(1)) - start_ps
                if duration <= 0:
                    fail(f"{raw} ends before its window starts")
                line = f"(DURATION {duration})\n"
            elif line != first:
                fail(f"{raw} and {opening} differ in their structure")
            result.write(line)


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of sabf.")
    parser.add_argument("db", nargs="?", default="build/flow/place.odb", help="OpenROAD database")
    parser.add_argument("--work", default="build/power", help="scratch folder")
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--limit", type=float, default=18.0, help="highest idle share of full load, percent")
    parser.add_argument("--min-annotated", type=float, default=0.95,
                        help="lowest share of pins with simulated activity")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial state")
    args = parser.parse_args()

    started = time.time()
    db = (ROOT / args.db).resolve()
    work = (ROOT / args.work).resolve()
    if not db.exists():
        fail(f"no database {db}")
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    memories = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    memories += [SRAM_MODELS / f"{macro}.v" for macro in design["macros"]]
    for model in memories:
        if not model.exists():
            fail(f"no simulation model {model}")
    memories = [str(model) for model in memories]

    # RTL RUN
    # The workload runs on the RTL with the bench, which prints the windows, and its port traffic
    # is recorded for the gate-level replay. C++ optimization is off because this model runs once.
    print("rtl: building and running the workload")
    run(VERILATOR + ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", "power_record_tb",
                     "-Mdir", str(work / "rtl"), "-o", "sim"]
        + memories + design["files"] + design["bench"]["files"] + ["tests/power_record_tb.sv"],
        work / "rtl_build.log")
    rtl_log = run([str(work / "rtl/sim"), "+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}",
                   f"+record={work / 'workload'}"], work / "rtl_run.log")
    if "BENCH FAIL" in rtl_log or "BENCH PASS" not in rtl_log:
        fail(f"the RTL workload run did not pass, see {work / 'rtl_run.log'}")
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)$", rtl_log, re.M))
    windows = {}
    for window in WINDOWS:
        keys = (f"{window}_start_ns", f"{window}_end_ns")
        if not all(key in found for key in keys):
            fail(f"the RTL workload run printed no {' or '.join(keys)}")
        windows[window] = tuple(float(found[key]) for key in keys)
    for window in WINDOWS:
        print(f"window {window}: {windows[window][0]:.1f} to {windows[window][1]:.1f} ns")

    # GATE-LEVEL MODEL
    # Verilator 5.046 stops in V3Localize when the bench's forks and a traced netlist are one
    # model, and its traces fail on hierarchical blocks, so the netlist is traced under a replay
    # of the recorded traffic instead of under the bench.
    print(f"gates: writing {db.name} as a netlist and building its model")
    openroad("netlist", work, db, work / "netlist.log", threads=4)
    netlist = work / "sabf.v"
    width = re.search(r"^\s*output \[(\d+):0\] line_tdata;", netlist.read_text(), re.M)
    if not width:
        fail(f"{netlist} has no line_tdata output")
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; proc; write_verilog -noattr {cells}"],
        work / "cells.log")
    run(VERILATOR + ["-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--trace-saif",
                     "--x-initial", "unique", "--x-assign", "unique", f"-GLANES={(int(width.group(1)) + 1) // 24}",
                     "--top-module", "power_replay_tb", "-Mdir", str(work / "gates"), "-o", "sim",
                     str(cells), "tests/power_clock_gate.v"] + memories + [str(netlist), "tests/power_replay_tb.sv"],
        work / "gates_build.log")

    # ACTIVITY PER WINDOW
    def replay(name, start_ns, end_ns):
        log = work / f"{name}.replay.log"
        text = run([str(work / "gates/sim"), f"+record={work / 'workload'}", f"+dump_start_ns={start_ns}",
                    f"+dump_end_ns={end_ns}", f"+dump_file={work / name}.raw.saif", "+verilator+rand+reset+2",
                    f"+verilator+seed+{args.seed}"], log)
        end = re.search(r"^POWER REPLAY END \d+ ps: (\d+) clock edges checked, (\d+) mismatches", text, re.M)
        start = re.search(r"^POWER REPLAY START (\d+) ps", text, re.M)
        if not start or not end or "POWER REPLAY FAIL" in text:
            fail(f"the gate-level replay {name} stopped early, see {log}")
        if int(end.group(1)) == 0 or int(end.group(2)) != 0:
            fail(f"the netlist's outputs differ from the RTL run's in {end.group(2)} of {end.group(1)} clock edges,"
                 f" see {log}")
        return int(start.group(1))

    print("gates: replaying the workload for each window")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {}
        for window in WINDOWS:
            start_ns, end_ns = windows[window]
            jobs[window] = pool.submit(replay, window, start_ns, end_ns)
            jobs[window + "_opening"] = pool.submit(replay, window + "_opening", start_ns, start_ns + 0.001)
        starts = {name: job.result() for name, job in jobs.items()}
    for window in WINDOWS:
        if starts[window] != starts[window + "_opening"]:
            fail(f"the {window} window opened at two times")
        window_saif(work / f"{window}.raw.saif", work / f"{window}_opening.raw.saif", starts[window],
                    work / f"{window}.saif")

    # POWER PER WINDOW
    print("power: reading each window's activity into OpenROAD")
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(lambda window: openroad("power", work, db, work / f"{window}.power.log", threads=2,
                                              extra={"IDLE_POWER_WINDOW": window,
                                                     "IDLE_POWER_SAIF": str(work / f"{window}.saif"),
                                                     "IDLE_POWER_SCOPE": SCOPE}), WINDOWS))

    results = {}
    for window in WINDOWS:
        annotation = (work / f"{window}.annotation.txt").read_text()
        counts = dict(re.findall(r"^(vcd|saif|input|unannotated)\s+(\d+)", annotation, re.M))
        annotated = int(counts.get("saif", 0))
        pins = annotated + int(counts.get("unannotated", 0))
        groups = json.loads((work / f"{window}.power.json").read_text())
        total = groups["Total"]["total"] * 1e3
        macros = groups["Macro"]["total"] * 1e3
        results[window] = {"share": annotated / pins if pins else 0.0, "cells": total - macros}
        print(f"{window}: standard cells {total - macros:.3f} mW, macros {macros:.3f} mW, total {total:.3f} mW;"
              f" activity on {annotated} of {pins} pins ({100 * results[window]['share']:.1f}%)")
        for line in (work / f"{window}.macros.txt").read_text().splitlines():
            master, count, watts = line.split()
            print(f"{window}:   {master} x{count} {float(watts) * 1e3:.3f} mW")

    # VERDICT
    problems = []
    for window in WINDOWS:
        if results[window]["share"] < args.min_annotated:
            problems.append(f"{window} window: activity on {100 * results[window]['share']:.1f}% of pins,"
                            f" below {100 * args.min_annotated:.0f}%")
    full = results["full"]["cells"]
    idle = results["idle"]["cells"]
    ratio = 100.0 * idle / full if full > 0.0 else float("inf")
    print(f"idle/full standard-cell power: {idle:.3f} / {full:.3f} mW = {ratio:.1f}% (limit {args.limit:g}%)")
    print(f"run time {time.time() - started:.0f} s")
    if ratio > args.limit:
        problems.append(f"idle standard-cell power is {ratio:.1f}% of full load, above {args.limit:g}%")
    for problem in problems:
        print(f"FAIL idle power: {problem}")
    if problems:
        sys.exit(1)
    print("PASS idle power")


if __name__ == "__main__":
    main()
