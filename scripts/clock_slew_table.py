#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_slew_table.py : clock slew sessions gathered into one table
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

REVISIONS = {"final": "Base revision", "eco": "ECO revision", "metal": "Metal revision"}
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
MODE_CLOCKS = {"func": ("core_clk", "ring_clk"), "shift": ("core_clk",), "capture": ("core_clk",)}
KINDS = ("port", "buffer_in", "buffer_out", "inverter_in", "inverter_out", "gate_in", "gate_out",
         "mux_in", "mux_out", "flop", "sram", "diode", "other")

NUMBER = r"\d+(?:\.\d+)?"
PATTERNS = {
    "title":      re.compile(r"clock slew (\S+) (\S+) (\S+)$"),
    "inputs":     re.compile(r"inputs (\S+) (\S+) (\S+)$"),
    "limit":      re.compile(rf"limit (\S+) rise ({NUMBER}) fall ({NUMBER})$"),
    "parasitics": re.compile(r"parasitics unannotated drivers (\d+) clock network (\d+) open outputs (\d+)$"),
    "pins":       re.compile(rf"pins (\S+) (\d+) worst ({NUMBER}) over (\d+)$"),
    "total":      re.compile(r"pins total (\d+)$"),
    "worst":      re.compile(rf"worst (\S+) (\S+) (rise|fall) ({NUMBER}) limit ({NUMBER})$"),
    "over":       re.compile(rf"over (\S+) (\S+) (rise|fall) ({NUMBER}) limit ({NUMBER})$"),
    "result":     re.compile(r"result (\d+) over$"),
    "end":        re.compile(r"end$"),
}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------
# Session reports
# ---------------------------------------------------------------

