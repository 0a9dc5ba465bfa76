#!/usr/bin/env python3
# ---------------------------------------------------------------
# signoff_excerpt.py : a sign-off run's check lines from its report
# ---------------------------------------------------------------
"""Write the check lines of one sign-off run from its report.json: status,
items passed, seconds and notes of each check in the report's order, then
the verdict line. The revisions of a level run two at a time and their
console lines interleave, so a run record's excerpt is taken from here.

Usage: signoff_excerpt.py REPORT.json --title TEXT --out FILE
"""

import argparse
import json
import sys
from pathlib import Path


def check_line(name, check):
    status = check.get("status", "")
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    seconds = check.get("seconds", 0)
    if status == "n/a":
        return f"N/A   {name:<12} {check.get('notes', [''])[0] if check.get('notes') else ''}".rstrip()
    return f"{status.upper():<5} {name:<12} {passed} of {len(items)} items passed, {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--title", required=True, help="first comment line: the run, command and commit")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        report = json.loads(Path(arguments.report).read_text())
        checks = report["checks"]
        verdict = report["verdict"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_excerpt: cannot read {arguments.report}: {error}")
        return 1
    if not checks:
        print(f"signoff_excerpt: {arguments.report} holds no checks")
        return 1

    lines = [f"# {arguments.title}; the check lines are listed from the run's report.json (status, items passed,"
             " seconds, notes) in the report's order, and the last line gives its verdict"]
    failed = []
    not_applicable = []
    for check_name, check in checks.items():
        lines.append(check_line(check_name, check))
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")
        if check.get("status") == "fail":
            failed.append(check_name)
        elif check.get("status") == "n/a":
            not_applicable.append(check_name)
    passed = len(checks) - len(failed) - len(not_applicable)
    summary = f"SIGNOFF {verdict} {name}: {passed} passed"
    if failed:
        summary += f"; failed: {', '.join(failed)}"
    if not_applicable:
        summary += f"; not applicable: {', '.join(not_applicable)}"
    lines.append(summary)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
