#!/usr/bin/env python3
# ---------------------------------------------------------------
# run_unit.py : build and run the converter bench
# ---------------------------------------------------------------

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
THREADS = 2


def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    folder = pathlib.Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    return [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]


def sources(build, variant):
    files = [ROOT / line.strip() for line in (HERE / "converter.f").read_text().split() if line.strip()]
    if variant is None:
        return files

    # A variant is a patch on rtl/dom_lane.v, applied to a copy
    patched = build / "dom_lane.v"
    subprocess.run(["patch", "-s", "-o", str(patched), str(ROOT / "rtl/dom_lane.v"), str(variant)], check=True)
    return [patched if f.name == "dom_lane.v" else f for f in files]


def main():
    parser = argparse.ArgumentParser(description="converter unit bench")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--variant", type=pathlib.Path, help="patch on rtl/dom_lane.v")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the bench fails")
    args = parser.parse_args()

    name = args.simulator + ("_" + args.variant.stem if args.variant else "")
    build = ROOT / "build/unit_converter/unit" / name
    shutil.rmtree(build, ignore_errors=True)
    build.mkdir(parents=True)

    files = [str(f) for f in [HERE / "tb_dom_converter.v"] + sources(build, args.variant) + kit_models()]
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    plusargs = [f"+seed={args.seed}", f"+steps={args.steps}"]

    # Build
    if args.simulator == "icarus":
        build_command = ["iverilog", "-g2012", *defines, "-s", "tb_dom_converter", "-o", str(build / "bench.vvp"), *files]
        run_command = ["vvp", "-n", str(build / "bench.vvp"), *plusargs]
    else:
        build_command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
                         "-Wno-style", *defines, "--top-module", "tb_dom_converter", "-Mdir", str(build / "obj"), *files]
        run_command = [str(build / "obj/Vtb_dom_converter"), *plusargs]
    built = subprocess.run(build_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        print("FAIL: the bench did not build")
        return 1

    # Run
    ran = subprocess.run(run_command, capture_output=True, text=True, timeout=1200)
    log = ran.stdout + ran.stderr
    (build / "bench.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in lines[:12]:
        print(line)
    passed = ran.returncode == 0 and any(line.startswith("PASS") for line in lines) \
        and not any(line.startswith("FAIL") for line in lines)

    if args.expect_fail:
        print(f"{'PASS' if not passed else 'FAIL'}: the bench {'failed' if not passed else 'passed'} "
              f"on {args.variant.name if args.variant else 'the design'}, as a failure was expected")
        return 0 if not passed else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
