#!/usr/bin/env python3
"""Setup and hold slack per mode and corner, and the axi_rdata ports' own slack, from sign-off runs.

Reads each run's report.json (figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns) and
its timing/MODE/CORNER/sta.tsv (rows 'slack', 'max' or 'min', ..., slack, endpoint, startpoint), and
prints a reStructuredText list table with one column per run. A missing figure, file or endpoint
stops the script: nothing is left blank. The one exception is hold on axi_rdata in shift mode,
where the shift constraints bound the functional outputs by one shift period and check no hold; it
is printed as "no hold check".

    scripts/slack_table.py 'release 1.0'=build/signoff/release 'eco1-l'=build/signoff/sabf_eco1
"""
import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def port_slack(folder, mode, corner, check, prefix):
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"slack table: no {path}")
    worst = None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == check and fields[5].startswith(prefix):
            value = float(fields[4])
            if worst is None or value < worst:
                worst = value
    return worst


def main():
    runs = []
    for argument in sys.argv[1:]:
        if "=" not in argument:
            sys.exit(f"slack table: give NAME=FOLDER, not {argument}")
        name, folder = argument.split("=", 1)
        report = Path(folder) / "report.json"
        if not report.is_file():
            sys.exit(f"slack table: no {report}")
        runs.append((name, folder, json.loads(report.read_text())["figures"]))
    if not runs:
        sys.exit(__doc__)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                cells = []
                for name, _, figures in runs:
                    if key not in figures:
                        sys.exit(f"slack table: {name} has no figure {key}")
                    cells.append(f"{figures[key]:+.3f} ns")
                rows.append((f"{check}, {mode}, {corner}", cells))
    for mode in MODES:
        for corner in CORNERS:
            for check, kind in (("max", "setup"), ("min", "hold")):
                cells = []
                for name, folder, _ in runs:
                    value = port_slack(folder, mode, corner, check, "axi_rdata[")
                    if value is None:
                        if check == "min" and mode == "shift":
                            cells.append("no hold check")
                            continue
                        sys.exit(f"slack table: {name} has no {kind} slack on axi_rdata in {mode} {corner}")
                    cells.append(f"{value:+.3f} ns")
                rows.append((f"axi_rdata {kind}, {mode}, {corner}", cells))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - slack (sign-off)")
    for name, _, _ in runs:
        print(f"     - {name}")
    for label, cells in rows:
        print(f"   * - {label}")
        for cell in cells:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
