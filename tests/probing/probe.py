#!/usr/bin/env python3
# ---------------------------------------------------------------
# probe.py : first-order and glitch-extended probing in simulation
# ---------------------------------------------------------------

import argparse
import concurrent.futures
import hashlib
import json
import math
import os
import pathlib
import re
import subprocess
import sys

import numpy as np

import units

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
THREADS = 2
WARMUP = 40
FAMILY_ALPHA = 1e-3
POOL_BELOW = 10
POOL_LIMIT = 0.10
KEY_BITS = 24

CLOCK_DRIVERS = ("$_DFF_", "$_DFFE_", "$_DLATCH_")
GATES = {
    "$_BUF_":    ("A",),
    "$_NOT_":    ("A",),
    "$_AND_":    ("A", "B"),
    "$_OR_":     ("A", "B"),
    "$_XOR_":    ("A", "B"),
    "$_NAND_":   ("A", "B"),
    "$_NOR_":    ("A", "B"),
    "$_XNOR_":   ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_":  ("A", "B"),
    "$_MUX_":    ("A", "B", "S"),
}
GATE_EXPRESSIONS = {
    "$_BUF_":    "{A}",
    "$_NOT_":    "~{A}",
    "$_AND_":    "{A} & {B}",
    "$_OR_":     "{A} | {B}",
    "$_XOR_":    "{A} ^ {B}",
    "$_NAND_":   "~({A} & {B})",
    "$_NOR_":    "~({A} | {B})",
    "$_XNOR_":   "~({A} ^ {B})",
    "$_ANDNOT_": "{A} & ~{B}",
    "$_ORNOT_":  "{A} | ~{B}",
    "$_MUX_":    "{S} ? {B} : {A}",
}


# ---------------------------------------------------------------
# Design files
# ---------------------------------------------------------------

def listed_files(files):
    lines = [line.split("//")[0].strip() for line in (ROOT / files).read_text().splitlines()]
    return [ROOT / line for line in lines if line and not line.startswith("#")]


def design_files(top, variant, build, files):
    # One module per file, named as the file: follow instantiations from the top
    paths = listed_files(files) if files else (ROOT / "rtl").glob("*.v")
    available = {path.stem: path for path in paths}
    if top not in available:
        raise SystemExit(f"probe: no file {top}.v in {files or 'rtl/'}")
    if variant is not None:
        header = re.search(r"^\+\+\+ (\S+)", variant.read_text(), re.M)
        target = ROOT / header.group(1)
        if target.stem not in available or available[target.stem] != target:
            raise SystemExit(f"probe: {variant.name} patches {header.group(1)}, which is not a design file")
        patched = build / target.name
        subprocess.run(["patch", "-s", "-o", str(patched), str(target), str(variant)], check=True)
        available[target.stem] = patched

    wanted = [top]
    chosen = []
    while wanted:
        name = wanted.pop()
        if name in chosen:
            continue
        chosen.append(name)
        text = re.sub(r"//.*", "", available[name].read_text())
        for other in available:
            if other not in chosen and re.search(rf"^\s*{other}\s*(#|\w+\s*\()", text, re.M):
                wanted.append(other)
    return [available[name] for name in chosen]


