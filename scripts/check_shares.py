#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_shares.py : share separation on a flat gate netlist
# ---------------------------------------------------------------

import argparse
import collections
import contextlib
import io
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]

SHARE0 = 1
SHARE1 = 2
FRESH  = 4
JOINED = SHARE0 | SHARE1

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "COUT", "COUT_N", "SUM", "GCLK", "HI", "LO", "dout0", "dout1"}
CLOCK_PINS  = {"CLK", "CLK_N", "clk0", "clk1"}
FLOP_CELL   = re.compile(r"__(s?df|s?edf|dl[xr])")
MACRO_CELL  = "sky130_sram_1kbyte_1rw1r_32x256_8"
COEF_BANK   = re.compile(r"u_coef_share([01])_bank\d+\.u_macro$")
PRODUCT     = re.compile(r"share([01])_product")
CELL_SUFFIX = re.compile(r"\$_[A-Z_]+_$")

# Registers of the randomness port and the mask pipeline. A share register
# with one of them in its data cone is remasked; randomness that only reaches
# a share through an address or a select does not count.
FRESH_SOURCE = re.compile(r"^(u_rand_buffer\.|u_mask_buffer\.|g_mask\[\d+\]\.u_mask_reduce\.)")

LANE_BITS   = 24
LANE_SHARE  = 12

SPARE_PREFIX = "spare_"

# One public register takes load_data[31:0]
EXCEPTION_NAME   = "u_load_engine.twiddle_write_data"
EXCEPTION        = re.compile(r"^u_load_engine\.twiddle_write_data(\[|_|$)")
EXCEPTION_REASON = ("loads load_data[31:0] only while LOAD_TWIDDLE runs, "
                    "when the load bus carries public twiddle words; its "
                    "output is labelled public")


# ---------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"netlist: cannot read near {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    if position != len(text):
        raise SystemExit("netlist: unread text at the end")
    return result


def constant_bits(value):
    if "'" not in value:
        width, digits, base = 32, value, 10
    else:
        size, rest = value.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.modules = []
        self.ports = {}
        self.widths = {}
        self.cells = []
        self.assigns = []
        self.read(pathlib.Path(path).read_text())

    def bits_of(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self, stream, at):
        kind, value = stream[at]
        if value == "{":
            bits = []
            at += 1
            while stream[at][1] != "}":
                more, at = self.expression(stream, at)
                bits.extend(more)
                if stream[at][1] == ",":
                    at += 1
            return bits, at + 1
        if kind == "number":
            return constant_bits(value), at + 1
        if stream[at + 1][1] == "[":
            first = int(stream[at + 2][1])
            if stream[at + 3][1] == ":":
                second = int(stream[at + 4][1])
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)], at + 6
            return [f"{value}[{first}]"], at + 4
        return self.bits_of(value), at + 1

    def read(self, text):
        stream = tokens(text)
        stream.append(("symbol", ";"))
        at = 0
        while at < len(stream):
            kind, value = stream[at]
            if value in ("module", "endmodule"):
                if value == "module":
                    self.modules.append(stream[at + 1][1])
                while value == "module" and stream[at][1] != ";":
                    at += 1
                at += 1
                continue
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                direction = value
                at += 1
                span = None
                if stream[at][1] == "[":
                    span = (int(stream[at + 1][1]), int(stream[at + 3][1]))
                    at += 5
                while stream[at][1] != ";":
                    name = stream[at][1]
                    if name != ",":
                        if span:
                            self.widths[name] = span
                        if direction in ("input", "output", "inout"):
                            self.ports[name] = direction
                    at += 1
                at += 1
                continue
            if value == "assign":
                target, at = self.expression(stream, at + 1)
                source, at = self.expression(stream, at + 1)
                for left, right in zip(target, source):
                    self.assigns.append((left, right))
                at += 1
                continue
            if kind in ("name", "escaped"):
                cell_type = value
                at += 1
                if stream[at][1] == "#":
                    depth = 0
                    at += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(stream[at][1], 0)
                        at += 1
                        if depth == 0:
                            break
                name = stream[at][1]
                at += 2
                pins = {}
                while stream[at][1] != ")":
                    if stream[at][1] == ",":
                        at += 1
                        continue
                    pin = stream[at + 1][1]
                    at += 3
                    if stream[at][1] == ")":
                        pins[pin] = []
                        at += 1
                        continue
                    bits, at = self.expression(stream, at)
                    pins[pin] = bits
                    at += 1
                self.cells.append((cell_type, name, pins))
                at += 2
                continue
            if value == ";":
                at += 1
                continue
            raise SystemExit(f"netlist: unexpected {value!r}")


# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

def spare_ties(netlist, prefix):
    """Nets driven low by the spare groups' tie cells"""
    return {bit for cell_type, name, pins in netlist.cells
            if "__conb_" in cell_type and plain(name).startswith(prefix) for bit in pins.get("LO", [])}


def spare_cells(netlist, prefix):
    """Names of the unused and of the used cells whose name starts with prefix"""
    spares = [(cell_type, name, pins) for cell_type, name, pins in netlist.cells if plain(name).startswith(prefix)]
    ties = spare_ties(netlist, prefix)

    reads = collections.Counter()
    for cell_type, name, pins in netlist.cells:
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                reads.update(bits)
    reads.update(right for _, right in netlist.assigns)
    for port, direction in netlist.ports.items():
        if direction != "input":
            reads.update(netlist.bits_of(port))

    # A gate or flop with every input on a tie net and no output read
    unused = set()
    idle_reads = collections.Counter()
    for cell_type, name, pins in spares:
        if "__conb_" in cell_type:
            continue
        inputs = [bit for pin, bits in pins.items() if pin not in OUTPUT_PINS for bit in bits]
        outputs = [bit for pin, bits in pins.items() if pin in OUTPUT_PINS for bit in bits]
        if inputs and all(bit in ties for bit in inputs) and not any(reads[bit] for bit in outputs):
            unused.add(name)
            idle_reads.update(inputs)

    # A tie cell read by unused spares alone
    for cell_type, name, pins in spares:
        if "__conb_" in cell_type:
            outputs = [bit for pin, bits in pins.items() if pin in OUTPUT_PINS for bit in bits]
            if all(reads[bit] == idle_reads[bit] for bit in outputs):
                unused.add(name)

    used = sorted(name for _, name, _ in spares if name not in unused)
    return unused, used


def wrong_top(netlist, top):
    if netlist.modules != [top]:
        return f"the netlist holds module {', '.join(netlist.modules) or 'none'}, not {top}"
    return None


def rtl_sources(files):
    lines = (ROOT / files).read_text().splitlines()
    sources = [line.split("//")[0].strip() for line in lines]
    return [source for source in sources if source and not source.startswith("#")]


# ---------------------------------------------------------------
# Graph
# ---------------------------------------------------------------

def plain(name):
    return CELL_SUFFIX.sub("", name)


def register_name(name, pins):
    if re.match(r"^(_\d+_|\$)", name) and pins.get("Q"):
        return plain(pins["Q"][0])
    return plain(name)


def scan_class(name):
    if "share0" in name:
        return SHARE0
    if "share1" in name:
        return SHARE1
    return 0


class Cell:
    __slots__ = ("type", "name", "kind", "inputs", "outputs", "label", "restart")

    def __init__(self, cell_type, name, kind):
        self.type = cell_type
        self.name = name
        self.kind = kind
        self.inputs = {}
        self.outputs = {}
        self.label = 0
        self.restart = None


def build(netlist, skip=frozenset()):
    cells = []
    driver = {}
    readers = collections.defaultdict(list)

    for cell_type, name, pins in netlist.cells:
        if name in skip:
            continue
        if cell_type == MACRO_CELL:
            kind = "macro"
        elif not cell_type.startswith("sky130_fd_sc_hd__"):
            raise SystemExit(f"netlist: cell {name} has an unknown type {cell_type}")
        elif FLOP_CELL.search(cell_type):
            kind = "register"
        else:
            kind = "logic"
        outputs = {pin: bits for pin, bits in pins.items() if pin in OUTPUT_PINS}
        if not outputs:
            continue
        cell = Cell(cell_type, register_name(name, pins) if kind == "register" else plain(name), kind)
        cell.inputs = {pin: bits for pin, bits in pins.items() if pin not in OUTPUT_PINS}
        cell.outputs = outputs
        cells.append(cell)

    for left, right in netlist.assigns:
        cell = Cell("assign", left, "logic")
        cell.inputs = {"A": [right]}
        cell.outputs = {"X": [left]}
        cells.append(cell)

    for cell in cells:
        for pin, bits in cell.outputs.items():
            for bit in bits:
                if bit in driver:
                    raise SystemExit(f"netlist: {bit} has two drivers, {driver[bit].name} and {cell.name}")
                driver[bit] = cell
        for pin, bits in cell.inputs.items():
            for bit in bits:
                readers[bit].append((cell, pin))
    return cells, driver, readers


