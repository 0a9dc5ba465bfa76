#!/usr/bin/env python3
# ---------------------------------------------------------------
# level_comparison.py : revisions of two levels side by side
# ---------------------------------------------------------------
"""Write one reStructuredText table that sets revisions side by side from
their own sign-off and routed reports: cells, cell area and utilization
with scan, setup by path family and per mode, hold per mode, clock span
and insertion, clock and total power and IR drop. Then the worst setup
paths of each revision's sign-off report in func mode at ss_100C_1v60.

Each --revision names the revision and five files:
  REPORT    the sign-off's report.json of the revision
  CLOCK     the clock tree figures of its routed database, func, slow
            (build/clock_tree/*_func_slow.txt)
  FAMILIES  its routed path family report (path_families.txt)
  SETUP     the sign-off's setup report, func, ss_100C_1v60
  FLOORPLAN the floorplan check's log of its level

Every figure must be found in every file: a missing file, key or line
stops the table with FAIL and status 1.

Usage: level_comparison.py --revision NAME REPORT CLOCK FAMILIES SETUP FLOORPLAN
                           [--revision ...] --paths N --out FILE
"""

import argparse
import json
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


MODES = ("func", "shift", "capture")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def figure(report, path, key):
    if key not in report["figures"]:
        raise Unreadable(f"{path}: no figure {key}")
    return float(report["figures"][key])


def read_signoff(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    if "figures" not in report or "verdict" not in report:
        raise Unreadable(f"{path}: no figures or verdict")
    values = {"verdict": report["verdict"], "name": report.get("name", "?")}
    for key in ("synth_cells", "placed_cells", "cell_area_um2", "utilisation_pct", "period_core_clk_ns",
                "power_mw", "clock_power_mw", "ir_drop_pct", "clock_skew_ns"):
        values[key] = figure(report, path, key)
    for mode in MODES:
        values[f"setup_{mode}"] = figure(report, path, f"setup_slack_{mode}_{SLOW}_ns")
        values[f"hold_{mode}"] = figure(report, path, f"hold_slack_{mode}_{FAST}_ns")
    return values


SPAN = re.compile(r"^span core_clk sinks (\d+) earliest \S+ ([0-9.]+) latest \S+ ([0-9.]+) "
                  r"spread ([0-9.]+) within bound ([0-9.]+) largest ([0-9.]+) within estimate ([0-9.]+)$")


def read_clock(path):
    text = read_text(path)
    header = text.splitlines()[0] if text else ""
    if not header.startswith("clock tree figures ") or " func slow" not in header:
        raise Unreadable(f"{path}: not a clock tree figure file of func mode at the slow corner")
    matches = [SPAN.match(line) for line in text.splitlines() if line.startswith("span core_clk ")]
    if len(matches) != 1 or matches[0] is None:
        raise Unreadable(f"{path}: no single readable core_clk span line")
    match = matches[0]
    networks = [re.match(r"network core_clk cells \d+ buffers \d+ delays \d+ gates (\d+) ", line)
                for line in text.splitlines() if line.startswith("network core_clk ")]
    if len(networks) != 1 or networks[0] is None:
        raise Unreadable(f"{path}: no single readable core_clk network line")
    return {"sinks": int(match.group(1)), "earliest": float(match.group(2)), "latest": float(match.group(3)),
            "span": float(match.group(4)), "insertion": float(match.group(6)), "gates": int(networks[0].group(1))}


def read_families(path):
    clock = None
    families = {}
    area = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 4:
                clock = float(fields[2])
            elif fields[0] == "family" and len(fields) == 11:
                families.setdefault(fields[1], (fields[2], float(fields[3]), int(fields[4])))
            elif fields[0] == "area" and len(fields) == 4:
                area[fields[1]] = float(fields[3])
            elif fields[0] == "unit" and len(fields) == 4:
                continue
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}: {line!r}")
    if clock is None or not families or "netlist" not in area or "core" not in area or "macros" not in area:
        raise Unreadable(f"{path}: no clock, family or area lines")
    return {"period": clock, "families": families, "area": area}


def read_floorplan(path):
    found = re.findall(r"^utilization ([0-9.]+)% at the floorplan$", read_text(path), re.M)
    if len(found) != 1:
        raise Unreadable(f"{path}: no single utilization line")
    return float(found[0])


