#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_scan_target.py : scan chains of a routed netlist
# ---------------------------------------------------------------

import argparse
import collections
import contextlib
import io
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_shares

SPARE_PREFIX = "spare_"
CHAIN_COUNT  = 16

SCAN_FLOP  = re.compile(r"__s(df|edf)\w*_\d+$")
PLAIN_FLOP = re.compile(r"__(df|edf)\w*_\d+$")

# Cells that the chains pass through: buffers, the hold repair's delay
# cells, and the AND gate that holds each scan_out low outside test mode.
# The repair also puts inverter pairs on long scan nets.
PASS_CELL   = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|and2)_\d+$")
INVERT_CELL = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")


def read_chains(path):
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        index, kind, length, *flops = line.split()
        if int(length) != len(flops):
            raise SystemExit(f"chain list line {number}: length {length} but {len(flops)} flops listed")
        chains[int(index)] = (kind, flops)
    return chains


# ---------------------------------------------------------------
# Chains in the netlist
# ---------------------------------------------------------------

class Scan:
    def __init__(self, netlist):
        self.cells = {name: (cell_type, pins) for cell_type, name, pins in netlist.cells}
        self.readers = collections.defaultdict(list)
        for cell_type, name, pins in netlist.cells:
            for pin, bits in pins.items():
                if pin not in check_shares.OUTPUT_PINS:
                    for bit in bits:
                        self.readers[bit].append((name, pin))
        self.assigned = collections.defaultdict(list)
        for left, right in netlist.assigns:
            self.assigned[right].append(left)
        self.outputs = {bit for port, direction in netlist.ports.items() if direction == "output"
                        for bit in netlist.bits_of(port)}

    # Scan inputs and scan outputs reached from a net, each with the number
    # of inversions on the way
    def successors(self, bit):
        found = []
        queue = [(bit, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inversions))
            queue.extend((left, inversions) for left in self.assigned.get(current, ()))
            for name, pin in self.readers.get(current, ()):
                cell_type, pins = self.cells[name]
                if pin == "SCD" and SCAN_FLOP.search(cell_type):
                    found.append(("flop", name, inversions))
                elif PASS_CELL.search(cell_type):
                    queue.extend((output, inversions) for output in pins.get("X", []))
                elif INVERT_CELL.search(cell_type):
                    queue.extend((output, (inversions + 1) % 2) for output in pins.get("Y", []))
        return found

    def trace(self, chain, limit, failures):
        bit = f"scan_in[{chain}]"
        order = []
        while True:
            following = self.successors(bit)
            if len(following) != 1:
                failures.append(f"chain {chain} forks or stops after {len(order)} flops: "
                                f"{len(following)} successors")
                return order
            kind, name, inversions = following[0]
            if inversions:
                failures.append(f"chain {chain} reaches {name} inverted after {len(order)} flops")
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends on {name}")
                return order
            order.append(name)
            if len(order) > limit:
                failures.append(f"chain {chain} loops")
                return order
            bits = self.cells[name][1].get("Q", [])
            if not bits:
                failures.append(f"chain {chain} stops at {name}, whose Q is open")
                return order
            bit = bits[0]


# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------

def check(path, chain_path, top, show):
    netlist = check_shares.Netlist(path)
    problem = check_shares.wrong_top(netlist, top)
    if problem:
        print(f"FAIL top: {problem}")
        print("check_scan_target FAIL (1 fault)")
        return False
    listed = read_chains(chain_path)
    unused, used = check_shares.spare_cells(netlist, SPARE_PREFIX)
    scan = Scan(netlist)
    failures = []

    flops = set()
    unused_flops = set()
    for cell_type, name, pins in netlist.cells:
        if PLAIN_FLOP.search(cell_type):
            failures.append(f"flop {name} has no scan")
        elif SCAN_FLOP.search(cell_type):
            (unused_flops if name in unused else flops).add(name)
    ties = check_shares.spare_ties(netlist, SPARE_PREFIX)

    # Chains as stitched
    traced = {}
    for chain in range(CHAIN_COUNT):
        traced[chain] = scan.trace(chain, len(flops) + len(unused_flops), failures)
    place = {}
    for chain, order in traced.items():
        for name in order:
            if name in place:
                failures.append(f"flop {name} lies on chain {place[name]} and chain {chain}")
            place[name] = chain

    # A spare on a chain whose clock or data input still sits on a tie net
    # has no function there. An unused one cannot be reached, since its
    # scan input is tied.
    for name, chain in sorted(place.items()):
        if name.startswith(SPARE_PREFIX):
            pins = scan.cells[name][1]
            idle = [pin for pin in ("CLK", "D") if any(bit in ties for bit in pins.get(pin, []))]
            if idle:
                failures.append(f"spare flop {name} lies on chain {chain} with {' and '.join(idle)} "
                                f"on a spare tie net")
    missing = sorted(flops - set(place))
    for name in missing[:show]:
        kind = "used spare flop" if name.startswith(SPARE_PREFIX) else "flop"
        failures.append(f"{kind} {name} lies on no chain")
    if len(missing) > show:
        failures.append(f"... and {len(missing) - show} more flops on no chain")

    # The chain list against the chains as stitched
    if sorted(listed) != list(range(CHAIN_COUNT)):
        failures.append(f"chain list holds chains {sorted(listed)}, not 0 to {CHAIN_COUNT - 1}")
    for chain, (kind, names) in sorted(listed.items()):
        for name in names:
            if name in unused_flops:
                failures.append(f"chain list: unused spare flop {name} listed on chain {chain}")
            elif name not in flops:
                failures.append(f"chain list: {name} on chain {chain} is no scan flop of the netlist")
        order = traced.get(chain)
        if order is not None and order != names:
            index = next((index for index, (first, second) in enumerate(zip(names, order)) if first != second),
                         min(len(names), len(order)))
            failures.append(f"chain list: chain {chain} differs from the netlist at flop {index} "
                            f"({names[index] if index < len(names) else 'end'} listed, "
                            f"{order[index] if index < len(order) else 'end'} stitched)")

    used_flops = sorted(name for name in used if name in flops)
    print(f"netlist            {path}")
    print(f"chain list         {chain_path}")
    print(f"scan flops         {len(place)} on {len(traced)} chains, {len(flops)} in use")
    print(f"unused spare flops {len(unused_flops)}")
    print("used spare flops   " + (" ".join(f"{name} (chain {place[name]})" if name in place else name
                                          for name in used_flops) or "none"))
    for line in failures[:show]:
        print(f"FAIL {line}")
    if len(failures) > show:
        print(f"FAIL ... and {len(failures) - show} more")
    print(f"check_scan_target {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat routed sky130hd netlist")
    parser.add_argument("--chains", required=True, help="chain list: index, class, length, flops")
    parser.add_argument("--top", default="irsina_ntt", help="top module of the netlist")
    parser.add_argument("--expect-fail", metavar="TEXT", help="pass only if the check fails with TEXT")
    parser.add_argument("--show", type=int, default=20)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not pathlib.Path(path).is_file():
            print(f"check_scan_target FAIL: no file {path}")
            return 1

    if not arguments.expect_fail:
        return 0 if check(arguments.netlist, arguments.chains, arguments.top, arguments.show) else 1

    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        passed = check(arguments.netlist, arguments.chains, arguments.top, 10 ** 6)
    report = buffer.getvalue().splitlines()
    print("\n".join(report[:5 + arguments.show]))
    found = [line for line in report if line.startswith("FAIL") and arguments.expect_fail in line]
    if passed or not found:
        print(f"expected failure not seen: '{arguments.expect_fail}'")
        return 1
    print(f"failed as expected: {found[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