# ---------------------------------------------------------------
# Labelling
# ---------------------------------------------------------------

def input_label(netlist):
    labels = {}
    for name, direction in netlist.ports.items():
        if direction != "input":
            continue
        for bit in netlist.bits_of(name):
            index = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
            if name == "load_data":
                labels[bit] = SHARE0 if index % LANE_BITS < LANE_SHARE else SHARE1
            elif name == "rand_data":
                labels[bit] = FRESH
    return labels


def evaluate(cell, net_label):
    def union(pins):
        value = 0
        for pin in pins:
            for bit in cell.inputs[pin]:
                value |= net_label.get(bit, 0)
        return value

    if cell.kind == "logic":
        cell.label = union(cell.inputs)
        return {pin: {bit: cell.label for bit in bits} for pin, bits in cell.outputs.items()}

    if cell.kind == "register":
        cell.label = union([pin for pin in cell.inputs if pin not in CLOCK_PINS])
        if EXCEPTION.match(cell.name):
            value = 0
        elif cell.restart is not None:
            value = cell.restart | (cell.label & FRESH)
        else:
            value = cell.label
        return {pin: {bit: value for bit in bits} for pin, bits in cell.outputs.items()}

    # Macro: per-bit storage. A share on an address or select reaches every
    # bit, a fresh bit there does not mask the data read.
    control = union([pin for pin in cell.inputs if pin not in CLOCK_PINS and pin != "din0"]) & JOINED
    data = cell.inputs.get("din0", [])
    cell.label = union([pin for pin in cell.inputs if pin not in CLOCK_PINS])
    bank = COEF_BANK.search(cell.name)
    result = {}
    for pin, bits in cell.outputs.items():
        result[pin] = {}
        for position, bit in enumerate(bits):
            stored = net_label.get(data[position], 0) if position < len(data) else 0
            if bank and pin == "dout1":
                stored = SHARE0 if bank.group(1) == "0" else SHARE1
            result[pin][bit] = stored | control
    return result


def label_all(cells, readers, net_label):
    pending = collections.deque(cells)
    queued = set(id(cell) for cell in cells)
    evaluations = 0
    limit = 60 * len(cells)
    while pending:
        cell = pending.popleft()
        queued.discard(id(cell))
        evaluations += 1
        if evaluations > limit:
            raise SystemExit("labelling did not settle")
        for pin, bits in evaluate(cell, net_label).items():
            for bit, value in bits.items():
                if net_label.get(bit, 0) != value:
                    net_label[bit] = value
                    for reader, _ in readers.get(bit, ()):
                        if id(reader) not in queued:
                            queued.add(id(reader))
                            pending.append(reader)
    return evaluations


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def cone_leaves(cell, driver):
    leaves = set()
    seen = set()
    stack = [bit for pin in ("D", "DE") for bit in cell.inputs.get(pin, [])]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = driver.get(bit)
        if source is None or source.kind != "logic":
            leaves.add(bit)
            continue
        for bits in source.inputs.values():
            stack.extend(bits)
    return leaves


def remasked_registers(cells, driver, net_label):
    registers = [cell for cell in cells if cell.kind == "register"]
    leaves = {id(cell): [driver.get(bit) for bit in cone_leaves(cell, driver)] for cell in registers}
    remasked = set()
    changed = True
    while changed:
        changed = False
        for cell in registers:
            held = cell.label & JOINED
            if id(cell) in remasked:
                continue
            if cell.restart is not None:
                remasked.add(id(cell))
                changed = True
                continue
            if held not in (SHARE0, SHARE1):
                continue
            sources = [source for source in leaves[id(cell)] if source is not None]
            if (any(FRESH_SOURCE.match(source.name) for source in sources if source.kind == "register")
                    or any(id(source) in remasked and net_label.get(bit, 0) & held
                           for source in sources for bits in source.outputs.values() for bit in bits)):
                remasked.add(id(cell))
                changed = True
    return remasked


