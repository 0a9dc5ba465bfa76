#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_tree_table.py : clock tree figures of each revision
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

REVISIONS = {"final": ("Base revision", "base revision"), "eco": ("ECO revision", "ECO revision"),
             "metal": ("Metal revision", "metal revision")}
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
MODE_CLOCKS = {"func": ("core_clk", "ring_clk"), "shift": ("core_clk",), "capture": ("core_clk",)}
GROUPS = ("ungated", "gated", "sram", "sram_west", "sram_east", "port_in", "port_out")
REQUIRED = {
    "core_clk": GROUPS,
    "ring_clk": ("ungated", "port_in", "port_out"),
}
CHECKS = ("setup", "hold")
SPAN_GROUPS = ("ungated", "gated", "sram")
CELL_KINDS = ("buffers", "delays", "gates", "muxes", "other")

# Figures are written to 0.1 ps, so values derived from them may differ by
# rounding.
ROUNDING = 2e-4

NUMBER = r"[-+]?\d+(?:\.\d+)?"
PATTERNS = {
    "title":      re.compile(r"clock tree figures (\S+) (\S+) (\S+)$"),
    "inputs":     re.compile(r"inputs (\S+) (\S+) (\S+)$"),
    "clock":      re.compile(rf"clock (\S+) period ({NUMBER})$"),
    "absent":     re.compile(r"clock (\S+) not defined$"),
    "parasitics": re.compile(r"parasitics unannotated drivers (\d+) clock network (\d+)$"),
    "sram":       re.compile(rf"sram (\S+) (\S+) (west|east|unplaced) ({NUMBER}) levels (\d+)$"),
    "insertion":  re.compile(rf"insertion (\S+) (\S+) (\d+)(?: ({NUMBER}) ({NUMBER}) ({NUMBER}))?$"),
    "levels":     re.compile(rf"levels (\S+) (\S+) (\d+) ({NUMBER}) (\d+)$"),
    "extremes":   re.compile(rf"extremes (\S+) (\S+) earliest (\S+) ({NUMBER}) latest (\S+) ({NUMBER})$"),
    "span":       re.compile(rf"span (\S+) sinks (\d+) earliest (\S+) ({NUMBER}) latest (\S+) ({NUMBER}) "
                             rf"spread ({NUMBER}) (within|OVER) bound ({NUMBER}) "
                             rf"largest ({NUMBER}) (within|OVER) estimate ({NUMBER})$"),
    "network":    re.compile(r"network (\S+) cells (\d+) buffers (\d+) delays (\d+) gates (\d+) muxes (\d+) "
                             r"other (\d+) levels (\d+)$"),
    "skew":       re.compile(rf"skew (setup|hold) (\S+) (\S+) (registers|gates) paths (\d+) (max|min) ({NUMBER}) "
                             rf"crpr ({NUMBER}) launch (\S+) capture (\S+)$"),
    "bounded":    re.compile(r"skew (setup|hold) (\S+) (\S+) bounded paths (\d+)$"),
    "balance":    re.compile(rf"balance (\S+) gated-ungated (?:({NUMBER}) (within|OVER)|n/a -) "
                             rf"west-east (?:({NUMBER}) (within|OVER)|n/a -) bound ({NUMBER})$"),
    "gated_sram": re.compile(rf"gated sram (\S+) pins (\d+) latest (\S+) ({NUMBER}) (within|OVER) estimate ({NUMBER})$"),
    "end":        re.compile(r"end$"),
}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------
# Session outputs
# ---------------------------------------------------------------

