#!/usr/bin/env python3
# ---------------------------------------------------------------
# path_families_table.py : table of placed timing by path family
# ---------------------------------------------------------------

import argparse
import re
import shlex
import sys
from pathlib import Path

WRAPPERS = ("u_coef_", "u_twiddle_")


class Unreadable(Exception):
    pass


def read_families(path):
    families = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            words = shlex.split(line.replace("{", '"').replace("}", '"'))
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}")
        if len(words) < 2:
            raise Unreadable(f"{path}:{number}: no title")
        families.setdefault(words[0], words[1])
    if not families:
        raise Unreadable(f"{path}: no family")
    return families


def read_report(path):
    clock = None
    rows = {}
    units = {}
    area = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 4:
                clock = (float(fields[2]), float(fields[3]))
            elif fields[0] == "family" and len(fields) == 11:
                rows[fields[1]] = {
                    "title": fields[2], "slack": float(fields[3]), "levels": int(fields[4]),
                    "buffers": int(fields[5]), "span": float(fields[6]), "net": float(fields[7]),
                    "clock": fields[8], "start": fields[9], "end": fields[10],
                }
            elif fields[0] == "unit" and len(fields) == 4:
                units[fields[1]] = (int(fields[2]), float(fields[3]))
            elif fields[0] == "area" and len(fields) == 4:
                area[fields[1]] = (fields[2], float(fields[3]))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: {error}: {line!r}")
    if clock is None:
        raise Unreadable(f"{path}: no clock line")
    for name in ("netlist", "limit", "core", "macros", "placement", "placed"):
        if name not in area:
            raise Unreadable(f"{path}: no area line '{name}'")
    if not units:
        raise Unreadable(f"{path}: no unit lines")
    return clock, rows, units, area


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def endpoint(name):
    return re.sub(r"\$_\w+?_(?=/)", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--families", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        families = read_families(arguments.families)
        (period, uncertainty), rows, units, area = read_report(arguments.report)
    except (OSError, Unreadable) as error:
        print(f"FAIL {error}")
        return 1
    missing = [key for key in families if key not in rows]
    if missing:
        print(f"FAIL no result for families {', '.join(missing)}")
        return 1

    lines = [
        f"Setup at ss_100C_1v60 in func mode, core_clk {period:g} ns with {uncertainty:.3f} ns setup uncertainty,",
        "ideal clocks, placement parasitics. Distances are Manhattan, in um.",
        "",
    ]
    family_rows = []
    for key in families:
        row = rows[key]
        family_rows.append([
            row["title"], f"{row['slack']:.3f}", f"{row['levels']} ({row['buffers']})",
            f"{row['span']:.0f}", f"{row['net']:.0f}", endpoint(row["end"]),
        ])
    lines += table(["Family", "Slack (ns)", "Levels (buffers)", "Start to end", "Longest net", "Endpoint"],
                   family_rows)

    wrapper_cells = sum(cells for name, (cells, _) in units.items() if name.startswith(WRAPPERS))
    wrapper_area = sum(value for name, (_, value) in units.items() if name.startswith(WRAPPERS))
    unit_rows = [(name, cells, value) for name, (cells, value) in units.items() if not name.startswith(WRAPPERS)]
    unit_rows.append(("SRAM wrappers (10)", wrapper_cells, wrapper_area))
    unit_rows.sort(key=lambda row: -row[2])
    netlist_cells, netlist_area = int(area["netlist"][0]), area["netlist"][1]
    limit_share, limit_area = float(area["limit"][0]), area["limit"][1]
    core_area, macro_area = area["core"][1], area["macros"][1]
    added_cells, added_area = int(area["placement"][0]), area["placement"][1]
    placed_area = area["placed"][1]
    lines += ["", "Cell area with scan at the floorplan, by unit (um2):", ""]
    lines += table(["Unit", "Cells", "Area"],
                   [[name, f"{cells:,}", f"{value:,.0f}"] for name, cells, value in unit_rows]
                   + [["Netlist with scan", f"{netlist_cells:,}", f"{netlist_area:,.0f}"],
                      [f"Ceiling at {100 * limit_share:.0f}% utilization", "", f"{limit_area:,.0f}"],
                      ["Added by placement", f"{added_cells:,}", f"{added_area:,.0f}"],
                      ["Placed", "", f"{placed_area:,.0f}"]])
    utilization = 100 * (netlist_area + macro_area) / core_area
    placed_utilization = 100 * (placed_area + macro_area) / core_area
    lines += ["", f"Utilization {utilization:.2f}% at the floorplan and {placed_utilization:.2f}% placed, "
              f"with {limit_area - netlist_area:,.0f} um2 left under the ceiling."]

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