def read_session(path, revision, mode, corner):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    session = {"seen": set(), "limits": {}, "pins": {}, "over": [], "end": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise Unreadable(f"{path}:{number}: cannot parse '{line}'")
        if session["end"]:
            raise Unreadable(f"{path}:{number}: text after the end line")
        fields = match.groups()
        if kind == "title" and fields != (revision, mode, corner):
            raise Unreadable(f"{path}: holds {' '.join(fields)}, not {revision} {mode} {corner}")
        elif kind == "limit":
            session["limits"][fields[0]] = (float(fields[1]), float(fields[2]))
        elif kind == "parasitics" and int(fields[1]):
            raise Unreadable(f"{path}: {fields[1]} clock network drivers without parasitics")
        elif kind == "pins":
            session["pins"][fields[0]] = (int(fields[1]), float(fields[2]), int(fields[3]))
        elif kind == "total":
            session["total"] = int(fields[0])
        elif kind == "worst":
            session["worst"] = (fields[0], fields[1], fields[2], float(fields[3]), float(fields[4]))
        elif kind == "over":
            session["over"].append(fields)
        elif kind == "result":
            session["result"] = int(fields[0])
        elif kind == "end":
            session["end"] = True
        session["seen"].add(kind)

    for kind in ("title", "inputs", "limit", "parasitics", "pins", "total", "worst", "result"):
        if kind not in session["seen"]:
            raise Unreadable(f"{path}: no {kind} line")
    if not session["end"]:
        raise Unreadable(f"{path}: no end line, the session stopped early")
    if sorted(session["limits"]) != sorted(MODE_CLOCKS[mode]):
        raise Unreadable(f"{path}: limits for {sorted(session['limits'])}, expected {sorted(MODE_CLOCKS[mode])}")
    if sorted(session["pins"]) != sorted(KINDS):
        raise Unreadable(f"{path}: pin kinds {sorted(session['pins'])}, expected {sorted(KINDS)}")
    if sum(count for count, _, _ in session["pins"].values()) != session["total"]:
        raise Unreadable(f"{path}: pin counts by kind do not add up to the total")
    over = sum(count for _, _, count in session["pins"].values())
    if not over == len(session["over"]) == session["result"]:
        raise Unreadable(f"{path}: over-limit counts disagree ({over} by kind, {len(session['over'])} listed, "
                         f"{session['result']} in the result)")
    return session


# ---------------------------------------------------------------
# Document
# ---------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def limit_text(session):
    values = sorted({value for pair in session["limits"].values() for value in pair})
    return " / ".join(f"{value:.3f}" for value in values)


def summary_rows(sessions):
    rows = []
    for (mode, corner), session in sessions:
        pin, kind, edge, slew, limit = session["worst"]
        rows.append([mode, corner, limit_text(session), str(session["total"]), f"{slew:.3f}", edge, kind, pin,
                     str(session["result"])])
    return rows


def kind_rows(sessions):
    rows = []
    for kind in KINDS:
        counts = {session["pins"][kind][0] for _, session in sessions}
        if counts == {0}:
            continue
        row = [kind, "/".join(str(count) for count in sorted(counts))]
        for _, session in sessions:
            count, worst, over = session["pins"][kind]
            row.append(f"{worst:.3f} ({over})" if count else "-")
        rows.append(row)
    return rows


def document(results, generator):
    lines = [
        ".. " + "-" * 63,
        ".. clock_slew.rst : clock slew of each revision",
        ".. " + "-" * 63,
        f".. Generated by {generator} from the clock slew sessions; not edited by hand.",
        "",
        "Clock slew",
        "==========",
        "",
        "Every pin of the clock network is held to the clock-path transition limit",
        "of the mode's constraints. The slew is measured on the routed database of",
        "each revision with the extracted parasitics of one corner a session:",
        "ss_100C_1v60 with the slow parasitics and ff_n40C_1v95 with the fast ones.",
        "The larger of the rising and falling slew at each pin is compared with the",
        "limit of its clock for that edge. The network holds the clock ports, the",
        "clock buffers' and inverters' inputs and outputs, the clock gates, the test",
        "clock mux, the antenna diodes on clock nets and every flop and SRAM clock",
        "pin. Slews and limits are in ns.",
        "",
    ]
    for number, (revision, sessions) in enumerate(results, 1):
        title = f"{number} {REVISIONS[revision]} ({revision})"
        lines += [title, "-" * len(title), ""]
        lines += [f"The worst slew of each session of the {revision} revision, and the number of pins",
                  "over the limit, are listed below.", ""]
        lines += simple_table(["Mode", "Corner", "Limit", "Pins", "Worst", "Edge", "Kind", "Pin", "Over"],
                              summary_rows(sessions))
        lines += ["", "The worst slew by kind of pin, with the number over the limit in parentheses,",
                  "is listed below.", ""]
        lines += simple_table(["Kind", "Pins"] + [f"{mode} {corner}" for (mode, corner), _ in sessions],
                              kind_rows(sessions))
        lines.append("")
    return "\n".join(lines)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gather the clock slew sessions into one table.")
    parser.add_argument("--sessions", required=True, type=Path, help="folder of REV_MODE_CORNER.txt")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--revisions", nargs="+", choices=REVISIONS, default=["final", "eco"])
    arguments = parser.parse_args()

    results = []
    problems = []
    for revision in arguments.revisions:
        sessions = []
        for mode in MODES:
            for corner in CORNERS:
                path = arguments.sessions / f"{revision}_{mode}_{corner}.txt"
                try:
                    sessions.append(((mode, corner), read_session(path, revision, mode, corner)))
                except Unreadable as problem:
                    problems.append(str(problem))
        results.append((revision, sessions))
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        arguments.out.unlink(missing_ok=True)
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(document(results, "scripts/clock_slew_table.py (make clock-slew)"))
    print(f"clock slew: {arguments.out} written")

    # The table is written either way, and the limit decides the exit.
    status = 0
    for revision, sessions in results:
        for (mode, corner), session in sessions:
            pin, kind, edge, slew, limit = session["worst"]
            print(f"clock slew {revision} {mode} {corner}: worst {slew:.3f} ns {edge} at {pin}, "
                  f"{session['result']} of {session['total']} pins over {limit_text(session)} ns")
            if session["result"]:
                print(f"FAIL {revision} {mode} {corner}: {session['result']} clock network pins over "
                      f"the clock-path limit of {limit_text(session)} ns")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