def read_session(path, revision, mode, corner):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    session = {"seen": set(), "clocks": {}, "insertion": {}, "levels": {}, "extremes": {}, "skew": [], "bounded": [],
               "balance": {}, "span": {}, "network": {}, "end": False}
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
        elif kind == "clock":
            session["clocks"][fields[0]] = float(fields[1])
        elif kind == "insertion":
            clock, group, sinks = fields[:3]
            values = tuple(float(value) for value in fields[3:]) if fields[3] else None
            if (int(sinks) > 0) != (values is not None):
                raise Unreadable(f"{path}:{number}: sink count and figures disagree")
            session["insertion"][(clock, group)] = (int(sinks), values)
        elif kind == "levels":
            session["levels"][(fields[0], fields[1])] = int(fields[4])
        elif kind == "extremes":
            clock, group, earliest, earliest_time, latest, latest_time = fields
            session["extremes"][(clock, group)] = (earliest, float(earliest_time), latest, float(latest_time))
        elif kind == "span":
            if fields[0] in session["span"]:
                raise Unreadable(f"{path}:{number}: a second span line for {fields[0]}")
            session["span"][fields[0]] = {
                "sinks": int(fields[1]), "earliest": fields[2], "earliest_time": float(fields[3]),
                "latest": fields[4], "latest_time": float(fields[5]), "spread": float(fields[6]),
                "spread_verdict": fields[7], "bound": float(fields[8]), "largest": float(fields[9]),
                "largest_verdict": fields[10], "estimate": float(fields[11])}
        elif kind == "network":
            if fields[0] in session["network"]:
                raise Unreadable(f"{path}:{number}: a second network line for {fields[0]}")
            cells = [int(value) for value in fields[1:7]]
            if cells[0] != sum(cells[1:]):
                raise Unreadable(f"{path}:{number}: {cells[0]} cells, but the kinds add up to {sum(cells[1:])}")
            session["network"][fields[0]] = dict(zip(("cells",) + CELL_KINDS + ("levels",),
                                                     cells + [int(fields[7])]))
        elif kind == "skew":
            session["skew"].append(fields)
        elif kind == "bounded":
            session["bounded"].append(fields)
        elif kind == "balance":
            session["balance"][fields[0]] = fields[1:]
        elif kind == "gated_sram":
            session.setdefault("gated_sram", {})[fields[0]] = fields[1:]
        elif kind == "end":
            session["end"] = True
        session["seen"].add(kind)

    for kind in ("title", "inputs", "parasitics"):
        if kind not in session["seen"]:
            raise Unreadable(f"{path}: no {kind} line")
    if not session["end"]:
        raise Unreadable(f"{path}: no end line, the session stopped early")
    clocks = MODE_CLOCKS[mode]
    if sorted(session["clocks"]) != sorted(clocks):
        raise Unreadable(f"{path}: clocks {sorted(session['clocks'])}, expected {sorted(clocks)}")
    for clock in clocks:
        for group in GROUPS:
            if (clock, group) not in session["insertion"]:
                raise Unreadable(f"{path}: no insertion line for {clock} {group}")
        for group in REQUIRED[clock]:
            if session["insertion"][(clock, group)][0] == 0:
                raise Unreadable(f"{path}: {clock} has no {group} sinks")
        for check in CHECKS:
            extremes = {entry[5] for entry in session["skew"]
                        if entry[:4] == (check, clock, clock, "registers")}
            if extremes != {"max", "min"}:
                raise Unreadable(f"{path}: no {check} skew between {clock} registers")
        if clock not in session["balance"]:
            raise Unreadable(f"{path}: no balance line for {clock}")
        check_extremes(path, session, clock)
        check_span(path, session, clock)
        check_network(path, session, clock)
    return session


def agree(first, second):
    return abs(first - second) <= ROUNDING


def check_extremes(path, session, clock):
    for group in GROUPS:
        sinks, values = session["insertion"][(clock, group)]
        extremes = session["extremes"].get((clock, group))
        if sinks == 0:
            if extremes:
                raise Unreadable(f"{path}: extremes line for {clock} {group}, which has no sinks")
            continue
        if extremes is None:
            raise Unreadable(f"{path}: no extremes line for {clock} {group}")
        if not (agree(extremes[1], values[0]) and agree(extremes[3], values[2])):
            raise Unreadable(f"{path}: extremes of {clock} {group} disagree with its insertion line")


def check_span(path, session, clock):
    span = session["span"].get(clock)
    if span is None:
        raise Unreadable(f"{path}: no span line for {clock}")
    groups = [session["insertion"][(clock, group)] for group in SPAN_GROUPS]
    sinks = sum(count for count, _ in groups)
    if span["sinks"] != sinks:
        raise Unreadable(f"{path}: span of {clock} counts {span['sinks']} sinks, the groups {sinks}")
    earliest = min(values[0] for count, values in groups if count)
    latest = max(values[2] for count, values in groups if count)
    if not (agree(span["earliest_time"], earliest) and agree(span["latest_time"], latest)
            and agree(span["largest"], latest)):
        raise Unreadable(f"{path}: span of {clock} disagrees with its groups' insertion delays")
    if not agree(span["spread"], span["latest_time"] - span["earliest_time"]):
        raise Unreadable(f"{path}: spread of {clock} is not its latest less its earliest arrival")
    for value, limit, verdict in ((span["spread"], span["bound"], span["spread_verdict"]),
                                  (span["largest"], span["estimate"], span["largest_verdict"])):
        if not agree(value, limit) and verdict != ("within" if value <= limit else "OVER"):
            raise Unreadable(f"{path}: span of {clock} says {verdict} for {value:.4f} against {limit:.3f}")


