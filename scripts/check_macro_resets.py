#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_macro_resets.py : no asynchronous reset behind memory control
# ---------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_shares

CONTROL_PINS = ("addr0", "addr1", "csb0", "csb1", "web0", "wmask0")
ASYNC_PINS   = ("RESET_B", "SET_B")


def constant_high(bit, driver):
    if bit in ("1'b1", "1'h1"):
        return True
    source = driver.get(bit)
    return source is not None and "__conb_" in source.type and bit in source.outputs.get("HI", [])


def registers_behind(bits, driver):
    found = set()
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        source = driver.get(bit)
        if source is None:
            continue
        if source.kind == "register":
            found.add(source)
        elif source.kind == "logic":
            for pin, inputs in source.inputs.items():
                stack.extend(inputs)
    return found


def check(path, top):
    netlist = check_shares.Netlist(path)
    problem = check_shares.wrong_top(netlist, top)
    if problem:
        print(f"FAIL {problem}")
        return 1
    cells, driver, readers = check_shares.build(netlist)
    macros = [cell for cell in cells if cell.kind == "macro"]
    if len(macros) != 10:
        print(f"FAIL expected 10 memory macros, found {len(macros)}")
        return 1

    pin_bits = 0
    gate_bits = 0
    registers = set()
    for macro in macros:
        for pin in CONTROL_PINS:
            bits = macro.inputs.get(pin, [])
            if not bits:
                print(f"FAIL {macro.name}/{pin} is not connected")
                return 1
            pin_bits += len(bits)
            registers |= registers_behind(bits, driver)

        # A port clock behind a gate of its own: the gate's enable is memory
        # control too
        for pin in ("clk0", "clk1"):
            for bit in macro.inputs.get(pin, []):
                gate = driver.get(bit)
                if gate is not None and "dlclkp" in gate.type:
                    enable = gate.inputs.get("GATE", [])
                    if not enable:
                        print(f"FAIL the gate {gate.name} of {macro.name}/{pin} has no enable")
                        return 1
                    gate_bits += len(enable)
                    registers |= registers_behind(enable, driver)

    asynchronous = []
    for register in sorted(registers, key=lambda cell: cell.name):
        for pin in ASYNC_PINS:
            bits = register.inputs.get(pin)
            if bits and not all(constant_high(bit, driver) for bit in bits):
                asynchronous.append(f"{register.name} ({register.type}, {pin})")

    print(f"macros {len(macros)}, control pin bits {pin_bits}, macro clock gate enables {gate_bits}, "
          f"registers behind them {len(registers)}")
    if not registers:
        print("FAIL no register found behind the memory control pins")
        return 1
    if asynchronous:
        for line in asynchronous[:20]:
            print(f"FAIL asynchronous reset behind memory control: {line}")
        print(f"check_macro_resets: {len(asynchronous)} registers with an asynchronous reset")
        return 1
    print("check_macro_resets: passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat sky130hd netlist")
    parser.add_argument("--top", default="irsina_ntt", help="top module of the netlist")
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the check fails with TEXT")
    arguments = parser.parse_args()

    if not arguments.expect_fail:
        return check(arguments.netlist, arguments.top)

    import contextlib
    import io
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = check(arguments.netlist, arguments.top)
    print(output.getvalue(), end="")
    if status != 0 and arguments.expect_fail in output.getvalue():
        print(f"check_macro_resets: failed as expected on '{arguments.expect_fail}'")
        return 0
    print(f"check_macro_resets: expected a failure with '{arguments.expect_fail}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
