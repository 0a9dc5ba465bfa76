#!/usr/bin/env python3
# ---------------------------------------------------------------
# rerouted_nets.py : nets whose routing differs between two DEFs
# ---------------------------------------------------------------

import argparse
import re
import sys


def net_routes(path):
    """Each regular net's routing text, joined, by name."""
    routes = {}
    in_nets = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                text = []
                routes[current] = text
            elif current is not None:
                text.append(line.strip())
    if not in_nets:
        raise SystemExit(f"{path}: no NETS section")
    return {name: " ".join(parts) for name, parts in routes.items()}


def wiring(text):
    """The routed part of a net's text, without its connections."""
    index = text.find("+ ROUTED")
    return text[index:] if index >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", required=True, help="metal record with the touched nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = set()
    with open(args.touched) as handle:
        reading = False
        for line in handle:
            if line.startswith("touched nets"):
                reading = True
                continue
            if reading:
                if not line.startswith("  "):
                    break
                touched.add(line.strip())
    if not touched:
        sys.exit(f"{args.touched}: no touched nets listed")

    before = net_routes(args.before)
    after = net_routes(args.after)
    rerouted = []
    for name, text in after.items():
        plain = name.replace("\\", "")
        if plain in touched or name in touched:
            continue
        if name not in before:
            rerouted.append(f"{name} (new)")
        elif wiring(before[name]) != wiring(text):
            rerouted.append(name)
    removed = [name for name in before if name not in after]

    with open(args.out, "w") as handle:
        handle.write(f"touched {len(touched)}\n")
        handle.write(f"rerouted_besides_touched {len(rerouted)}\n")
        for name in sorted(rerouted):
            handle.write(f"  {name}\n")
        handle.write(f"removed {len(removed)}\n")
        for name in sorted(removed):
            handle.write(f"  {name}\n")
    print(f"rerouted nets besides the {len(touched)} touched: {len(rerouted)}, removed nets: {len(removed)}")


if __name__ == "__main__":
    main()