def check_network(path, session, clock):
    network = session["network"].get(clock)
    if network is None:
        raise Unreadable(f"{path}: no network line for {clock}")
    if network["cells"] == 0:
        raise Unreadable(f"{path}: no cells found in the {clock} network")
    levels = max(session["levels"].get((clock, group), 0) for group in GROUPS)
    if network["levels"] != levels:
        raise Unreadable(f"{path}: {clock} network has {network['levels']} levels, its groups {levels}")


# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def insertion_rows(sessions):
    rows = []
    for (mode, corner), session in sessions:
        for clock in MODE_CLOCKS[mode]:
            for group in GROUPS:
                sinks, values = session["insertion"][(clock, group)]
                if values is None:
                    continue
                rows.append([mode, corner, clock, group, str(sinks)] + [f"{value:.3f}" for value in values])
    return rows


def skew_rows(sessions):
    rows = []
    for (mode, corner), session in sessions:
        for check, launch, capture, kind, paths, extreme, skew, crpr, launcher, capturer in session["skew"]:
            rows.append([mode, corner, check, f"{launch} to {capture}", kind, paths, extreme,
                         f"{float(skew):+.3f}", f"{float(crpr):+.3f}", launcher, capturer])
        for check, launch, capture, paths in session["bounded"]:
            rows.append([mode, corner, check, f"{launch} to {capture}", "bounded", paths, "-", "-", "-", "-", "-"])
    return rows


def span_rows(sessions):
    rows = []
    for (mode, corner), session in sessions:
        for clock in MODE_CLOCKS[mode]:
            span = session["span"][clock]
            rows.append([mode, corner, clock, str(span["sinks"]), f"{span['earliest_time']:.3f}",
                         f"{span['latest_time']:.3f}", f"{span['spread']:.3f}", f"{span['bound']:.3f}",
                         span["spread_verdict"], f"{span['largest']:.3f}", f"{span['estimate']:.3f}",
                         span["largest_verdict"]])
    return rows


def extreme_rows(sessions):
    rows = []
    for (mode, corner), session in sessions:
        for clock in MODE_CLOCKS[mode]:
            span = session["span"][clock]
            rows.append([mode, corner, clock, "all", span["earliest"], f"{span['earliest_time']:.3f}",
                         span["latest"], f"{span['latest_time']:.3f}"])
            for group in GROUPS:
                if (clock, group) not in session["extremes"]:
                    continue
                earliest, earliest_time, latest, latest_time = session["extremes"][(clock, group)]
                rows.append([mode, corner, clock, group, earliest, f"{earliest_time:.3f}", latest,
                             f"{latest_time:.3f}"])
    return rows


def network_rows(sessions):
    rows = []
    for (mode, corner), session in sessions:
        for clock in MODE_CLOCKS[mode]:
            network = session["network"][clock]
            rows.append([mode, corner, clock] + [str(network[kind]) for kind in ("cells",) + CELL_KINDS + ("levels",)])
    return rows


def balance_rows(sessions):
    rows = []
    for (mode, corner), session in sessions:
        for clock in MODE_CLOCKS[mode]:
            gated, gated_verdict, sides, sides_verdict, bound = session["balance"][clock]
            rows.append([mode, corner, clock,
                         f"{float(gated):+.3f}" if gated else "n/a", gated_verdict or "-",
                         f"{float(sides):+.3f}" if sides else "n/a", sides_verdict or "-", f"{float(bound):.3f}"])
    return rows