def product_cone_cells(cells, readers):
    allowed = {}

    def feeds_products_only(cell):
        key = id(cell)
        if key in allowed:
            return allowed[key]
        allowed[key] = False
        result = True
        for bits in cell.outputs.values():
            for bit in bits:
                users = readers.get(bit, ())
                if not users:
                    result = False
                for reader, pin in users:
                    if reader.kind == "register" and reader.restart is not None and pin in ("D", "DE"):
                        continue
                    if reader.kind == "logic" and (reader.label & JOINED) == JOINED and feeds_products_only(reader):
                        continue
                    result = False
        allowed[key] = result
        return result

    return {id(cell) for cell in cells
            if cell.kind == "logic" and (cell.label & JOINED) == JOINED and feeds_products_only(cell)}


def describe_spares(netlist, unused, used):
    flops = sum(1 for cell_type, name, _ in netlist.cells if name in unused and FLOP_CELL.search(cell_type))
    line = f"spares             {len(unused)} unused ({flops} flops) left out, {len(used)} in use"
    return line + (": " + " ".join(used) if used else "")


def describe(label):
    names = [name for flag, name in ((SHARE0, "share0"), (SHARE1, "share1"), (FRESH, "fresh")) if label & flag]
    return "+".join(names) if names else "public"


def check(path, show, top):
    started = time.time()
    netlist = Netlist(path)
    problem = wrong_top(netlist, top)
    if problem:
        print(f"FAIL top: {problem}")
        print("check_shares FAIL (1 fault)")
        return False
    unused, used = spare_cells(netlist, SPARE_PREFIX)
    cells, driver, readers = build(netlist, skip=unused)

    for cell in cells:
        if cell.kind == "register":
            match = PRODUCT.search(cell.name)
            if match:
                cell.restart = SHARE0 if match.group(1) == "0" else SHARE1

    net_label = input_label(netlist)
    evaluations = label_all(cells, readers, net_label)
    failures = []

    # Joined cells
    cone = product_cone_cells(cells, readers)
    downstream = []
    products = [cell for cell in cells
                if cell.kind == "register" and cell.restart is not None and (cell.label & JOINED) == JOINED]
    for cell in cells:
        if (cell.label & JOINED) != JOINED:
            continue
        if cell.kind == "register" and cell.restart is not None:
            continue
        if id(cell) in cone:
            continue
        carried = any((net_label.get(bit, 0) & JOINED) == JOINED
                      for pin, bits in cell.inputs.items() if pin not in CLOCK_PINS for bit in bits)
        if carried:
            downstream.append(f"joined: {cell.type} {cell.name} carries joined data")
        else:
            failures.append(f"joined: {cell.type} {cell.name} joins share 0 and share 1")
    failures.extend(downstream)

    # Cross-domain products
    remasked = remasked_registers(cells, driver, net_label)
    for cell in products:
        leaves = cone_leaves(cell, driver)
        labels = [net_label.get(bit, 0) for bit in leaves]
        if FRESH not in labels:
            failures.append(f"product: {cell.name} has no fresh bit in its cone")
        raw = 0
        for bit in leaves:
            source = driver.get(bit)
            held = net_label.get(bit, 0) & JOINED
            if held in (SHARE0, SHARE1) and not (source and id(source) in remasked):
                raw |= held
        if raw == JOINED:
            failures.append(f"product: {cell.name} holds two unremasked shares")

    # Coefficient banks hold their own share
    for cell in cells:
        bank = COEF_BANK.search(cell.name) if cell.kind == "macro" else None
        if bank:
            other = SHARE1 if bank.group(1) == "0" else SHARE0
            if cell.label & other:
                failures.append(f"bank: {cell.name} is written with {describe(other)} data")

    # Register names against labels
    exception = []
    for cell in cells:
        if cell.kind != "register":
            continue
        if EXCEPTION.match(cell.name):
            exception.append(cell)
            continue
        if (cell.label & JOINED) == JOINED:
            continue
        named = cell.restart if cell.restart is not None else scan_class(cell.name)
        held = cell.label & JOINED
        if held and held != named:
            failures.append(f"name: {cell.name} holds {describe(held)} data but is named "
                            f"{describe(named) if named else 'public'}")

    print(f"netlist            {path}")
    print(f"exception          {EXCEPTION_NAME}[31:0] ({len(exception)} flops): {EXCEPTION_REASON}")
    print(describe_spares(netlist, unused, used))
    if not exception:
        failures.append(f"exception: no register {EXCEPTION_NAME} found")

    counts = collections.Counter()
    for cell in cells:
        if cell.kind == "register" and cell.restart is not None and (cell.label & JOINED) == JOINED:
            counts["products"] += 1
        elif id(cell) in cone:
            counts["product logic"] += 1
        elif (cell.label & JOINED) == JOINED:
            counts["joined"] += 1
        elif cell.label & SHARE0:
            counts["share0"] += 1
        elif cell.label & SHARE1:
            counts["share1"] += 1
        elif cell.label & FRESH:
            counts["fresh"] += 1
        else:
            counts["public"] += 1
    print(f"cells              {len(cells)} with outputs, {evaluations} evaluations")
    for key in ("share0", "share1", "fresh", "public", "products", "product logic", "joined"):
        print(f"  {key:16s} {counts[key]}")

    for line in failures[:show]:
        print(f"FAIL {line}")
    if len(failures) > show:
        print(f"FAIL ... and {len(failures) - show} more")
    print(f"check_shares {'FAIL' if failures else 'PASS'} ({len(failures)} faults, {time.time() - started:.0f} s)")
    return not failures


