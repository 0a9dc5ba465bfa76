#!/usr/bin/env python3
# ---------------------------------------------------------------
# equiv_points.py : points where an eqcheck job found differences
# ---------------------------------------------------------------
"""List what kept an eqcheck job of tools/equiv.tcl from passing.

Usage: equiv_points.py JOB_DIR [--expect FILE]

Prints one line a point, with the reference's registers under their RTL
names: 'differs' for a point that differs, 'unpaired' for a register of the
reference or the netlist without partner, 'open' for a point left
undecided. With --expect the job must have failed, by a difference or an
open point, and its points must be exactly the lines of FILE.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def register_names(reference):
    """Map each register instance of the reference to its RTL name and width."""
    names = {}
    pattern = re.compile(r"\.WIDTH\(32'd(\d+)\)\s*\)\s*(_\d+_)\s*\((.*?)\);", re.S)
    for width, instance, pins in pattern.findall(reference.read_text()):
        match = re.search(r"\.Q\(\s*\\?([^\s()]+)\s*\)", pins)
        if match:
            names[instance] = (match.group(1), int(width))
    return names


def rtl_name(point, names):
    """u_x.q[3] for _123_[3]:data or _123_[3]@1, the point itself otherwise."""
    match = re.match(r"(_\d+_)\[(\d+)\]", point)
    if not match or match.group(1) not in names:
        return point
    name, width = names[match.group(1)]
    return name if width == 1 else f"{name}[{match.group(2)}]"


def job_points(job_dir):
    report = json.loads((job_dir / "report.json").read_text())
    names = register_names(job_dir / "in" / "ref.v")
    diagnosis = report.get("diagnosis") or {}
    points = set()

    for failing in diagnosis.get("failing", []):
        points.add(f"differs {rtl_name(failing.get('golden', ''), names)}")
    for register in diagnosis.get("unmatched", []):
        if register.get("cause") == "no partner":
            if register.get("design") == "golden":
                points.add(f"unpaired reference {rtl_name(register['register'], names)}")
            else:
                points.add(f"unpaired netlist {register['register']}")
    for point in diagnosis.get("open", []):
        points.add(f"open {rtl_name(str(point), names)}")

    # Points left undecided are listed only in the hints line, up to a few.
    match = re.search(r"(\d+) compare points are not decided: (.*)$", report.get("hints") or "")
    if match:
        listed = [item.strip() for item in match.group(2).split(",") if item.strip()]
        for point in listed:
            points.add(f"open {rtl_name(point, names)}")
        if int(match.group(1)) > len(listed):
            points.add(f"open and {int(match.group(1)) - len(listed)} more")

    return report.get("verdict", "none"), report.get("exit_code"), sorted(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("job_dir", type=Path)
    parser.add_argument("--expect", type=Path, help="file of the points the failing job must show")
    arguments = parser.parse_args()

    try:
        verdict, exit_code, points = job_points(arguments.job_dir)
    except (OSError, ValueError, KeyError) as error:
        print(f"equiv_points: cannot read the job in {arguments.job_dir}: {error}")
        return 1

    print(f"verdict {verdict} (exit {exit_code})")
    for point in points:
        print(point)
    if not arguments.expect:
        return 0

    expected = sorted(line.strip() for line in arguments.expect.read_text().splitlines()
                      if line.strip() and not line.startswith("#"))
    if exit_code not in (1, 2):
        print(f"equiv_points: the job ended with exit {exit_code}, not with a difference or an open point")
        return 1
    if points != expected:
        for point in sorted(set(expected) - set(points)):
            print(f"equiv_points: expected, not found: {point}")
        for point in sorted(set(points) - set(expected)):
            print(f"equiv_points: found, not expected: {point}")
        return 1
    print(f"equiv_points: the {len(points)} points are those of {arguments.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