def document(results):
    lines = [
        ".. " + "-" * 63,
        ".. clock_tree.rst : clock tree figures of each revision",
        ".. " + "-" * 63,
        ".. Generated by scripts/clock_tree_table.py (make clock-tree); not edited.",
        "",
        "Clock tree figures",
        "==================",
        "",
        "The figures are measured on the routed database of each revision with the",
        "extracted parasitics of one corner a session: ss_100C_1v60 with the",
        "max-RC parasitics (slow) and ff_n40C_1v95 (fast), with the SRAM's typical",
        "view at both. Insertion delay is the rising clock arrival at a sink,",
        "midway between its early and late arrival, in ns. In shift and capture",
        "mode ring_clk is not defined and the ring domain is clocked from core_clk",
        "through the test clock mux.",
        "",
        "The sink groups are listed below.",
        "",
    ]
    lines += simple_table(["Group", "Sinks"], [
        ["ungated", "flops whose clock passes no clock gate"],
        ["gated", "flops behind a butterfly or converter clock gate"],
        ["sram", "clk0 and clk1 of the ten SRAM macros"],
        ["sram_west", "SRAM clock pins west of the core's centre line"],
        ["sram_east", "SRAM clock pins east of the core's centre line"],
        ["port_in", "flops that capture from a data input"],
        ["port_out", "flops that launch to an output"],
    ])
    lines += [
        "",
        "Skew is the capture clock latency less the launch clock latency on the",
        "worst path to each timed endpoint, derated as the check uses it, before",
        "the clock reconvergence pessimism credit (CRPR) listed beside it. The",
        "largest and smallest values are given for each check and clock pair,",
        "for register endpoints and for the clock gates' enable checks apart.",
        "Crossings bounded by set_max_delay are timed without clock latency, so",
        "only their path count is given. The balance table compares the gated",
        "with the ungated flops' mean and the west with the east SRAM clock pins'",
        "mean against the tree's skew bound.",
        "",
        "The span of a clock runs from its earliest to its latest sink over every",
        "flop clock pin, gated and ungated, and every SRAM clock pin. Its spread",
        "is held to the tree's skew bound and its latest arrival, the largest",
        "insertion delay, to the estimate that the distribution was planned for.",
        "Both targets apply to core_clk in func mode at the slow corner. The",
        "verdicts of the other rows are given for comparison, and no verdict",
        "stops the table. The extremes table names the earliest and latest sink",
        "of the span and of each group. The network of a clock holds the cells",
        "whose output carries it, counted by kind as listed below, and its",
        "levels are the most cells on the path from the clock port to a sink.",
        "",
    ]
    lines += simple_table(["Kind", "Cells"], [
        ["buffers", "clock buffers and inverters (clkbuf, clkinv)"],
        ["delays", "clock delay cells (clkdlybuf)"],
        ["gates", "integrated clock gates (dlclkp, sdlclkp)"],
        ["muxes", "the test clock mux (mux2)"],
        ["other", "any other cell"],
    ])
    lines += [""]
    for number, (revision, sessions) in enumerate(results, 1):
        heading, name = REVISIONS[revision]
        title = f"{number} {heading} ({revision})"
        lines += [title, "-" * len(title), ""]
        lines += [f"The insertion delays of the {name}, in ns, are listed below.", ""]
        lines += simple_table(["Mode", "Corner", "Clock", "Group", "Sinks", "Min", "Mean", "Max"],
                              insertion_rows(sessions))
        lines += ["", f"The skews of the {name}, in ns, are listed below.", ""]
        lines += simple_table(["Mode", "Corner", "Check", "Clocks", "Endpoints", "Paths", "Extreme", "Skew",
                               "CRPR", "Launch", "Capture"], skew_rows(sessions))
        lines += ["", f"The balance of the {name}, in ns, is listed below.", ""]
        lines += simple_table(["Mode", "Corner", "Clock", "Gated - ungated", "Verdict", "West - east",
                               "Verdict", "Bound"], balance_rows(sessions))
        lines += ["", f"The span of each clock of the {name}, in ns, is listed below.", ""]
        lines += simple_table(["Mode", "Corner", "Clock", "Sinks", "Earliest", "Latest", "Spread", "Bound",
                               "Verdict", "Largest", "Estimate", "Verdict"], span_rows(sessions))
        lines += ["", f"The earliest and latest sinks of the {name}, in ns, are listed below.", ""]
        lines += simple_table(["Mode", "Corner", "Clock", "Group", "Earliest sink", "Arrival", "Latest sink",
                               "Arrival"], extreme_rows(sessions))
        lines += ["", f"The clock networks of the {name} are listed below.", ""]
        lines += simple_table(["Mode", "Corner", "Clock", "Cells", "Buffers", "Delays", "Gates", "Muxes",
                               "Other", "Levels"], network_rows(sessions))
        lines.append("")
    return "\n".join(lines)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Gather the clock tree sessions into one table.")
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
    arguments.out.write_text(document(results))
    for revision, sessions in results:
        for (mode, corner), session in sessions:
            for clock, row in zip(MODE_CLOCKS[mode], balance_rows([((mode, corner), session)])):
                print(f"clock tree {revision} {' '.join(row[:3])}: gated - ungated {row[3]} {row[4]}, "
                      f"west - east {row[5]} {row[6]}, bound {row[7]} ns")
                span = session["span"][clock]
                print(f"clock tree {revision} {mode} {corner} {clock}: spread {span['spread']:.3f} ns "
                      f"{span['spread_verdict']} the bound of {span['bound']:.3f} ns, largest insertion "
                      f"{span['largest']:.3f} ns {span['largest_verdict']} the estimate of {span['estimate']:.3f} ns")
    print(f"clock tree: {arguments.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
