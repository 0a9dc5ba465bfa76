#!/usr/bin/env python3
# ---------------------------------------------------------------
# correlation.py : flow slack against sign-off slack
# ---------------------------------------------------------------
"""Prints the layout flow's routed slack beside the sign-off's for each
revision, setup at the slow corner and hold at the fast one. The flow's
figures come from the hand-off stage's logs (flow constraints, test_mode
held at 0, scan_en free); the sign-off's from its report.json in
functional and shift mode. Exits 1 if a log line or a figure is missing."""

import argparse
import json
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^slack routed\s+(\w+)\s+setup WNS\s+(-?[\d.]+)\s+TNS\s+(-?[\d.]+)\s+"
                        r"hold WNS\s+(-?[\d.]+)\s+TNS\s+(-?[\d.]+) ns")


def flow_slack(log, corner):
    for line in Path(log).read_text().splitlines():
        found = SLACK_LINE.match(line)
        if found and found.group(1) == corner:
            return float(found.group(2)), float(found.group(4))
    raise SystemExit(f"correlation: no routed slack line for {corner} in {log}")


def signoff_figure(report, name):
    figures = json.loads(Path(report).read_text())["figures"]
    if name not in figures:
        raise SystemExit(f"correlation: {report} has no figure {name}")
    value = figures[name]
    return float(value["value"] if isinstance(value, dict) else value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLOW_PREFIX", "REPORT"),
                        help="revision name, the flow's hand-off prefix and the sign-off's report.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    for name, prefix, report in arguments.revision:
        for path in (f"{prefix}.slow.log", f"{prefix}.fast.log", report):
            if not Path(path).is_file():
                raise SystemExit(f"correlation: {path} is missing")
        setup_flow, _ = flow_slack(f"{prefix}.slow.log", "slow")
        _, hold_flow = flow_slack(f"{prefix}.fast.log", "fast")
        setup_signoff = signoff_figure(report, "setup_slack_func_ss_100C_1v60_ns")
        hold_func = signoff_figure(report, "hold_slack_func_ff_n40C_1v95_ns")
        hold_shift = signoff_figure(report, "hold_slack_shift_ff_n40C_1v95_ns")
        rows.append((name, "setup, ss_100C_1v60, func", setup_flow, setup_signoff))
        rows.append((name, "hold, ff_n40C_1v95, func", hold_flow, hold_func))
        rows.append((name, "hold, ff_n40C_1v95, shift", hold_flow, hold_shift))

    lines = ["Revision        Slack                        Flow (ns)   Sign-off (ns)   Difference (ps)"]
    for name, what, flow, signoff in rows:
        lines.append(f"{name:<15} {what:<28} {flow:9.3f}   {signoff:13.3f}   {1000 * (signoff - flow):15.0f}")
    text = "\n".join(lines) + "\n"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
