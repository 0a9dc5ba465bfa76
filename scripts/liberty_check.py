#!/usr/bin/env python3
# ---------------------------------------------------------------
# liberty_check.py : Liberty view figures against flat timing
# ---------------------------------------------------------------

import argparse
import pathlib
import sys

# The view's tables are interpolated between three to seven breakpoints an
# axis, and its one-instance wrapper has no wire on the port nets, so its
# figures stray a few ps from the flat ones. 20 ps is 0.15% of the ECO's
# 13.333 ns period.
TOLERANCE_NS = 0.020

ARC_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "clock_to_output_max": "clock to output, max",
    "clock_to_output_min": "clock to output, min",
}


def read_figures(path, problems):
    figures = {}
    lines = [line for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    if not lines:
        problems.append(f"{path}: no figures")
    for line in lines:
        fields = line.split()
        if len(fields) != 6 or fields[3] not in ARC_NAMES or fields[4] not in ("rise", "fall"):
            problems.append(f"{path}: unparsed line '{line}'")
            continue
        try:
            figures[tuple(fields[:5])] = float(fields[5])
        except ValueError:
            problems.append(f"{path}: unparsed figure '{line}'")
    return figures


def compare(pairs, report):
    problems = []
    rows = []
    for flat_path, view_path in pairs:
        flat = read_figures(flat_path, problems)
        view = read_figures(view_path, problems)
        for key in sorted(set(flat) - set(view)):
            problems.append(f"{view_path}: no figure for {' '.join(key)}")
        for key in sorted(set(view) - set(flat)):
            problems.append(f"{flat_path}: no figure for {' '.join(key)}")
        for key in flat:
            if key not in view:
                continue
            revision, corner, port, arc, edge = key
            difference = view[key] - flat[key]
            verdict = "pass" if abs(difference) <= TOLERANCE_NS else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{revision} {corner} {port} {arc} {edge}: view {view[key]:.4f} ns, "
                                f"flat {flat[key]:.4f} ns, {1000 * difference:+.1f} ps outside the tolerance")
            rows.append((revision, corner, port, ARC_NAMES[arc], edge,
                         f"{view[key]:.4f}", f"{flat[key]:.4f}", f"{1000 * difference:+.1f}", verdict))

    if report:
        write_report(report, rows, problems)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not rows:
        print(f"liberty check: {len(problems)} problems over {len(rows)} figures")
        return 1
    worst = max(abs(float(row[7])) for row in rows)
    print(f"liberty check: {len(rows)} figures within {1000 * TOLERANCE_NS:.0f} ps, worst {worst:.1f} ps")
    return 0


def write_report(path, rows, problems):
    header = ("Revision", "Corner", "Port", "Arc", "Edge", "View (ns)", "Flat (ns)", "Diff (ps)", "Verdict")
    widths = [max([len(header[column])] + [len(row[column]) for row in rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    passed = sum(1 for row in rows if row[-1] == "pass")
    text = [
        ".. " + "-" * 63,
        ".. liberty_check.rst : Liberty views against flat timing",
        ".. " + "-" * 63,
        "",
        "Liberty view check",
        "==================",
        "",
        "Each hand-off Liberty view was timed as one instance in a wrapper with",
        "the tile's ports, and the routed netlist was timed flat with its",
        "parasitics, each in a session of its own at the view's corner. Both read",
        "the revision's functional constraints from its hand-off folder without",
        "the port budgets, so that the driving cells, loads and derates are the",
        "same, and the probed ports got zero delays against their clock and no",
        "uncertainty. Setup time is the period less the setup slack, hold time",
        "the negative hold slack, and clock-to-output the arrival at the port.",
        "",
        f"A figure passes when the view is within {1000 * TOLERANCE_NS:.0f} ps of the flat timing.",
        "The figures are listed below.",
        "",
        rule, line(header), rule,
        *(line(row) for row in rows),
        rule,
        "",
        f"{passed} of {len(rows)} figures pass.",
        "",
    ]
    if problems:
        text += ["Problems:", ""] + [f"- {problem}" for problem in problems] + [""]
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Compare Liberty view figures with flat timing")
    parser.add_argument("pairs", nargs="+", metavar="FLAT:VIEW",
                        help="figures of the flat netlist and of the view, as written by liberty_check.tcl")
    parser.add_argument("--report", help="comparison table to write")
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the check fails with TEXT")
    arguments = parser.parse_args()

    pairs = []
    for pair in arguments.pairs:
        if pair.count(":") != 1:
            parser.error(f"expected FLAT:VIEW, got {pair}")
        pairs.append(pair.split(":"))

    if not arguments.expect_fail:
        return compare(pairs, arguments.report)

    import contextlib
    import io
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = compare(pairs, arguments.report)
    print(output.getvalue(), end="")
    if status != 0 and arguments.expect_fail in output.getvalue():
        print(f"liberty_check: failed as expected on '{arguments.expect_fail}'")
        return 0
    print(f"liberty_check: expected a failure with '{arguments.expect_fail}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
