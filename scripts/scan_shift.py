#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift.py : scan shift simulation of the routed netlist
# ---------------------------------------------------------------

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT    = pathlib.Path(__file__).resolve().parents[1]
THREADS = 4


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, kind, length, *flops = line.split()
        if int(length) != len(flops):
            raise SystemExit(f"chain {index}: length {length} but {len(flops)} flops listed")
        quoted = [flop for flop in flops if flop.startswith("{") or flop.endswith("}")]
        if quoted:
            raise SystemExit(f"chain {index}: {len(quoted)} flops written in braces, such as {quoted[0]}")
        chains.append((int(index), kind, flops))
    if [index for index, _, _ in chains] != list(range(len(chains))):
        raise SystemExit("chain list: chains are not numbered 0 to N - 1")
    return chains


def write_include(chains, path):
    longest = max(len(flops) for _, _, flops in chains)
    lines = [
        f"localparam int CHAINS  = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for _, _, flops in chains) + "};",
        "",
        "// Q of each flop, from scan_in (bit 0) to scan_out",
        "wire [CHAINS-1:0][LONGEST-1:0] chain_state;",
        "",
    ]
    for index, _, flops in chains:
        for position, flop in enumerate(flops):
            lines.append(f"assign chain_state[{index}][{position}] = dut.\\{flop} .Q;")
        for position in range(len(flops), longest):
            lines.append(f"assign chain_state[{index}][{position}] = 1'b0;")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/layout/final.v")
    parser.add_argument("--chains", default="build/layout/scan_chains.txt")
    parser.add_argument("--top", default="irsina_ntt", help="top module of the netlist")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the bench fails with TEXT")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (arguments.netlist, arguments.chains):
        if not pathlib.Path(path).is_file():
            print(f"scan_shift FAIL: no file {path}")
            return 1

    chains = read_chains(arguments.chains)
    write_include(chains, work / "chains.svh")
    print(f"chains {len(chains)}, flops {sum(len(flops) for _, _, flops in chains)}, "
          f"longest {max(len(flops) for _, _, flops in chains)}")

    # Build
    pdk = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
    cells = pdk / "sky130_fd_sc_hd/verilog"
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--x-initial", "unique", "--x-assign", "unique",
        "-j", str(arguments.threads), f"-DDUT_TOP={arguments.top}",
        "--top-module", "scan_tb", "--Mdir", str(work / "obj"), "-o", "scan_tb",
        f"-I{work}", arguments.netlist,
        str(pdk / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"),
        str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), "tests/scan/scan_tb.sv",
    ]
    started = time.time()
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    built = time.time() - started
    if status or not (work / "obj/scan_tb").is_file():
        print((work / "build.log").read_text()[-3000:])
        print(f"scan_shift FAIL: the bench did not build ({built:.0f} s)")
        return 1

    # Run
    started = time.time()
    with open(work / "run.log", "w") as log:
        status = subprocess.run([str(work / "obj/scan_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{arguments.seed}", f"+vectors={ROOT / 'tests/cases'}"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    ran = time.time() - started
    report = [line for line in (work / "run.log").read_text().splitlines()
              if line.startswith(("chain ", "capture ", "scan exit", "SCAN"))]
    print("\n".join(report))
    passed = status == 0 and report and report[-1] == "SCAN PASS"
    print(f"scan_shift {'PASS' if passed else 'FAIL'} (build {built:.0f} s, run {ran:.0f} s)")

    if arguments.expect_fail:
        seen = [line for line in report if line.startswith("SCAN FAIL") and arguments.expect_fail in line]
        if passed or not seen:
            print(f"expected failure not seen: '{arguments.expect_fail}'")
            return 1
        print(f"failed as expected: {seen[0]}")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
