#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_sdc_check.py : written SDC against the project's SDC
# ---------------------------------------------------------------

import argparse
import pathlib
import re
import sys

TOLERANCE_NS = 0.001

# Commands that each written mode must hold, by the group they stand for
REQUIRED = {
    "clocks":        ("create_clock", "set_propagated_clock"),
    "uncertainty":   ("set_clock_uncertainty",),
    "case analysis": ("set_case_analysis",),
    "port delays":   ("set_input_delay", "set_output_delay"),
    "environment":   ("set_driving_cell", "set_load"),
    "derates":       ("set_timing_derate",),
    "exceptions":    ("set_max_delay", "set_false_path", "set_multicycle_path", "set_min_delay"),
}

# What a plain timer cannot take from a file on its own
UNRESOLVED = re.compile(r"^\s*(source|proc)\s|env\(|\[expr\b|at_mean_arrival|mean_clock_arrival")

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def read_slacks(path, problems):
    slacks = {}
    text = path.read_text() if path.exists() else ""
    if not text.strip():
        problems.append(f"{path}: no slack figures")
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 7 or fields[3] != "setup" or fields[5] != "hold":
            problems.append(f"{path}: unparsed line '{line}'")
            continue
        slacks[fields[2]] = (float(fields[4]), float(fields[6]))
    return slacks


def normalized(path):
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        line = re.sub(r"-library \S+ ", "", line)
        lines.append(REFERENCE.sub("-reference_pin REFERENCE", line))
    return sorted(lines)


def references(path):
    return sorted(set(REFERENCE.findall(path.read_text())))


def check(arguments):
    problems = []
    slack_rows = []
    content_rows = []
    reference_rows = []
    for revision in arguments.revision:
        for mode in arguments.mode:
            project = pathlib.Path(arguments.project) / f"{revision}.{mode}.project.txt"
            flat = pathlib.Path(arguments.flat) / f"{revision}.{mode}.flat.txt"
            written = pathlib.Path(arguments.written) / revision / f"{revision}.{mode}.sdc"

            # Worst slack by corner
            project_slacks = read_slacks(project, problems)
            flat_slacks = read_slacks(flat, problems)
            if set(project_slacks) != set(flat_slacks):
                problems.append(f"{revision} {mode}: corners differ between {project} and {flat}")
            for corner in sorted(set(project_slacks) & set(flat_slacks)):
                (project_setup, project_hold), (flat_setup, flat_hold) = project_slacks[corner], flat_slacks[corner]
                difference = max(abs(project_setup - flat_setup), abs(project_hold - flat_hold))
                verdict = "pass" if difference <= TOLERANCE_NS else "FAIL"
                if verdict == "FAIL":
                    problems.append(f"{revision} {mode} {corner}: slack differs by {1000 * difference:.3f} ps")
                slack_rows.append((revision, mode, corner, f"{project_setup:.4f}", f"{flat_setup:.4f}",
                                   f"{project_hold:.4f}", f"{flat_hold:.4f}", f"{1000 * difference:.3f}", verdict))

            # Content of the written file
            if not written.exists():
                problems.append(f"{written}: missing")
                continue
            text = written.read_text().splitlines()
            commands = [line.split()[0] for line in text if line.strip() and not line.startswith("#")]
            counts = []
            for group, names in REQUIRED.items():
                count = sum(commands.count(name) for name in names)
                if count == 0:
                    problems.append(f"{written}: no {group} ({', '.join(names)})")
                counts.append(str(count))
            for number, line in enumerate(text, 1):
                if UNRESOLVED.search(line):
                    problems.append(f"{written}:{number}: needs more than the file: {line.strip()}")
            content_rows.append((revision, mode, *counts))

            # The constraints as the timer read them, both ways
            project_read = project.with_suffix(".read.sdc")
            flat_read = flat.with_suffix(".read.sdc")
            if not project_read.exists() or not flat_read.exists():
                problems.append(f"{revision} {mode}: constraints as read are missing")
                continue
            project_lines, flat_lines = normalized(project_read), normalized(flat_read)
            if project_lines != flat_lines:
                only_project = sorted(set(project_lines) - set(flat_lines))
                only_flat = sorted(set(flat_lines) - set(project_lines))
                problems.append(f"{revision} {mode}: constraints as read differ, "
                                f"{len(only_project)} lines only from the project's SDC, "
                                f"{len(only_flat)} only from the written one")
                for line in (only_project + only_flat)[:6]:
                    problems.append(f"{revision} {mode}:   {line}")
            reference_rows.append((revision, mode, ", ".join(references(project_read)) or "none",
                                   ", ".join(references(flat_read)) or "none"))

    if arguments.report:
        write_report(arguments.report, slack_rows, content_rows, reference_rows, problems)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not slack_rows:
        print(f"handoff sdc check: {len(problems)} problems over {len(slack_rows)} slack comparisons")
        return 1
    print(f"handoff sdc check: {len(slack_rows)} slack comparisons within {1000 * TOLERANCE_NS:.0f} ps, "
          f"constraints as read alike")
    return 0


def table(header, rows):
    widths = [max([len(header[column])] + [len(row[column]) for row in rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule, ""]


def write_report(path, slack_rows, content_rows, reference_rows, problems):
    text = [
        ".. " + "-" * 63,
        ".. sdc_check.rst : written constraints against the project's",
        ".. " + "-" * 63,
        "",
        "Written constraints check",
        "=========================",
        "",
        "1 Slack",
        "-------",
        "",
        "Each mode was timed twice in a plain timer on the hand-off netlist and",
        "parasitics, with the kit's cell and SRAM Liberty, once with the",
        "project's SDC and once with the written one. The worst slacks in ns are",
        f"listed below. A mode passes when they agree within {1000 * TOLERANCE_NS:.0f} ps.",
        "",
        *table(("Revision", "Mode", "Corner", "Setup, project", "Setup, written", "Hold, project",
                "Hold, written", "Diff (ps)", "Verdict"), slack_rows),
        "2 Content",
        "---------",
        "",
        "The written files hold the commands counted below, and none of them",
        "sources a file, reads the environment or calls a procedure.",
        "",
        *table(("Revision", "Mode", *REQUIRED), content_rows),
        "3 Constraints as read",
        "---------------------",
        "",
        "The timer's own write-out of both readings must agree line by line,",
        "apart from the reference register of the port budgets and the library",
        "named for the driving cells. The reference registers are listed below.",
        "",
        *table(("Revision", "Mode", "Reference, project", "Reference, written"), reference_rows),
    ]
    if problems:
        text += ["Problems:", ""] + [f"- {problem}" for problem in problems] + [""]
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Compare written SDC with the project's SDC")
    parser.add_argument("--project", required=True, help="folder of the project SDC's results")
    parser.add_argument("--flat", required=True, help="folder of the written SDC's results")
    parser.add_argument("--written", required=True, help="hand-off folder holding REVISION/REVISION.MODE.sdc")
    parser.add_argument("--revision", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--report", help="comparison tables to write")
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the check fails with TEXT")
    arguments = parser.parse_args()

    if not arguments.expect_fail:
        return check(arguments)

    import contextlib
    import io
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = check(arguments)
    print(output.getvalue(), end="")
    if status != 0 and arguments.expect_fail in output.getvalue():
        print(f"handoff_sdc_check: failed as expected on '{arguments.expect_fail}'")
        return 0
    print(f"handoff_sdc_check: expected a failure with '{arguments.expect_fail}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
