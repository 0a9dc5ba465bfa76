#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_latency.py : writeback, converter and write path latency
# ---------------------------------------------------------------

import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT    = pathlib.Path(__file__).resolve().parents[1]
THREADS = 1
sys.path.insert(0, str(ROOT / "scripts"))

import check_shares

# The specification's limits
BUTTERFLY_LIMIT  = 10
CONVERTER_LIMIT  = 14
WRITE_PATH_LIMIT = 0

SPARE_PREFIX     = "spare_"

BANK_PINS        = ("din0", "addr0", "csb0")
COEF_BANK        = re.compile(r"u_coef_share[01]_bank\d+\.u_macro$")
BUTTERFLY_OUTPUT = re.compile(r"^g_butterfly\[\d\]\.u_butterfly\.u_share[01]\.(first|second)_output")
WRITE_ADDRESS    = re.compile(r"^u_address_unit\.(write_address|write_enable)")


# ---------------------------------------------------------------
# Bench on the RTL
# ---------------------------------------------------------------

def rtl_sources(files, variant, work):
    sources = check_shares.rtl_sources(files)
    if not variant:
        return [str(ROOT / source) for source in sources]
    copy = work / "variant"
    if copy.exists():
        shutil.rmtree(copy)
    for source in sources:
        (copy / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / source, copy / source)
    subprocess.run(["patch", "-s", "-p0", "-d", str(copy), "-i", str(pathlib.Path(variant).resolve())], check=True)
    return [str(copy / source) for source in sources]


def run_bench(top, files, variant, work):
    pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    cells = pdk / "sky130_fd_sc_hd/verilog"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(THREADS),
               f"-DDUT_TOP={top}", "--top-module", "latency_tb", "--Mdir", str(work / "obj"), "-o", "latency_tb",
               *rtl_sources(files, variant, work),
               str(pdk / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"),
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"),
               str(ROOT / "tests/latency/latency_tb.sv")]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            return None, (work / "build.log").read_text()[-2000:]
    with open(work / "run.log", "w") as log:
        subprocess.run([str(work / "obj/latency_tb")], stdout=log, stderr=subprocess.STDOUT)
    lines = [line for line in (work / "run.log").read_text().splitlines()
             if line.startswith(("latency_", "writebacks", "LATENCY"))]
    return lines, None


# ---------------------------------------------------------------
# Write path in the netlist
# ---------------------------------------------------------------

def write_path(path, top):
    netlist = check_shares.Netlist(path)
    problem = check_shares.wrong_top(netlist, top)
    if problem:
        return {}, [problem]
    unused, used = check_shares.spare_cells(netlist, SPARE_PREFIX)
    print(check_shares.describe_spares(netlist, unused, used))
    cells, driver, readers = check_shares.build(netlist, skip=unused)
    macros = [(type_, name, pins) for type_, name, pins in netlist.cells if COEF_BANK.search(check_shares.plain(name))]

    # Register stages from each source register to a bank pin: 0-1 search
    def stages_to_pins(sources, pins):
        targets = set()
        for _, _, connections in macros:
            for pin in pins:
                for bit in connections.get(pin, []):
                    source = driver.get(bit)
                    if bit.startswith("1'b") or (source is not None and "__conb_" in source.type):
                        continue
                    targets.add(bit)
        best = {}
        queue = collections.deque()
        for cell in sources:
            for bits in cell.outputs.values():
                for bit in bits:
                    best[bit] = 0
                    queue.append(bit)
        reached = {}
        while queue:
            bit = queue.popleft()
            depth = best[bit]
            if bit in targets:
                reached[bit] = min(reached.get(bit, depth), depth)
            for reader, pin in readers.get(bit, ()):
                step = 1 if reader.kind == "register" else 0
                if reader.kind == "macro" or pin in check_shares.CLOCK_PINS:
                    continue
                for outputs in reader.outputs.values():
                    for output in outputs:
                        if output not in best or best[output] > depth + step:
                            best[output] = depth + step
                            if step:
                                queue.append(output)
                            else:
                                queue.appendleft(output)
        return targets, reached

    figures = {}
    problems = []
    for label, pattern, pins in (("data", BUTTERFLY_OUTPUT, ("din0",)),
                                 ("address", WRITE_ADDRESS, ("addr0", "csb0"))):
        sources = [cell for cell in cells if cell.kind == "register" and pattern.match(cell.name)]
        if not sources:
            problems.append(f"no {label} source registers in the netlist")
            continue
        targets, reached = stages_to_pins(sources, pins)
        missing = [bit for bit in targets if bit not in reached]
        worst = max(reached.values()) if reached else None
        figures[label] = (len(sources), len(targets), len(missing), worst)
        if missing:
            problems.append(f"{label}: {len(missing)} of {len(targets)} bank pin bits not reached from "
                            f"the {len(sources)} source registers")
    return figures, problems


# ---------------------------------------------------------------
# Figures
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/synth/irsina_ntt.synth.v"))
    parser.add_argument("--top", default="irsina_ntt", help="top module of the netlist and of the bench")
    parser.add_argument("--files", default="rtl/files.f", help="file list of the RTL, from the project root")
    parser.add_argument("--variant", metavar="PATCH", help="RTL patch applied to a copy for the bench")
    parser.add_argument("--work", default=str(ROOT / "build/checks/latency"))
    parser.add_argument("--only", choices=("bench", "netlist"))
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the check fails with TEXT")
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    if arguments.only != "netlist":
        started = time.time()
        lines, error = run_bench(arguments.top, arguments.files, arguments.variant, work)
        if lines is None:
            print(error)
            failures.append("bench: did not build")
        else:
            print("\n".join(lines))
            figures = dict(line.split() for line in lines if line.startswith("latency_"))
            if "LATENCY DONE" not in lines:
                failures.append("bench: did not finish")
            butterfly = int(figures.get("latency_butterfly_cycles", -1))
            converter = int(figures.get("latency_converter_steps", -1))
            if not 0 < butterfly <= BUTTERFLY_LIMIT:
                failures.append(f"latency_butterfly_cycles {butterfly}: limit {BUTTERFLY_LIMIT}")
            if not 0 < converter <= CONVERTER_LIMIT:
                failures.append(f"latency_converter_steps {converter}: limit {CONVERTER_LIMIT}")
        print(f"bench {time.time() - started:.0f} s")

    if arguments.only != "bench":
        started = time.time()
        if not pathlib.Path(arguments.netlist).is_file():
            failures.append(f"write path: no netlist {arguments.netlist}")
        else:
            figures, problems = write_path(arguments.netlist, arguments.top)
            worst = max((figure[3] for figure in figures.values() if figure[3] is not None), default=None)
            for label, (sources, targets, missing, depth) in figures.items():
                print(f"write path {label:8s} {sources} source registers, {targets} bank pin bits, "
                      f"{missing} not reached, most registers between {depth}")
            print(f"write_path_registers {worst if worst is not None else 'none'}")
            failures.extend(f"write path: {problem}" for problem in problems)
            if worst is None or worst > WRITE_PATH_LIMIT:
                failures.append(f"write_path_registers {worst}: limit {WRITE_PATH_LIMIT}")
        print(f"netlist {time.time() - started:.0f} s")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_latency {'FAIL' if failures else 'PASS'}")

    if arguments.expect_fail:
        seen = [failure for failure in failures if arguments.expect_fail in failure]
        if not seen:
            print(f"expected failure not seen: '{arguments.expect_fail}'")
            return 1
        print(f"failed as expected: {seen[0]}")
        return 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
