#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_manifest.py : hand-off README, sign-off files, manifest
# ---------------------------------------------------------------

import argparse
import datetime
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys
import tomllib

CORNERS = (
    ("ss_100C_1v60", "slow", "maximum RC", "setup"),
    ("ff_n40C_1v95", "fast", "minimum RC", "hold"),
    ("tt_025C_1v80", "typical", "nominal RC", "typical"),
)

MODES = (
    ("func", "functional", "0", "0"),
    ("shift", "scan shift", "1", "1"),
    ("capture", "scan capture", "1", "0"),
)


def digest(path, kind="md5"):
    value = hashlib.new(kind)
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def table(header, rows):
    widths = [max([len(header[column])] + [len(row[column]) for row in rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule, ""]


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "-" * len(heading), ""]


# ---------------------------------------------------------------
# Sign-off configuration
# ---------------------------------------------------------------

def copy_configuration(config, folder):
    copied = []
    pending = [pathlib.Path(config)]
    while pending:
        source = pending.pop(0)
        if source in copied:
            continue
        with open(source, "rb") as stream:
            settings = tomllib.load(stream)
        target = folder / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copied.append(source)
        pending += [pathlib.Path(name) for name in settings.get("include", [])]
    return copied


# ---------------------------------------------------------------
# Origin
# ---------------------------------------------------------------

def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    return result.stdout


def origin():
    commit = git("rev-parse", "--short", "HEAD").strip()
    changes = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    untracked = [line[3:] for line in git("status", "--porcelain").splitlines() if line.startswith("??")]
    return commit, changes, untracked


def signoff_rows(path, layout):
    record = pathlib.Path(path)
    if not record.exists():
        return [("Sign-off record", f"none at ``{path}``")]
    report = json.loads(record.read_text())
    inputs = report.get("inputs", {})
    rows = [("Sign-off record", f"``{path}``, {report.get('verdict', 'no verdict')}")]
    for suffix in ("def", "gds"):
        name = f"{layout}.{suffix}"
        if name not in inputs:
            found = "not listed"
        elif inputs[name] == digest(name, "sha256"):
            found = "the same file (SHA-256)"
        else:
            found = "another file"
        rows.append((f"Its ``{suffix}``", found))
    return rows


# ---------------------------------------------------------------
# Check results
# ---------------------------------------------------------------

def slack_rows(checks, revision):
    rows = []
    for mode, *_ in MODES:
        written = {}
        project = {}
        for kind, store in (("flat", written), ("project", project)):
            path = checks / "sdc" / f"{revision}.{mode}.{kind}.txt"
            for line in path.read_text().splitlines():
                fields = line.split()
                store[fields[2]] = (float(fields[4]), float(fields[6]))
        for corner, *_ in CORNERS:
            setup, hold = written[corner]
            difference = max(abs(setup - project[corner][0]), abs(hold - project[corner][1]))
            rows.append((mode, corner, f"{setup:.3f}", f"{hold:.3f}", f"{1000 * difference:.3f}"))
    return rows


def liberty_rows(checks, revision):
    rows = []
    for corner, *_ in CORNERS:
        figures = {}
        for kind in ("flat", "view"):
            path = checks / "liberty" / f"{revision}.{corner}.{kind}.txt"
            for line in path.read_text().splitlines():
                fields = line.split()
                figures.setdefault(tuple(fields[2:5]), {})[kind] = float(fields[5])
        differences = [abs(pair["view"] - pair["flat"]) for pair in figures.values()]
        rows.append((f"{revision}.{corner}.lib", str(len(differences)), f"{1000 * max(differences):.1f}"))
    return rows


# ---------------------------------------------------------------
# README and manifest
# ---------------------------------------------------------------

def describe(revision, config, copied):
    files = {
        f"{revision}.gds": "layout, merged with the kit's cell and SRAM layouts",
        f"{revision}.lef": "abstract of the tile",
        f"{revision}.v": "netlist without supplies, fill, taps and decap",
        f"{revision}.pg.v": "netlist with supplies and every physical cell",
    }
    for corner, name, rc, _ in CORNERS:
        files[f"{revision}.{corner}.spef"] = f"parasitics at {rc}, for the {name} corner"
        files[f"{revision}.{corner}.lib"] = f"Liberty view at {corner}"
    for mode, name, *_ in MODES:
        files[f"{revision}.{mode}.sdc"] = f"constraints of the {name} mode, written out flat"
    for source in copied:
        role = "sign-off configuration" if str(source) == config else "included by the configuration"
        files[str(source)] = role
    files["README.rst"] = "this description"
    return files


DESCRIPTIONS = {
    "irsina_ntt": ["The tile irsina_ntt is one flat hardened block in sky130hd with ten"],
    "irsina_ntt_b2": ["The derivative irsina_ntt_b2, the tile at two butterflies, is one flat",
                      "hardened block in sky130hd with the tile's ports and its ten"],
    "irsina_ntt_f80": ["The speed grade irsina_ntt_f80, the tile at 80 MHz, is one flat hardened",
                       "block in sky130hd with the cell name irsina_ntt, the tile's ports, pins",
                       "and outline, and its ten"],
    "irsina_ntt_lp": ["The low-power part irsina_ntt_lp, the tile at 75 MHz within 115 mW, is one",
                      "flat hardened block in sky130hd with the cell name irsina_ntt, the tile's",
                      "ports, pins and outline, and its ten"],
}


def write_readme(arguments, folder, copied):
    revision = arguments.revision
    commit, changes, untracked = origin()
    if changes:
        state = f"{commit}, with uncommitted changes to {', '.join(f'``{name}``' for name in changes)}"
    else:
        state = f"{commit}, no uncommitted changes"
    if untracked:
        state += f", {len(untracked)} untracked files"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    routed = datetime.datetime.fromtimestamp(pathlib.Path(f"{arguments.layout}.def").stat().st_mtime,
                                             datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    checks = pathlib.Path(arguments.checks)
    files = describe(revision, arguments.config, copied)

    title = f"{revision} hand-off views, {arguments.title}"
    banner = f"README.rst : hand-off views of {revision}"
    text = [
        ".. " + "-" * 63,
        f".. {banner}",
        ".. " + "-" * 63,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        *DESCRIPTIONS[revision.split("-")[0]],
        "sky130_sram_1kbyte_1rw1r_32x256_8 macros. This revision is built for",
        f"core_clk at {arguments.period} ns and ring_clk at 40 ns.",
        "",
        *section(1, "Origin"),
        "The views were copied from the routed layout and the constraints written",
        "from it, as listed below.",
        "",
        *table(("Item", "Value"), [
            ("Layout", f"``{arguments.layout}.*``, from ``make {arguments.target}``"),
            ("Layout DEF written", routed),
            ("Folder written", written),
            ("Commit", state),
            *signoff_rows(arguments.record, arguments.layout),
        ]),
        *section(2, "Files"),
        "The folder holds the files below. ``MANIFEST.txt`` gives the MD5 sum and",
        "size in bytes of each of them.",
        "",
        *table(("File", "Contents"), [(f"``{name}``", text) for name, text in files.items()]),
        *section(3, "Corners"),
        "The corners are named as in the kit. Each pairs the kit's cell Liberty",
        "with one set of extraction rules. The SRAM has a typical view only, so",
        "it is timed with that view at every corner and derated by 10%.",
        "",
        *table(("Corner", "Extraction", "Used for"),
               [(corner, rc, use) for corner, _, rc, use in CORNERS]),
        *section(4, "Constraints"),
        "Each mode's file holds its clocks, uncertainty, case analysis, port",
        "delays, drivers, loads, derates and exceptions with every value written",
        "out. It reads in a plain timer with the netlist and parasitics of this",
        "folder and the kit's cell and SRAM Liberty, and nothing else. The port",
        "budgets count from a reference register (``-reference_pin``) chosen near",
        "the mean clock arrival of this layout's tree, so they hold for this",
        "layout only. The modes are listed below.",
        "",
        *table(("Mode", "File", "test_mode", "scan_en"),
               [(name, f"``{revision}.{mode}.sdc``", test, scan) for mode, name, test, scan in MODES]),
        "Timed with the written file, the worst slacks in ns are those below. The",
        "last column is the largest difference from the project's own SDC timed",
        "the same way, which must stay within 1 ps.",
        "",
        *table(("Mode", "Corner", "Setup", "Hold", "Diff (ps)"), slack_rows(checks, revision)),
        *section(5, "Liberty views"),
        "The views were written by the layout flow, one corner a session. Their",
        "delay arcs are nominal and take the derates of the run that reads them.",
        "Their setup and hold arcs already hold the tile's own 5% derates. Timed",
        "as one instance under this folder's functional constraints, each view",
        "must agree with the flat netlist within 20 ps at its probed port arcs",
        "(setup and hold at load_data[0], rand_data[0] and ring_in_data[0],",
        "clock-to-output at store_data[0] and ring_out_data[0]). The largest",
        "differences found are listed below.",
        "",
        *table(("View", "Figures", "Worst (ps)"), liberty_rows(checks, revision)),
        "Timing through the SRAMs rests on their typical view with a 10% derate,",
        "so every figure on those paths is an estimate.",
        "",
        *section(6, "Sign-off configuration"),
        f"``{arguments.config}`` is the sign-off configuration of this revision as",
        "it stood when the folder was written, with the files it includes. Its",
        "paths name the project's files.",
        "",
    ]
    (folder / "README.rst").write_text("\n".join(text))
    return files


def write_manifest(folder, files):
    present = sorted(str(path.relative_to(folder)) for path in folder.rglob("*")
                     if path.is_file() and path.name != "MANIFEST.txt")
    unknown = sorted(set(present) - set(files))
    missing = sorted(set(files) - set(present))
    if unknown or missing:
        for name in unknown:
            print(f"FAIL {folder}/{name}: not a hand-off file")
        for name in missing:
            print(f"FAIL {folder}/{name}: missing")
        return 1
    lines = [f"{digest(folder / name)}  {(folder / name).stat().st_size:>10}  {name}" for name in present]
    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {folder} holds {len(present)} files and MANIFEST.txt")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off README and manifest of one revision")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--title", required=True, help="revision in words, for the README's title")
    parser.add_argument("--period", required=True, help="core_clk period in ns")
    parser.add_argument("--layout", required=True, help="prefix of the routed layout's files")
    parser.add_argument("--target", required=True, help="make target that builds the layout")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--record", required=True, help="sign-off report of this revision")
    parser.add_argument("--checks", required=True, help="folder of the SDC and Liberty check results")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder)
    shutil.rmtree(folder / "signoff", ignore_errors=True)
    copied = copy_configuration(arguments.config, folder)
    files = write_readme(arguments, folder, copied)
    return write_manifest(folder, files)


if __name__ == "__main__":
    sys.exit(main())