def read_setup_paths(path):
    paths = []
    start = end = group = None
    for line in read_text(path).splitlines():
        if line.startswith("Startpoint: "):
            start, end, group = line.split()[1], None, None
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.startswith("Path Group: "):
            group = line.split()[2]
        elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if start is None or end is None or group is None:
                raise Unreadable(f"{path}: a slack line without its start, end or group")
            paths.append((float(line.split()[0]), group, start, end))
            start = end = group = None
    if not paths:
        raise Unreadable(f"{path}: no path")
    return sorted(paths)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--revision", nargs=6, action="append", required=True,
                        metavar=("NAME", "REPORT", "CLOCK", "FAMILIES", "SETUP", "FLOORPLAN"))
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    revisions = []
    try:
        for name, report, clock, families, setup, floorplan in arguments.revision:
            signoff = read_signoff(report)
            if signoff["name"] != name:
                raise Unreadable(f"{report}: the report is of {signoff['name']}, not {name}")
            revision = {"name": name, "signoff": signoff, "clock": read_clock(clock),
                        "families": read_families(families), "setup_paths": read_setup_paths(setup),
                        "floorplan": read_floorplan(floorplan)}
            if abs(revision["families"]["period"] - signoff["period_core_clk_ns"]) > 0.0005:
                raise Unreadable(f"{families}: timed at {revision['families']['period']} ns, the sign-off at "
                                 f"{signoff['period_core_clk_ns']} ns")
            revisions.append(revision)
        order = list(revisions[0]["families"]["families"])
        for revision in revisions[1:]:
            if list(revision["families"]["families"]) != order:
                raise Unreadable(f"{revision['name']}: another list of path families")
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    names = [revision["name"] for revision in revisions]
    rows = []

    def row(label, values):
        rows.append([label] + list(values))

    def each(function):
        return [function(revision) for revision in revisions]

    row("Verdict", each(lambda r: f"SIGNOFF {r['signoff']['verdict']}"))
    row("core_clk period (ns)", each(lambda r: f"{r['signoff']['period_core_clk_ns']:.3f}"))
    row("Synthesized cells", each(lambda r: f"{r['signoff']['synth_cells']:,.0f}"))
    row("Placed cells, routed", each(lambda r: f"{r['signoff']['placed_cells']:,.0f}"))
    row("Cell area with scan, floorplan (um2)", each(lambda r: f"{r['families']['area']['netlist']:,.0f}"))
    row("Utilization, floorplan", each(lambda r: f"{r['floorplan']:.2f}%"))
    row("Cell area, routed (um2)", each(lambda r: f"{r['signoff']['cell_area_um2']:,.0f}"))
    row("Utilization, routed", each(lambda r: f"{r['signoff']['utilisation_pct']:.2f}%"))
    for key in order:
        title = revisions[0]["families"]["families"][key][0]
        row(f"Setup, {title}", each(lambda r: f"{r['families']['families'][key][1]:.3f}"))
    for mode in MODES:
        row(f"Setup, {mode}, {SLOW} (ns)", each(lambda r: f"{r['signoff'][f'setup_{mode}']:.3f}"))
    for mode in MODES:
        row(f"Hold, {mode}, {FAST} (ns)", each(lambda r: f"{r['signoff'][f'hold_{mode}']:.3f}"))
    row("Clock span, func, ss (ns)", each(lambda r: f"{r['clock']['span']:.4f}"))
    row("Earliest and latest sink (ns)", each(lambda r: f"{r['clock']['earliest']:.3f} to {r['clock']['latest']:.3f}"))
    row("Largest insertion delay (ns)", each(lambda r: f"{r['clock']['insertion']:.3f}"))
    row("Clock gates on core_clk", each(lambda r: f"{r['clock']['gates']}"))
    row("Sign-off clock skew (ns)", each(lambda r: f"{r['signoff']['clock_skew_ns']:.3f}"))
    row("Clock tree power (mW)", each(lambda r: f"{r['signoff']['clock_power_mw']:.2f}"))
    row("Total power, tt_025C_1v80 (mW)", each(lambda r: f"{r['signoff']['power_mw']:.2f}"))
    row("Static IR drop, worst rail", each(lambda r: f"{r['signoff']['ir_drop_pct']:.2f}%"))

    lines = [".. Generated by scripts/level_comparison.py; not edited.", ""]
    lines += table(["Figure"] + names, rows)
    lines.append("")
    lines.append(f"Path family slacks are in ns at {SLOW} on each revision's routed database with the")
    lines.append("flow's extracted parasitics; every other figure is the sign-off's or the clock tree report's.")
    for revision in revisions:
        lines += ["", f"Worst setup paths of {revision['name']}, func, {SLOW}, sign-off:", ""]
        paths = [[f"{slack:.3f}", group, start, end]
                 for slack, group, start, end in revision["setup_paths"][:arguments.paths]]
        lines += table(["Slack (ns)", "Group", "Startpoint", "Endpoint"], paths)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"level comparison of {', '.join(names)} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