# ---------------------------------------------------------------
# Open-synthesis variant
# ---------------------------------------------------------------

def synthesize_variant(patch, folder, top, files):
    folder = pathlib.Path(folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sources = rtl_sources(files)
    for source in sources:
        (folder / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, folder / source)
    if patch:
        subprocess.run(["patch", "-s", "-p0", "-d", str(folder), "-i", str(pathlib.Path(patch).resolve())],
                       check=True)

    pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    liberty = pdk / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    script = folder / "synth.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {liberty}",
        f"read_verilog -lib {pdk}/sky130_sram_macros/verilog/{MACRO_CELL}.v",
        "read_verilog -sv " + " ".join(sources),
        f"hierarchy -top {top}",
        f"synth -top {top}",
        f"dfflibmap -liberty {liberty}",
        f"abc -liberty {liberty}",
        "autoname t:*df*",
        "flatten",
        "hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO",
        "opt_clean -purge",
        f"write_verilog -noattr -noexpr {top}.variant.v",
    ]) + "\n")
    log = folder / "yosys.log"
    with open(log, "w") as output:
        status = subprocess.run(["yosys", "-q", "-s", "synth.ys"], cwd=folder, stdout=output,
                                stderr=subprocess.STDOUT, env={**os.environ, "TMPDIR": "/tmp"}).returncode
    if status:
        raise SystemExit(f"variant synthesis failed, see {log}")
    return folder / f"{top}.variant.v"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="flat sky130hd netlist")
    parser.add_argument("--variant", metavar="PATCH", help="synthesize the RTL with this patch by Yosys first")
    parser.add_argument("--open-synthesis", action="store_true", help="synthesize the RTL by Yosys first")
    parser.add_argument("--top", default="irsina_ntt", help="top module of the netlist and of the RTL")
    parser.add_argument("--files", default="rtl/files.f", help="file list of the RTL, from the project root")
    parser.add_argument("--work", default=str(ROOT / "build/checks/shares"))
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the check fails with TEXT")
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()

    path = arguments.netlist
    if arguments.variant or arguments.open_synthesis:
        name = pathlib.Path(arguments.variant).stem if arguments.variant else "rtl"
        path = synthesize_variant(arguments.variant, pathlib.Path(arguments.work) / name,
                                  arguments.top, arguments.files)
    if not path or not pathlib.Path(path).is_file():
        print(f"check_shares FAIL: no netlist {path}")
        return 1

    if not arguments.expect_fail:
        return 0 if check(path, arguments.show, arguments.top) else 1

    # Expected failure: the run passes only if a fault names TEXT
    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        passed = check(path, 10 ** 6, arguments.top)
    report = buffer.getvalue()
    print("\n".join(report.splitlines()[:12 + arguments.show]))
    found = [line for line in report.splitlines() if line.startswith("FAIL") and arguments.expect_fail in line]
    if passed or not found:
        print(f"expected failure not seen: '{arguments.expect_fail}'")
        return 1
    print(f"failed as expected: {found[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
