#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_picture.py : spare cell groups and used spares on the die
# ---------------------------------------------------------------
"""Draws the die, the macros, the logic cells, the spare cell groups and
the spares that a metal change used.

Positions come from the DEF. Logic cells are light grey dots, each spare
group a blue box round its cells, each used spare a red box; the run
record names the cells. It runs under a Python with the klayout module.
A DEF with no spare cell, or a used spare that is not in it, is an error.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")


def fail(message):
    print("spare picture: " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = die = None
    components = {}
    in_components = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    components[plain(name)] = (master, float(x) / units, float(y) / units)
    if units is None or die is None or not components:
        fail("%s: no units, die area or components" % path)
    return [value / units for value in die], components


def read_used(path):
    """Spare instances named in the metal change's record."""
    used = set()
    reading = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("spares used"):
                reading = True
            elif not line.startswith("  "):
                reading = False
            elif reading:
                used.add(line.split()[1])
    if not used:
        fail("%s: no spares used" % path)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-size", nargs=2, type=float, default=(479.78, 397.5))
    parser.add_argument("--record", help="metal change record naming the used spares")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, components = read_def(arguments.def_file)
    used = read_used(arguments.record) if arguments.record else set()
    missing = used - set(components)
    if missing:
        fail("used spares not in the DEF: %s" % ", ".join(sorted(missing)))

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spare_picture")
    layers = {name: layout.layer(db.LayerInfo(number, 0))
              for number, name in enumerate(["die", "macro", "logic", "group", "used"], start=1)}
    x0, y0, x1, y1 = die
    top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))

    groups = {}
    dot = (x1 - x0) / arguments.width
    for name, (master, x, y) in components.items():
        if master.startswith("sky130_sram"):
            width, depth = arguments.macro_size
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + depth))
        elif name.startswith(arguments.prefix):
            group = name.split("_")[1]
            box = groups.setdefault(group, [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + 3), max(box[3], y + 2.72)
            if name in used:
                top.shapes(layers["used"]).insert(db.DBox(x - 6 * dot, y - 6 * dot, x + 8 * dot, y + 8 * dot))
        elif not PHYSICAL.search(master):
            top.shapes(layers["logic"]).insert(db.DBox(x, y, x + dot, y + dot))
    if not groups:
        fail("%s: no cell named %s*" % (arguments.def_file, arguments.prefix))
    margin = 4 * dot
    for box in groups.values():
        top.shapes(layers["group"]).insert(db.DBox(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def add(number, colour, fill, width=1):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    add(1, 0x404040, False)
    add(2, 0xd8d8d8, True)
    add(3, 0xa0a0a0, True)
    add(4, 0x1f4fd0, False, 3)
    add(5, 0xe02020, False, 3)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)
    print("spare picture: %s, %d groups, %d used spares" % (arguments.out, len(groups), len(used)))


if __name__ == "__main__":
    main()