def synthesize(unit, files, build):
    script = "\n".join([
        f"read_verilog {HERE / 'cell_models.v'}",
        *[f"read_verilog {path}" for path in files],
        f"hierarchy -check -top {unit.top}",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        "techmap",
        "opt_expr",
        "opt_clean",
        f"write_json {build / 'netlist.json'}",
    ])
    (build / "netlist.ys").write_text(script + "\n")
    subprocess.run(["yosys", "-q", "-l", str(build / "yosys.log"), "-s", str(build / "netlist.ys")],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    design = json.loads((build / "netlist.json").read_text())
    return design["modules"][unit.top]


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------

class Netlist:
    def __init__(self, module_name, module, clock):
        self.ports = module["ports"]
        self.cells = [cell for cell in module["cells"].values() if cell["type"] != "$scopeinfo"]

        # Names: prefer visible names, then the shortest; note the module
        # that declares each visible name
        scopes = {"": module_name}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
                scopes[name] = cell["attributes"]["module"]
        names = {}
        self.owners = {}
        for name, entry in module["netnames"].items():
            path = entry["attributes"].get("hdlname", "").split(" ")[:-1]
            owner = scopes.get(".".join(path))
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    label = name if len(entry["bits"]) == 1 else f"{name}[{entry.get('offset', 0) + index}]"
                    names.setdefault(bit, []).append((entry.get("hide_name", 0), len(label), label))
                    if not entry.get("hide_name", 0):
                        self.owners.setdefault(bit, []).append((owner, label))
        self.aliases = {bit: [label for _, _, label in sorted(entries)] for bit, entries in names.items()}

        # Drivers
        self.gate_inputs = {}
        self.gate_cells = {}
        self.storage = []
        for cell in self.cells:
            kind = cell["type"]
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
            if kind in GATES:
                self.gate_inputs[pins["Y"]] = [pins[pin] for pin in GATES[kind]]
                self.gate_cells[pins["Y"]] = (kind, pins)
            elif kind.startswith(CLOCK_DRIVERS):
                pins["module"] = pathlib.Path(cell["attributes"].get("src", "").split(":")[0]).stem
                self.storage.append((kind, pins))
            else:
                raise SystemExit(f"probe: no model for cell type {kind}")

        self.inputs = []
        self.outputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                self.inputs += [(name, index, bit) for index, bit in enumerate(port["bits"])]
            else:
                self.outputs[name] = port["bits"]
        self.clock_bit = self.ports[clock]["bits"][0]

        bits = set(self.gate_inputs) | {pins["Q"] for _, pins in self.storage}
        bits |= {bit for _, _, bit in self.inputs}
        for cell in self.cells:
            bits |= {bit[0] for bit in cell["connections"].values() if isinstance(bit[0], int)}
        self.nets = sorted(bits)
        self.column = {bit: index for index, bit in enumerate(self.nets)}

    def register_names(self, pins):
        # The names a register has in the module that declares it, without
        # the port names it takes on in the modules around
        own = [label for owner, label in self.owners.get(pins["Q"], []) if owner == pins["module"]]
        return own or self.aliases.get(pins["Q"], [f"net{pins['Q']}"])

    def name(self, bit):
        return self.aliases.get(bit, [f"net{bit}"])[0]

    def sources(self):
        # Register-bounded cone of every net: the set of flop, latch and port
        # bits that reach it through gates alone, as a bit mask over sources
        source_bits = [bit for _, _, bit in self.inputs] + [pins["Q"] for _, pins in self.storage]
        self.source_index = {bit: index for index, bit in enumerate(source_bits)}
        cone = {bit: 1 << index for bit, index in self.source_index.items()}
        for bit in self.nets:
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in cone:
                    stack.pop()
                    continue
                pending = [pin for pin in self.gate_inputs.get(top, []) if isinstance(pin, int) and pin not in cone]
                if pending:
                    stack += pending
                    continue
                mask = 0
                for pin in self.gate_inputs.get(top, []):
                    if isinstance(pin, int):
                        mask |= cone[pin]
                cone[top] = mask
                stack.pop()
        self.source_bits = source_bits
        return cone


# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------

def literal(pin):
    if isinstance(pin, int):
        return f"n{pin}"
    return {"0": "1'b0", "1": "1'b1"}.get(pin, "1'bx")


def write_bench(netlist, build, cycles):
    lines = ["`timescale 1ns / 1ps", "", "module probe_netlist (input wire clk, input wire [%d:0] stimulus);" % (len(netlist.inputs) - 1)]
    storage_outputs = {pins["Q"] for _, pins in netlist.storage}
    for bit in netlist.nets:
        lines.append(f"    {'reg ' if bit in storage_outputs else 'wire'} n{bit};")

    for position, (name, _, bit) in enumerate(netlist.inputs):
        source = "clk" if bit == netlist.clock_bit else f"stimulus[{position}]"
        lines.append(f"    assign n{bit} = {source};")

    for output, (kind, pins) in netlist.gate_cells.items():
        expression = GATE_EXPRESSIONS[kind].format(**{pin: literal(value) for pin, value in pins.items()})
        lines.append(f"    assign n{output} = {expression};")

    for kind, pins in netlist.storage:
        q = f"n{pins['Q']}"
        d = literal(pins["D"])
        if kind.startswith("$_DLATCH_"):
            level = "" if kind[9] == "P" else "!"
            lines.append(f"    always @* if ({level}{literal(pins['E'])}) {q} = {d};")
            continue
        flags = kind.strip("$_").split("_")[1]
        edge = "posedge" if flags[0] == "P" else "negedge"
        enable = ""
        if kind.startswith("$_DFFE_"):
            enable_level = flags[-1]
            enable = f"if ({'' if enable_level == 'P' else '!'}{literal(pins['E'])}) "
            flags = flags[:-1]
        if len(flags) == 3:
            reset_edge = "posedge" if flags[1] == "P" else "negedge"
            reset_active = ("" if flags[1] == "P" else "!") + literal(pins["R"])
            lines.append(f"    always @({edge} {literal(pins['C'])} or {reset_edge} {literal(pins['R'])}) "
                         f"if ({reset_active}) {q} <= 1'b{flags[2]}; else {enable}{q} <= {d};")
        elif len(flags) == 1:
            lines.append(f"    always @({edge} {literal(pins['C'])}) {enable}{q} <= {d};")
        else:
            raise SystemExit(f"probe: no model for cell type {kind}")

    # Dump every net, first net in the lowest bit
    lines.append("    task dump(input integer file);")
    lines.append("        $fwrite(file, \"%h\\n\", {" + ", ".join(f"n{bit}" for bit in reversed(netlist.nets)) + "});")
    lines.append("    endtask")
    lines.append("endmodule")
    lines.append("")
    lines += [
        "module probe_bench;",
        "    reg clk;",
        f"    reg [{len(netlist.inputs) - 1}:0] stimulus;",
        f"    reg [{len(netlist.inputs) - 1}:0] memory [0:{cycles - 1}];",
        "    integer cycle;",
        "    integer file;",
        "    reg [1023:0] stimulus_file;",
        "    reg [1023:0] dump_file;",
        "    probe_netlist dut (.clk(clk), .stimulus(stimulus));",
        "    initial begin",
        "        if (!$value$plusargs(\"stimulus=%s\", stimulus_file) || !$value$plusargs(\"dump=%s\", dump_file)) begin",
        "            $display(\"probe_bench: +stimulus= and +dump= are required\");",
        "            $finish;",
        "        end",
        "        $readmemh(stimulus_file, memory);",
        "        file = $fopen(dump_file, \"w\");",
        "        clk = 1'b0;",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            stimulus = memory[cycle];",
        "            #4;",
        "            dut.dump(file);",
        "            #1 clk = 1'b1;",
        "            #5 clk = 1'b0;",
        "        end",
        "        $fclose(file);",
        "        $display(\"probe_bench: done\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    (build / "probe_bench.v").write_text("\n".join(lines) + "\n")

    # Flops start from random values, and the warm-up cycles are dropped
    built = subprocess.run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--x-initial", "unique",
                            "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                            "--top-module", "probe_bench", "-Mdir", str(build / "obj"), str(build / "probe_bench.v")],
                           capture_output=True, text=True)
    if built.returncode != 0:
        raise SystemExit(f"probe: the bench did not build\n{built.stdout[-3000:]}{built.stderr[-3000:]}")


def write_stimulus(netlist, ports, path):
    columns = []
    for name, index, bit in netlist.inputs:
        if bit == netlist.clock_bit:
            columns.append(np.zeros(len(next(iter(ports.values()))), dtype=np.uint8))
        else:
            columns.append(ports[name][:, index])
    matrix = np.stack(columns, axis=1).astype(np.uint8)
    width = matrix.shape[1]
    padded = np.zeros((matrix.shape[0], (width + 3) // 4 * 4), dtype=np.uint8)
    padded[:, :width] = matrix
    nibbles = (padded.reshape(matrix.shape[0], -1, 4) << np.arange(4)).sum(axis=2)[:, ::-1]
    digits = np.frombuffer(b"0123456789abcdef", dtype=np.uint8)[nibbles]
    text = np.concatenate([digits, np.full((matrix.shape[0], 1), ord("\n"), dtype=np.uint8)], axis=1)
    path.write_bytes(text.tobytes())


def simulate(build, run, seed):
    log = subprocess.run([str(build / "obj/Vprobe_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                          f"+stimulus={build / (run + '.stimulus')}", f"+dump={build / (run + '.dump')}"],
                         capture_output=True, text=True)
    if "probe_bench: done" not in log.stdout:
        raise SystemExit(f"probe: the {run} simulation did not finish\n{log.stdout}{log.stderr}")


def read_dump(path, count):
    data = np.frombuffer(path.read_bytes(), dtype=np.uint8)
    length = (count + 3) // 4
    rows = data.reshape(-1, length + 1)[:, :length]
    table = np.full(256, 255, dtype=np.uint8)
    for value, char in enumerate(b"0123456789abcdef"):
        table[char] = value
    nibbles = table[rows[WARMUP:, ::-1]]
    if (nibbles == 255).any():
        raise SystemExit(f"probe: unknown values in {path.name} after {WARMUP} cycles")
    bits = ((nibbles[:, :, None] >> np.arange(4, dtype=np.uint8)) & 1).reshape(nibbles.shape[0], -1)[:, :count]
    return np.ascontiguousarray(bits.T)


# ---------------------------------------------------------------
# Statistics
# ---------------------------------------------------------------

def upper_gamma(a, x):
    # Regularized upper incomplete gamma Q(a, x): series below a + 1,
    # continued fraction above
    if x <= 0:
        return 1.0
    log_front = a * math.log(x) - x - math.lgamma(a)
    if x < a + 1:
        term = 1.0 / a
        total = term
        for step in range(1, 100000):
            term *= x / (a + step)
            total += term
            if term < total * 1e-15:
                break
        return max(0.0, 1.0 - math.exp(log_front) * total)
    tiny = 1e-300
    b = x + 1 - a
    c = 1 / tiny
    d = 1 / b
    h = d
    for step in range(1, 100000):
        an = -step * (step - a)
        b += 2
        d = an * d + b
        d = tiny if abs(d) < tiny else d
        c = b + an / c
        c = tiny if abs(c) < tiny else c
        d = 1 / d
        delta = d * c
        h *= delta
        if abs(delta - 1) < 1e-15:
            break
    return math.exp(log_front) * h


def homogeneity(counts_a, counts_b):
    # Pearson chi-square of two histograms over the same cells, with cells
    # under POOL_BELOW samples in all pooled into one
    total = counts_a + counts_b
    keep = total >= POOL_BELOW
    pooled = total[~keep].sum()
    sparse = pooled > POOL_LIMIT * total.sum()
    table_a = np.append(counts_a[keep], counts_a[~keep].sum())
    table_b = np.append(counts_b[keep], counts_b[~keep].sum())
    if pooled == 0:
        table_a = table_a[:-1]
        table_b = table_b[:-1]
    cells = len(table_a)
    if cells < 2:
        return 0.0, 0, 1.0, sparse
    size_a = table_a.sum()
    size_b = table_b.sum()
    share = (table_a + table_b) / (size_a + size_b)
    expect_a = share * size_a
    expect_b = share * size_b
    statistic = float((((table_a - expect_a) ** 2) / expect_a).sum() + (((table_b - expect_b) ** 2) / expect_b).sum())
    return statistic, cells - 1, upper_gamma((cells - 1) / 2, statistic / 2), sparse


def joint_keys(values, members):
    keys = np.zeros(values.shape[1], dtype=np.int64)
    for shift, row in enumerate(members):
        keys |= values[row].astype(np.int64) << shift
    return keys


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def domain(labels):
    found = {("share0" in label, "share1" in label) for label in labels}
    if (True, True) in found or ((True, False) in found and (False, True) in found):
        return "both"
    if (True, False) in found:
        return "share0"
    if (False, True) in found:
        return "share1"
    return "public"


def main():
    parser = argparse.ArgumentParser(description="probing test of one unit in simulation")
    parser.add_argument("unit", choices=sorted(units.UNITS))
    parser.add_argument("--variant", type=pathlib.Path, help="patch on one rtl file, for a bad case")
    parser.add_argument("--samples", type=int, help="sharings per secret")
    parser.add_argument("--secrets", help="A:B, each a comma list, as the unit reads it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--files", help="file list of the RTL, from the project root (default every rtl/*.v)")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/unit_converter/probing")
    parser.add_argument("--plain-only", action="store_true", help="skip the glitch-extended probes")
    parser.add_argument("--expect-leak", choices=["plain", "glitch", "structure"],
                        help="pass only if this test flags a leak (for a bad case)")
    args = parser.parse_args()

    unit = units.UNITS[args.unit]
    samples = args.samples or unit.samples
    secrets = unit.secrets if args.secrets is None else [unit.parse_secret(text) for text in args.secrets.split(":")]
    glitch = unit.glitch and not args.plain_only
    tag = unit.name + ("_" + args.variant.stem if args.variant else "")

    # patch will not write through a symbolic link on a relative path, and
    # build/ is one, so the folder is made absolute.
    build = args.work.absolute() / tag
    build.mkdir(parents=True, exist_ok=True)
    cycles = samples + WARMUP

    # Netlist and bench
    files = design_files(unit.top, args.variant, build, args.files)
    netlist = Netlist(unit.top, synthesize(unit, files, build), unit.clock)
    cone = netlist.sources()
    write_bench(netlist, build, cycles)

    # Stimulus and simulation, one run a secret
    rng = np.random.default_rng(args.seed)
    stimuli = {}
    for run, secret in zip(("a", "b"), secrets):
        stimuli[run] = unit.stimulus(secret, rng, cycles)
        write_stimulus(netlist, stimuli[run], build / f"{run}.stimulus")
    with concurrent.futures.ThreadPoolExecutor(THREADS) as pool:
        list(pool.map(lambda run: simulate(build, run, args.seed + 1), ("a", "b")))
    values = {run: read_dump(build / f"{run}.dump", len(netlist.nets)) for run in ("a", "b")}

    report = [f"unit {unit.name}" + (f", variant {args.variant.name}" if args.variant else ""),
              f"secrets A {secrets[0]}, B {secrets[1]}, {values['a'].shape[1]} sharings a secret "
              f"(after {WARMUP} warm-up cycles), seed {args.seed}",
              f"netlist: {len(netlist.nets)} nets, {len(netlist.gate_cells)} gates, {len(netlist.storage)} "
              f"flops and latches, {len(netlist.inputs)} input bits",
              f"sources from {args.files or 'rtl/*.v'}:"]
    for path in sorted(files):
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        report.append(f"    {digest} {os.path.relpath(path, ROOT)}")
    failures = []

    # Outputs must be right, or the probes say nothing
    for run, secret in zip(("a", "b"), secrets):
        outputs = {name: values[run][[netlist.column[bit] for bit in bits]].T for name, bits in netlist.outputs.items()}
        for problem in unit.check(outputs, secret):
            failures.append(f"function, secret {secret}: {problem}")

    # Cones and their domains
    source_labels = {index: [f"{name}[{position}]"] for index, (name, position, _) in enumerate(netlist.inputs)}
    for offset, (_, pins) in enumerate(netlist.storage):
        source_labels[len(netlist.inputs) + offset] = netlist.register_names(pins)
    clock_index = netlist.source_index[netlist.clock_bit]
    latch_sources = {netlist.source_index[pins["Q"]] for kind, pins in netlist.storage if kind.startswith("$_DLATCH_")}
    clock_mask = 1 << clock_index
    for index in latch_sources:
        clock_mask |= 1 << index

    def members(mask):
        return [index for index in range(mask.bit_length()) if mask >> index & 1]

    def cone_domain(mask):
        return domain([label for index in members(mask) for label in source_labels[index]])

    # Structure: a cone that joins the shares may end only in a product register
    joined = []
    product_cones = []
    for kind, pins in netlist.storage:
        if not isinstance(pins["D"], int):
            continue
        labels = netlist.register_names(pins)
        if domain(labels) == "both":
            joined.append(f"{labels[0]} is named for both shares")
        if cone_domain(cone[pins["D"]]) == "both":
            if any("product" in label for label in labels):
                product_cones.append((labels[0], cone[pins["D"]]))
            else:
                joined.append(f"{labels[0]} joins share 0 and share 1 outside a product register")
    for name, bits in netlist.outputs.items():
        if any(isinstance(bit, int) and cone_domain(cone[bit]) == "both" for bit in bits):
            joined.append(f"output {name} joins share 0 and share 1")
    report.append(f"structure: {len(product_cones)} cross-domain product registers, "
                  f"{len(joined)} other cones that join share 0 and share 1")
    for name in joined[:20]:
        failures.append(f"structure: {name}")

    # Probes
    probe_nets = [bit for bit in netlist.nets if not cone[bit] & clock_mask and bit != netlist.clock_bit]
    plain_rows = [netlist.column[bit] for bit in probe_nets]
    glitch_masks = {}
    if glitch:
        for bit in probe_nets:
            if cone[bit]:
                glitch_masks.setdefault(cone[bit], bit)
    tests = len(plain_rows) + len(glitch_masks)
    threshold = FAMILY_ALPHA / max(tests, 1)
    report.append(f"probes: {len(plain_rows)} nets (settled value), {len(glitch_masks)} distinct glitch-extended "
                  f"cones; a probe leaks when its chi-square p-value is below {threshold:.2e} "
                  f"({FAMILY_ALPHA} over {tests} tests)")

    # Settled value of every net
    ones_a = values["a"][plain_rows].sum(axis=1, dtype=np.int64)
    ones_b = values["b"][plain_rows].sum(axis=1, dtype=np.int64)
    size_a = values["a"].shape[1]
    size_b = values["b"].shape[1]
    plain_leaks = []
    plain_worst = 1.0
    for row, bit in enumerate(probe_nets):
        counts_a = np.array([size_a - ones_a[row], ones_a[row]])
        counts_b = np.array([size_b - ones_b[row], ones_b[row]])
        statistic, freedom, p_value, _ = homogeneity(counts_a, counts_b)
        plain_worst = min(plain_worst, p_value)
        if p_value < threshold:
            plain_leaks.append((p_value, netlist.name(bit), ones_a[row] / size_a, ones_b[row] / size_b))
    plain_leaks.sort()
    report.append(f"settled values: {len(plain_leaks)} of {len(plain_rows)} nets leak, smallest p-value {plain_worst:.3g}")
    for p_value, name, rate_a, rate_b in plain_leaks[:12]:
        report.append(f"    leak p={p_value:.3g} {name}: P(1) {rate_a:.3f} under A, {rate_b:.3f} under B")

    # Register inputs of every cone, jointly
    glitch_leaks = []
    untested = []
    glitch_worst = 1.0
    product_masks = {mask for _, mask in product_cones}
    product_tested = 0
    product_leaks = 0
    for mask, bit in glitch_masks.items():
        rows = [netlist.column[netlist.source_bits[index]] for index in members(mask)]
        if len(rows) > KEY_BITS:
            untested.append((netlist.name(bit), len(rows), "too many register inputs"))
            continue
        keys_a = joint_keys(values["a"], rows)
        keys_b = joint_keys(values["b"], rows)
        cells, inverse = np.unique(np.concatenate([keys_a, keys_b]), return_inverse=True)
        counts_a = np.bincount(inverse[:len(keys_a)], minlength=len(cells))
        counts_b = np.bincount(inverse[len(keys_a):], minlength=len(cells))
        statistic, freedom, p_value, sparse = homogeneity(counts_a, counts_b)
        if sparse and p_value >= threshold:
            untested.append((netlist.name(bit), len(rows), "too few samples a cell"))
            continue
        glitch_worst = min(glitch_worst, p_value)
        if mask in product_masks:
            product_tested += 1
        if p_value < threshold:
            if mask in product_masks:
                product_leaks += 1
            names = ", ".join(source_labels[index][0] for index in members(mask))
            glitch_leaks.append((p_value, netlist.name(bit), len(rows), names))
    if glitch:
        glitch_leaks.sort()
        report.append(f"glitch-extended: {len(glitch_leaks)} of {len(glitch_masks)} cones leak "
                      f"({product_leaks} of the {product_tested} feeding product registers), "
                      f"{len(untested)} untested, smallest p-value {glitch_worst:.3g}")
        for p_value, name, size, names in glitch_leaks[:12]:
            report.append(f"    leak p={p_value:.3g} cone of {name}, {size} register inputs: {names}")
        for name, size, reason in untested[:12]:
            report.append(f"    untested: cone of {name}, {size} register inputs, {reason}")
        for name, size, reason in untested:
            failures.append(f"glitch-extended: cone of {name} untested ({reason})")

    # Verdict
    for line in report:
        print(line)
    for line in failures:
        print("FAIL " + line)
    (build / "report.txt").write_text("\n".join(report + ["FAIL " + line for line in failures]) + "\n")
    leaks = {"plain": bool(plain_leaks), "glitch": bool(glitch_leaks),
             "structure": any(line.startswith("structure") for line in failures)}
    if args.expect_leak:
        found = leaks[args.expect_leak] and not any(line.startswith("function") for line in failures)
        print(f"{'PASS' if found else 'FAIL'}: the {args.expect_leak} test "
              f"{'flags' if found else 'does not flag'} {args.variant.name if args.variant else unit.name}, "
              f"which it must")
        return 0 if found else 1
    passed = not failures and not plain_leaks and not glitch_leaks
    print(f"{'PASS' if passed else 'FAIL'}: {unit.name} probing, "
          f"{'no leak found' if passed else 'see above'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
