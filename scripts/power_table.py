#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_table.py : sign-off power by group, unit and macro port
# ---------------------------------------------------------------
"""Usage: power_table.py --revision NAME DIR [--revision NAME DIR ...] --out FILE

DIR is the output folder of a sign-off power run (--only power). Each
revision's power is read from DIR/power/instances.tsv, its layout from
DIR/layout/final.def, its activity from DIR/activity/activity.tcl and its
figures from DIR/report.json. Any missing file, unparsed line, sum that
does not close or power that is not annotated ends with FAIL and status 1.
"""

import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


class Unusable(Exception):
    pass


# Sums must close to this, in mW
CLOSURE_MW = 0.005

# Unannotated pins: above this fraction of all pins, or any clock pin, fails
UNANNOTATED_LIMIT = 0.01

KIT = "sky130_fd_sc_hd__"
REPAIR_KINDS = (
    ("rebuffer", "timing repair buffers (rebuffer, split)"),
    ("split", "timing repair buffers (rebuffer, split)"),
    ("hold", "hold repair buffers (hold)"),
    ("load_slew", "electrical repair buffers (load_slew, max_cap, max_length, wire)"),
    ("max_cap", "electrical repair buffers (load_slew, max_cap, max_length, wire)"),
    ("max_length", "electrical repair buffers (load_slew, max_cap, max_length, wire)"),
    ("wire", "electrical repair buffers (load_slew, max_cap, max_length, wire)"),
    ("antbuf", "antenna repair buffers (antbuf, antload)"),
    ("antload", "antenna repair buffers (antbuf, antload)"),
)
PHYSICAL = re.compile(KIT + r"(fill|tapvpwrvgnd|decap|diode|fakediode)_")
CLOCK_PASSING = re.compile(KIT + r"(buf|inv|clkbuf|clkinv|clkinvlp|bufbuf|bufinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dp|mux2i?)_\d+$")
DELAY = re.compile(KIT + r"(clkdlybuf|dlygate|dlymetal)")
MUX = re.compile(KIT + r"mux2i?_")
DRIVE = re.compile(KIT + r"(\w+?)_(\d+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.clocks = set()
        self.sequential = False
        self.gate = False
        self.energy = defaultdict(float)


def read_liberty(path, cells):
    cell = None
    pin = None
    power_depth = None
    depth = 0
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^",)]*)')
    for line in read_text(path).splitlines():
        found = group.match(line)
        if found:
            kind, name = found.groups()
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
                cell_depth = depth
            elif kind in ("ff", "latch") and cell:
                cell.sequential = True
            elif cell:
                pin = re.sub(r"\[.*", "", name)
                pin_depth = depth
        if cell and "clock_gating_integrated_cell" in line:
            cell.gate = True
        if cell and pin:
            if re.search(r'\bdirection\s*:\s*"?output', line):
                cell.outputs.add(pin)
            if re.search(r'\bclock\s*:\s*"?true', line):
                cell.clocks.add(pin)
            # Energy of an input pin's own edges, pJ; it hardly depends on slew, so the middle entry serves.
            if re.match(r"\s*(rise|fall)_power\s*\(", line):
                power_depth = depth
            elif power_depth is not None and line.lstrip().startswith("values"):
                values = sorted(float(v) for v in re.findall(r"[-0-9.eE+]+", line.split("(", 1)[1]))
                cell.energy[pin] += values[len(values) // 2]
                power_depth = None
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = pin = None
    return cells


def liberty_paths(folder):
    script = read_text(folder / "power" / "power.tcl")
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        raise Unusable(f"{folder}/power/power.tcl: no Liberty list")
    paths = re.findall(r'"([^"]+)"', found.group(1))
    # The run's own folder may have moved since; the macro view sits beside power.tcl.
    return [p if Path(p).exists() else str(folder / "power" / Path(p).name) for p in paths]


# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    declared = {}
    try:
        channel = open(path)
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")
    with channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "-":
                statement = []
                statement.append(words)
            elif statement:
                statement.append(words)
            if words[-1] != ";" or not statement:
                continue
            tokens = [word for part in statement for word in part]
            statement = []
            name = tokens[1].replace("\\", "")
            if section == "COMPONENTS":
                cells[name] = tokens[2]
                continue
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
                index += 4
            use = "SIGNAL"
            if "USE" in tokens:
                use = tokens[tokens.index("USE") + 1]
            nets[name] = (pins, use)
    for section, store in (("COMPONENTS", cells), ("NETS", nets)):
        if declared.get(section) != len(store):
            raise Unusable(f"{path}: {section} declares {declared.get(section)} and holds {len(store)}")
    return cells, nets


class Layout:
    def __init__(self, cells, nets, liberty):
        self.cells = cells
        self.nets = nets
        self.liberty = liberty
        self.net_of = {}
        self.driver = {}
        self.outputs = defaultdict(list)
        for name, (pins, use) in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name
                if inst != "PIN" and self.is_output(inst, pin):
                    self.driver[name] = (inst, pin)
                    self.outputs[inst].append(name)
            if name not in self.driver:
                ports = [pin for inst, pin in pins if inst == "PIN"]
                if ports:
                    self.driver[name] = ("PIN", ports[0])

    def cell(self, inst):
        return self.liberty.get(self.cells.get(inst, ""))

    def is_output(self, inst, pin):
        cell = self.cell(inst)
        return bool(cell) and re.sub(r"\[.*", "", pin) in cell.outputs

    def is_macro(self, inst):
        return not self.cells.get(inst, "").startswith(KIT) and bool(self.cell(inst)) and bool(self.cell(inst).clocks)


def trace_clocks(layout, roots):
    """Nets reached from the clock ports through buffers, inverters, delay
    cells, muxes and clock gates, with their clock sinks and any cell on
    which a clock ends as data."""
    clock_nets = set()
    sinks = []
    as_data = []
    pending = [net for net in roots]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in layout.nets[net][0]:
            if inst == "PIN" or layout.is_output(inst, pin):
                continue
            cell = layout.cell(inst)
            master = layout.cells.get(inst, "")
            if cell is None or PHYSICAL.match(master):
                continue
            if cell.gate:
                if pin in cell.clocks:
                    pending.extend(layout.outputs[inst])
                else:
                    as_data.append((inst, pin))
            elif cell.sequential or layout.is_macro(inst):
                (sinks if pin in cell.clocks else as_data).append((inst, pin))
            elif CLOCK_PASSING.match(master) and not (MUX.match(master) and pin == "S"):
                pending.extend(layout.outputs[inst])
            else:
                as_data.append((inst, pin))
    return clock_nets, sinks, as_data


# ---------------------------------------------------------------
# Power folder
# ---------------------------------------------------------------

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    else:
        raise Unusable(f"{path}: the last line has no end, so the table was cut")
    if not lines or lines[0] != HEADER:
        raise Unusable(f"{path}: header is not '{HEADER}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unusable(f"{path}:{number}: {len(fields)} fields, not 6: {line[:80]}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise Unusable(f"{path}:{number}: a power is not a number: {line[:80]}")
        # Internal power may be slightly negative (diodes, some inputs), as Liberty gives it.
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Unusable(f"{path}:{number}: a power is not finite: {line[:80]}")
        # The timer sums in single precision.
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Unusable(f"{path}:{number}: internal, switching and leakage do not sum to the total")
        if fields[0] in rows:
            raise Unusable(f"{path}:{number}: instance {fields[0]} twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


SET = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        found = SET.match(line)
        if found:
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise Unusable(f"{path}:{number}: activity is not a number: {line[:80]}")
            continue
        # The closing block applies the table to pins and ports.
        if line.startswith("foreach {objects setter}"):
            break
        raise Unusable(f"{path}:{number}: not an activity line: {line[:80]}")
    else:
        raise Unusable(f"{path}: the block that applies the activity is missing")
    return activity


def macro_assumption(limits):
    try:
        table = tomllib.loads(read_text(limits))
    except tomllib.TOMLDecodeError as error:
        raise Unusable(f"{limits}: {error}")
    assumed = table.get("power", {}).get("macro_mw")
    if not isinstance(assumed, dict) or not assumed:
        raise Unusable(f"{limits}: no [power] macro_mw")
    return {name: float(value) for name, value in assumed.items()}


def dont_use(settings):
    found = re.search(r"^setting\s+DONT_USE\s+\{([^}]*)\}", read_text(settings), re.M)
    if not found:
        raise Unusable(f"{settings}: no DONT_USE setting")
    return found.group(1).split()


def group_of(name, master, clock_kind):
    if name in clock_kind:
        return clock_kind[name]
    if PHYSICAL.match(master):
        return "fill, tap, decap and diode cells"
    if "." in name:
        return None
    if name.startswith("spare_"):
        return "spare cells"
    for prefix, group in REPAIR_KINDS:
        if re.fullmatch(prefix + r"_?\d+", name):
            return group
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers (input, output)"
    return "top-level logic"


def unit_of(name):
    unit = name.split(".", 1)[0]
    return "g_mask[0..7] (mask reduce)" if unit.startswith("g_mask[") else unit


def read_revision(name, folder, settings):
    folder = Path(folder)
    report_path = folder / "report.json"
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise Unusable(f"{report_path}: {error}")
    # A variant of a revision is named REVISION/VARIANT
    if report.get("name") != name.split("/")[0]:
        raise Unusable(f"{report_path}: the run is of {report.get('name')}, not {name.split('/')[0]}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "workload_ns"):
        if key not in figures:
            raise Unusable(f"{report_path}: no figure {key} (not a power run?)")

    instances = read_instances(folder / "power" / "instances.tsv")
    liberty = {}
    for path in liberty_paths(folder):
        read_liberty(path, liberty)
    cells, nets = read_def(folder / "layout" / "final.def")
    activity = read_activity(folder / "activity" / "activity.tcl")

    # Same instances and masters in the table as in the layout
    if set(cells) != set(instances):
        missing = sorted(set(cells) - set(instances))[:3]
        extra = sorted(set(instances) - set(cells))[:3]
        raise Unusable(f"{folder}: instances.tsv holds {len(instances)} instances and the layout {len(cells)}"
                       f" (missing {missing}, unknown {extra})")
    for inst, (master, *_) in instances.items():
        if cells[inst] != master:
            raise Unusable(f"{folder}: {inst} is {master} in the table and {cells[inst]} in the layout")
        if master not in liberty and not PHYSICAL.match(master):
            raise Unusable(f"{folder}: {inst} is {master}, which no Liberty file holds")

    # Annotation
    log = read_text(folder / "power" / "power.log")
    found = re.search(r"^PINS (\d+)$", log, re.M)
    if not found or "SCRIPT FINISHED" not in log:
        raise Unusable(f"{folder}/power/power.log: the power script did not finish")
    pins = int(found.group(1))
    unannotated = [line for line in read_text(folder / "power" / "unannotated.txt").splitlines() if line.strip()]

    # Clock network
    layout = Layout(cells, nets, liberty)
    roots = [net for net, (pins_on, use) in nets.items() if use == "CLOCK" and any(i == "PIN" for i, _ in pins_on)]
    if "core_clk" not in [pin for net in roots for inst, pin in nets[net][0] if inst == "PIN"]:
        raise Unusable(f"{folder}/layout/final.def: the core_clk port's net is not a clock net")
    clock_nets, sinks, as_data = trace_clocks(layout, roots)
    clock_cells = {layout.driver[net][0] for net in clock_nets if layout.driver.get(net, ("PIN",))[0] != "PIN"}
    use_clock = {net for net, (_, use) in nets.items() if use == "CLOCK"}
    use_clock_cells = {layout.driver[net][0] for net in use_clock if layout.driver.get(net, ("PIN",))[0] != "PIN"}

    macros = sorted(inst for inst in cells if layout.is_macro(inst))
    macro_pins = {(inst, pin) for inst in macros for pin in layout.cell(inst).clocks}
    clock_kind = {}
    for inst in clock_cells:
        cell = layout.cell(inst)
        master = cells[inst]
        if cell.gate:
            loads = fanout_sinks(layout, inst, clock_nets)
            clock_kind[inst] = ("macro clock gates" if loads and loads <= macro_pins
                                else "clock gates (registers)")
        elif MUX.match(master):
            clock_kind[inst] = "clock mux (test)"
        elif DELAY.match(master) or inst.startswith("clock_delay_"):
            clock_kind[inst] = "clock delay cells"
        else:
            clock_kind[inst] = "clock tree buffers and inverters"
    for inst in macros:
        clock_kind[inst] = "SRAM macros (Liberty)"
    clock_pins = set(sinks) | macro_pins
    unannotated_clock = []
    for line in unannotated:
        pin = tuple(line.replace("\\", "").rsplit("/", 1))
        if len(pin) != 2 or pin[0] not in cells:
            raise Unusable(f"{folder}/power/unannotated.txt: '{line}' is not a pin of the layout")
        if pin in clock_pins:
            unannotated_clock.append(line)

    return {
        "name": name, "folder": folder, "figures": figures, "instances": instances, "layout": layout,
        "activity": activity, "pins": pins, "unannotated": unannotated, "unannotated_clock": unannotated_clock,
        "clock_cells": clock_cells, "use_clock_cells": use_clock_cells, "clock_nets": clock_nets,
        "sinks": sinks, "as_data": as_data, "macros": macros, "clock_kind": clock_kind,
        "assumed": None, "dont_use": dont_use(settings),
    }


def fanout_sinks(layout, inst, clock_nets):
    found = set()
    pending = list(layout.outputs[inst])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in clock_nets:
            continue
        seen.add(net)
        for load, pin in layout.nets[net][0]:
            if load == "PIN" or layout.is_output(load, pin):
                continue
            cell = layout.cell(load)
            if cell is None:
                continue
            if CLOCK_PASSING.match(layout.cells[load]) and not cell.sequential:
                pending.extend(layout.outputs[load])
            else:
                found.add((load, pin))
    return found


def clock_source(layout, inst, pin, clock_nets):
    """The nearest clock gate upstream of a clock pin, or None."""
    net = layout.net_of.get((inst, pin))
    while net in clock_nets:
        driver, _ = layout.driver.get(net, ("PIN", None))
        if driver == "PIN":
            return None
        if layout.cell(driver).gate:
            return driver
        inputs = [p for p in layout.cell(driver).clocks] or ["A", "A0"]
        net = next((layout.net_of[(driver, p)] for p in inputs if (driver, p) in layout.net_of), None)
    return None


# ---------------------------------------------------------------
# Tables
# ---------------------------------------------------------------

def milliwatts(value):
    return "—" if value is None else f"{value * 1e3:.3f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                         for i, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


FIGURE_GROUPS = ("SRAM macros (Liberty)", "macro clock gates", "clock tree buffers and inverters",
                 "clock gates (registers)", "clock mux (test)", "clock delay cells",
                 "fill, tap, decap and diode cells")


def with_change(header, rows, columns):
    """A last column with the last revision's value less the first's."""
    if len(columns) < 2:
        return header, rows
    for row in rows:
        try:
            row.append(f"{float(row[columns[-1]]) - float(row[columns[0]]):+.3f}")
        except ValueError:
            row.append("")
    return header + ["change"], rows


def classify(revision):
    """Power per group and per unit row, every instance once."""
    layout = revision["layout"]
    groups = defaultdict(lambda: [0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    totals = [0.0, 0.0, 0.0]
    flops = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    activity = revision["activity"]
    for inst, (master, internal, switching, leakage) in revision["instances"].items():
        parts = (internal, switching, leakage)
        totals = [a + b for a, b in zip(totals, parts)]
        group = group_of(inst, master, revision["clock_kind"])
        cell = layout.liberty.get(master)
        if group is None:
            kind = "registers" if cell and cell.sequential and not cell.gate else "logic"
            if kind == "registers":
                entry = flops[unit_of(inst)]
                entry[0] += 1
                entry[1] += internal
                for pin in cell.clocks:
                    rate = activity.get(f"{inst}.{pin}")
                    if rate is None:
                        raise Unusable(f"{revision['name']}: no activity for {inst}.{pin}")
                    # Energy per edge pair and transitions per second, so half of their product
                    entry[2] += cell.energy[pin] * 1e-12 * rate[0] / 2
                    entry[3] += rate[0]
            row = unit_of(inst)
            group = "sequential (flip-flops, latches)" if kind == "registers" else "combinational"
        else:
            kind = "total"
            row = group
            if group not in FIGURE_GROUPS:
                group = ("sequential (flip-flops, latches)" if cell and cell.sequential and not cell.gate
                         else "combinational")
        units[row][kind] += internal + switching + leakage
        groups[group] = [a + b for a, b in zip(groups[group], parts)]
    return groups, units, totals, flops


def recovery(revision):
    """Cells that a sizing recovery could make smaller or take out."""
    layout = revision["layout"]
    smallest = {}
    for master in layout.liberty:
        found = DRIVE.match(master)
        if found and not any(fnmatch.fnmatch(master, pattern) for pattern in revision["dont_use"]):
            family, drive = found.group(1), int(found.group(2))
            smallest[family] = min(drive, smallest.get(family, drive))
    rows = defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = defaultdict(lambda: [0.0, 0.0])
    registers = [0, 0.0]
    for inst, (master, internal, switching, leakage) in revision["instances"].items():
        group = group_of(inst, master, revision["clock_kind"])
        cell = layout.liberty.get(master)
        if group and "repair buffers" in group:
            key = group
            source = repair_source(layout, inst)
        elif group is None and cell and cell.sequential and not cell.gate:
            found = DRIVE.match(master)
            if found and int(found.group(2)) > smallest.get(found.group(1), 0):
                registers[0] += 1
                registers[1] += internal + switching + leakage
            continue
        elif group in (None, "top-level logic", "port buffers (input, output)") and cell and not cell.sequential:
            found = DRIVE.match(master)
            if not found or int(found.group(2)) <= smallest.get(found.group(1), 0):
                continue
            key = "combinational cells above their smallest size"
            source = unit_of(inst) if "." in inst else "top level"
        else:
            continue
        rows[key][0] += 1
        rows[key][1] += internal + switching + leakage
        rows[key][2] += internal + leakage
        by_unit[source][0] += internal + switching + leakage
        by_unit[source][1] += internal + leakage
    return rows, by_unit, registers


def repair_source(layout, inst):
    """The unit that drives a top-level repair buffer's chain."""
    for _ in range(64):
        net = layout.net_of.get((inst, "A"))
        driver = layout.driver.get(net, ("PIN", None))[0] if net else "PIN"
        if driver == "PIN":
            return "ports"
        if "." in driver:
            return unit_of(driver)
        inst = driver
        if not inst.startswith(tuple(prefix for prefix, _ in REPAIR_KINDS) + ("input", "output")):
            return "top level"
    return "top level"


def write(revisions, assumed, out):
    names = [revision["name"] for revision in revisions]
    text = []

    def section(title, sentence):
        text.append(f"{title}\n{'=' * len(title)}\n\n{sentence}\n")

    text.append("Power by group and unit\n" + "#" * 23 + "\n")
    text.append("The figures come from the sign-off's power check at tt_025C_1v80 on the workload run, "
                "mode func. Revisions: " + ", ".join(f"{r['name']} ({r['folder']})" for r in revisions) + ".\n")

    results = []
    for revision in revisions:
        groups, units, totals, flops = classify(revision)
        count = defaultdict(float)
        for inst in revision["macros"]:
            count[revision["layout"].cells[inst]] += 1
        missing = [master for master in count if master not in assumed]
        if missing:
            raise Unusable(f"no assumed power for macro {missing[0]} in the limits")
        macro_assumed = sum(assumed[master] * n for master, n in count.items()) * 1e-3
        signoff = revision["figures"]["power_mw"] * 1e-3
        liberty_sum = sum(totals)
        if abs(liberty_sum + macro_assumed - signoff) * 1e3 > CLOSURE_MW:
            raise Unusable(f"{revision['name']}: instance power {liberty_sum * 1e3:.3f} mW plus {macro_assumed * 1e3:.1f} mW "
                           f"assumed is not the sign-off's {signoff * 1e3:.3f} mW")
        unit_sum = sum(sum(row.values()) for row in units.values()) + macro_assumed
        if abs(unit_sum - signoff) * 1e3 > CLOSURE_MW:
            raise Unusable(f"{revision['name']}: the unit rows sum to {unit_sum * 1e3:.3f} mW, not {signoff * 1e3:.3f} mW")
        group_sum = sum(sum(value) for value in groups.values()) + macro_assumed
        if abs(group_sum - signoff) * 1e3 > CLOSURE_MW:
            raise Unusable(f"{revision['name']}: the groups sum to {group_sum * 1e3:.3f} mW, not {signoff * 1e3:.3f} mW")
        results.append({"groups": groups, "units": units, "totals": totals, "flops": flops,
                        "assumed": macro_assumed, "signoff": signoff, "macros": len(revision["macros"])})

    # Figures
    section("Power figures", "The total holds each SRAM macro's assumed power on top of its Liberty power. "
            "Every group is in mW and the groups sum to the total.")
    group_names = ["SRAM macros (Liberty)", "macro clock gates", "clock tree buffers and inverters",
                   "clock gates (registers)", "clock mux (test)", "clock delay cells",
                   "sequential (flip-flops, latches)", "combinational", "fill, tap, decap and diode cells"]
    rows = [["total, sign-off figure"] + [f"{r['signoff'] * 1e3:.3f}" for r in results],
            ["internal"] + [milliwatts(r["totals"][0]) for r in results],
            ["switching"] + [milliwatts(r["totals"][1]) for r in results],
            ["leakage"] + [milliwatts(r["totals"][2]) for r in results],
            ["SRAM macros, assumed"] + [f"{r['assumed'] * 1e3:.3f}" for r in results]]
    for group in group_names:
        rows.append([group] + [milliwatts(sum(r["groups"][group])) if group in r["groups"] else "0.000" for r in results])
    rows.append(["clock network (tree, gates, mux, delays)"] +
                [milliwatts(sum(sum(r["groups"][g]) for g in group_names[1:6] if g in r["groups"])) for r in results])
    for key, label in (("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
                       ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro")):
        rows.append([f"sign-off's own {label} figure"] +
                    [f"{rv['figures'][key]:.3f}" if key in rv["figures"] else "—" for rv in revisions])
    text.append(table(*with_change(["Group (mW)"] + names, rows, list(range(1, len(names) + 1)))))

    text.append("The clock network is every cell that drives a net reached from the clock ports through "
                "buffers, inverters, delay cells, the test clock mux and clock gates, stopping at register "
                "and macro clock pins. Its count against the cells that drive the layout's USE CLOCK nets:\n")
    rows = []
    for revision in revisions:
        traced, marked = revision["clock_cells"], revision["use_clock_cells"]
        rows.append([revision["name"], len(traced), len(marked), len(traced - marked), len(marked - traced),
                     len(revision["sinks"]), len(revision["as_data"])])
    text.append(table(["Revision", "traced", "USE CLOCK", "traced only", "USE CLOCK only", "clock pins",
                       "clock as data"], rows))
    for revision in revisions:
        odd = sorted(revision["clock_cells"] ^ revision["use_clock_cells"])
        if odd:
            text.append(f"In {revision['name']}, the cells in one set only: "
                        + ", ".join(f"``{inst}``" for inst in odd[:8]) + (" and more" if len(odd) > 8 else "") + ".\n")
        if revision["as_data"]:
            text.append(f"In {revision['name']}, a clock reaches these pins as data: "
                        + ", ".join(f"``{inst}/{pin}``" for inst, pin in revision["as_data"][:8]) + ".\n")

    # Units
    section("Power by unit", "Each unit is a first-level instance of the tile, its power split into registers "
            "and logic. The clock network, the macros and the cells outside the units have rows of their own, "
            "and all rows sum to the total. Values are in mW.")
    order = []
    for r in results:
        for row in r["units"]:
            if row not in order:
                order.append(row)
    def rank(row):
        named = row in group_names or "buffers" in row or row in ("spare cells", "top-level logic")
        return (named, row.replace("g_butterfly", "a_butterfly"))
    order.sort(key=rank)
    header = ["Unit"]
    for name in names:
        header += [f"{name} registers", "logic", "total"]
    rows = []
    for row in order:
        line = [row]
        for r in results:
            values = r["units"].get(row)
            if values is None:
                line += ["—", "—", "—"]
            elif "total" in values:
                line += ["", "", milliwatts(values["total"])]
            else:
                line += [milliwatts(values["registers"]), milliwatts(values["logic"]),
                         milliwatts(values["registers"] + values["logic"])]
        rows.append(line)
    line = ["SRAM macros, assumed"]
    for r in results:
        line += ["", "", f"{r['assumed'] * 1e3:.3f}"]
    rows.append(line)
    line = ["sum of rows"]
    for r in results:
        line += ["", "", f"{(sum(sum(v.values()) for v in r['units'].values()) + r['assumed']) * 1e3:.3f}"]
    rows.append(line)
    text.append(table(*with_change(header, rows, [3 * (i + 1) for i in range(len(names))])))

    # Annotation
    section("Annotation", f"A folder fails when more than {UNANNOTATED_LIMIT:.0%} of the pins, or any register, "
            "clock gate or macro clock pin, has no activity from the workload run.")
    rows = [[rv["name"], rv["pins"], len(rv["unannotated"]), f"{len(rv['unannotated']) / max(rv['pins'], 1):.3%}",
             len(rv["unannotated_clock"])] for rv in revisions]
    text.append(table(["Revision", "pins", "unannotated", "fraction", "clock pins among them"], rows))

    # Macro ports
    section("Macro port duty", "A port is selected while its chip select is low, so its duty is one less the "
            "static probability of its csb net in the sign-off's activity. The clock pin's rate counts both "
            "edges, and the last column gives it as a share of core_clk's.")
    for revision in revisions:
        text.append(f"The ports of {revision['name']}:\n")
        text.append(table(*macro_rows(revision)))

    # Registers
    section("Register clock power", "A register's internal power in the typical view is mostly the energy "
            "of its clock pin on every edge, paid whether its data changes or not. The clock pin's own part is "
            "estimated from the Liberty energy of the pin's edges and its edge rate in the workload run, and "
            "the clocked share is the registers' mean edge rate over core_clk's. Per unit:")
    header = ["Unit"]
    for name in names:
        header += [f"{name} registers", "clocked", "internal mW", "clock pin mW", "uW each"]
    rows = []
    reference = [revision["activity"]["core_clk"][0] for revision in revisions]
    flop_units = sorted({u for r in results for u in r["flops"]}, key=rank)
    for unit in flop_units + ["all units"]:
        line = [unit]
        for r, clock in zip(results, reference):
            if unit == "all units":
                count, internal, pins, rate = (sum(v[i] for v in r["flops"].values()) for i in range(4))
            else:
                count, internal, pins, rate = r["flops"].get(unit, (0, 0.0, 0.0, 0.0))
            line += [count, f"{rate / count / clock:.3f}" if count else "—", milliwatts(internal),
                     milliwatts(pins), f"{internal / count * 1e6:.2f}" if count else "—"]
        rows.append(line)
    text.append(table(header, rows))

    # Sizing recovery
    section("Sizing recovery bound", "These cells could be made smaller or taken out by a sizing recovery: "
            "combinational cells above the smallest size of their function that the flow may use, outside the "
            "clock network and the spare cells, and the buffers that repair added. Their whole power is a loose "
            "upper bound on the gain. Their internal and leakage power is closer, since the switching power of "
            "the nets that they drive stays with whatever drives those nets afterwards.")
    recoveries = [recovery(revision) for revision in revisions]
    keys = sorted({k for rows_of, _, _ in recoveries for k in rows_of})
    header = ["Cells"]
    for name in names:
        header += [f"{name} count", "all mW", "internal and leakage mW"]
    rows = []
    for key in keys:
        line = [key]
        for rows_of, _, _ in recoveries:
            count, total, own = rows_of.get(key, (0, 0.0, 0.0))
            line += [count, milliwatts(total), milliwatts(own)]
        rows.append(line)
    line = ["all"]
    for rows_of, _, _ in recoveries:
        line += [sum(v[0] for v in rows_of.values()), milliwatts(sum(v[1] for v in rows_of.values())),
                 milliwatts(sum(v[2] for v in rows_of.values()))]
    rows.append(line)
    text.append(table(header, rows))
    for revision, (_, _, registers) in zip(revisions, recoveries):
        text.append(f"Registers above their smallest size are left out of the bound: {registers[0]} in "
                    f"{revision['name']}, drawing {registers[1] * 1e3:.3f} mW in all.\n")
    text.append("The same cells by the unit that drives them (a repair buffer counts with the unit at the "
                "start of its chain):\n")
    header = ["Unit"]
    for name in names:
        header += [f"{name} all mW", "internal and leakage mW"]
    rows = []
    for unit in sorted({u for _, by, _ in recoveries for u in by}, key=rank):
        line = [unit]
        for _, by, _ in recoveries:
            total, own = by.get(unit, (0.0, 0.0))
            line += [milliwatts(total), milliwatts(own)]
        rows.append(line)
    text.append(table(header, rows))

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(text))
    return results


def macro_rows(revision):
    layout, activity = revision["layout"], revision["activity"]
    reference = activity.get("core_clk")
    if reference is None:
        raise Unusable(f"{revision['name']}: no activity for core_clk")
    rows = []
    for inst in revision["macros"]:
        for port in ("0", "1"):
            select = layout.net_of.get((inst, f"csb{port}"))
            clock = layout.net_of.get((inst, f"clk{port}"))
            if select is None or clock is None:
                raise Unusable(f"{revision['name']}: {inst} has no net on csb{port} or clk{port}")
            select_activity = lookup(activity, layout, inst, f"csb{port}", select)
            clock_activity = lookup(activity, layout, inst, f"clk{port}", clock)
            gate = clock_source(layout, inst, f"clk{port}", revision["clock_nets"])
            rows.append([f"{inst}.csb{port}", select, f"{1 - select_activity[1]:.3f}",
                         f"{clock_activity[0] / 1e6:.2f}", f"{clock_activity[0] / reference[0]:.3f}",
                         gate or "none"])
    return (["Port", "csb net", "selected", "clock edges M/s", "of core_clk", "clock gate"], rows)


def lookup(activity, layout, inst, pin, net):
    """The activity that the sign-off set on a macro pin: its own, else its net's driver's."""
    for key in (f"{inst}.{pin}", ".".join(layout.driver.get(net, ("", ""))), net):
        if key in activity:
            return activity[key]
    raise Unusable(f"no activity for {inst}.{pin} (net {net})")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit and macro port.")
    parser.add_argument("--revision", nargs=2, action="append", metavar=("NAME", "DIR"), required=True)
    parser.add_argument("--limits", default="signoff/irsina_ntt.limits.toml")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        assumed = macro_assumption(arguments.limits)
        revisions = []
        for name, folder in arguments.revision:
            revision = read_revision(name, folder, arguments.settings)
            fraction = len(revision["unannotated"]) / max(revision["pins"], 1)
            print(f"{name}: {len(revision['unannotated'])} of {revision['pins']} pins unannotated ({fraction:.3%}), "
                  f"{len(revision['unannotated_clock'])} of them clock pins")
            if fraction > UNANNOTATED_LIMIT or revision["unannotated_clock"]:
                raise Unusable(f"{name}: {len(revision['unannotated'])} pins unannotated ({fraction:.3%}, limit "
                               f"{UNANNOTATED_LIMIT:.0%}), {len(revision['unannotated_clock'])} clock pins")
            revisions.append(revision)
        results = write(revisions, assumed, arguments.out)
    except Unusable as error:
        fail(str(error))
    for revision, result in zip(revisions, results):
        print(f"{revision['name']}: {result['signoff'] * 1e3:.3f} mW, rows close to the sign-off's figure")
    print(f"PASS power tables written to {arguments.out}")


if __name__ == "__main__":
    main()
