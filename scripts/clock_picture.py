#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_picture.py : picture of one clock's distribution on the layout
# ---------------------------------------------------------------
"""Draws the clock network of one clock port over the die and its macros.

The network is traced in the routed netlist from the clock port through
clock buffers, inverters, delay cells, clock gates and the test clock
mux; every other load is a sink. Each driver is joined to its loads by a
straight line, coloured by the driver's level from the port, so the
picture shows the structure (trunk, branches, band roots, leaf trees),
not the routed wires. Positions come from the DEF: a cell's origin, an
SRAM clock pin's place from the macro's LEF and orientation.

KLayout draws the PNG, one layer a level; it holds no text, and the
summary line that the script prints gives the figures for a caption. It
runs under a Python with the klayout module.
A picture with no sink reached, or a clock port that is not found, is an
error.
"""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Clock network cells: master pattern, clock input pins, output pin
CLOCK_CELLS = [
    (re.compile(r"__clkbuf_\d+$"), ("A",), "X"),
    (re.compile(r"__clkinv_\d+$"), ("A",), "Y"),
    (re.compile(r"__clkdlybuf\w*_\d+$"), ("A",), "X"),
    (re.compile(r"__s?dlclkp_\d+$"), ("CLK",), "GCLK"),
    (re.compile(r"__mux2_\d+$"), ("A0", "A1"), "X"),
]

# Line colour and width by level from the port (the last entry repeats)
LEVEL_STYLE = [
    ("#c00000", 5.0), ("#c00000", 5.0), ("#e04000", 4.0), ("#e07000", 3.5),
    ("#e0a000", 3.0), ("#40a040", 2.0), ("#2080c0", 1.4), ("#4060d0", 1.0),
    ("#6060e0", 0.8), ("#8080f0", 0.6),
]


def fail(message):
    print("FAIL " + message, file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A name as DEF and Verilog both give it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_def(path):
    units = None
    die = None
    components = {}
    in_components = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[plain(name)] = (master, float(x), float(y), orient)
    if units is None or die is None or not components:
        fail("%s: no units, die area or components" % path)
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    components = {name: (master, x * scale, y * scale, orient)
                  for name, (master, x, y, orient) in components.items()}
    return die, components


def read_macro_lef(path):
    """Size and pin centres of the macro in a LEF with one macro."""
    size = None
    pins = {}
    pin = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in pins:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        fail("%s: no SIZE" % path)
    return size, pins


def read_netlist(path):
    """Instances (master, {pin: net}) of the netlist's one module."""
    with open(path) as channel:
        text = channel.read()
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body):
            pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    if not instances:
        fail("%s: no instances" % path)
    return instances


def clock_cell(master):
    for pattern, inputs, output in CLOCK_CELLS:
        if pattern.search(master):
            return inputs, output
    return None


def trace(instances, port):
    """Drivers (instance or port) with their level and loads (instance, pin)."""
    loads_of_net = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads_of_net[net].append((name, pin))
    if port not in loads_of_net:
        fail("clock port %s drives nothing in the netlist" % port)
    drivers = []
    queue = collections.deque([(port, port, 0)])
    seen = set()
    while queue:
        driver, net, level = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        loads = []
        for name, pin in loads_of_net[net]:
            master, pins = instances[name]
            cell = clock_cell(master)
            if cell and pin in cell[0]:
                loads.append((name, pin, "cell"))
                output = pins.get(cell[1])
                if output:
                    queue.append((name, output, level + 1))
            elif "diode" in master:
                continue
            elif pin == cell_output(master, cell):
                continue
            else:
                loads.append((name, pin, "sink"))
        drivers.append((driver, level, loads))
    return drivers


def cell_output(master, cell):
    return cell[1] if cell else None


def position(name, pin, components, macros, die):
    if name not in components:
        return None
    master, x, y, orient = components[name]
    if master in macros and pin in macros[master][1]:
        (width, height), pins = macros[master]
        px, py = pins[pin]
        if orient in ("FS", "S"):
            py = height - py
        if orient in ("FN", "S"):
            px = width - px
        return x + px, y + py
    return x + 1.0, y + 1.35


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True, help="PNG file")
    arguments = parser.parse_args()

    die, components = read_def(arguments.def_file)
    macros = {}
    for path in arguments.macro_lef:
        with open(path) as channel:
            match = re.search(r"^MACRO\s+(\S+)", channel.read(), re.M)
        if not match:
            fail("%s: no MACRO" % path)
        macros[match.group(1)] = read_macro_lef(path)
    instances = read_netlist(arguments.netlist)
    drivers = trace(instances, arguments.clock)

    sinks = sum(1 for _, _, loads in drivers for _, _, kind in loads if kind == "sink")
    cells = sum(1 for _, _, loads in drivers for _, _, kind in loads if kind == "cell")
    if sinks == 0:
        fail("no sink reached from %s" % arguments.clock)

    # One layer a level from the port, one for the die and one for the macros
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("clock_picture")
    die_layer = layout.layer(db.LayerInfo(100, 0))
    macro_layer = layout.layer(db.LayerInfo(101, 0))
    x0, y0, x1, y1 = die
    top.shapes(die_layer).insert(db.DBox(x0, y0, x1, y1))
    for name, (master, x, y, orient) in components.items():
        if master in macros:
            width, depth = macros[master][0]
            top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + depth))
    um_per_pixel = (x1 - x0) / arguments.width
    level_layers = {}
    missing = 0
    for driver, level, loads in drivers:
        if driver == arguments.clock:
            # The port's pin is not in the netlist: the first cell it
            # drives stands for it.
            first = next((name for name, _, kind in loads if kind == "cell"), None)
            source = position(first, "A", components, macros, die) if first else None
        else:
            source = position(driver, None, components, macros, die)
        if source is None:
            missing += 1
            continue
        style = min(level, len(LEVEL_STYLE) - 1)
        if style not in level_layers:
            level_layers[style] = layout.layer(db.LayerInfo(style + 1, 0))
        width = LEVEL_STYLE[style][1] * um_per_pixel
        for name, pin, kind in loads:
            target = position(name, pin, components, macros, die)
            if target is None:
                missing += 1
                continue
            top.shapes(level_layers[style]).insert(
                db.DPath([db.DPoint(*source), db.DPoint(*target)], width))
    if missing:
        fail("%d clock network cells or sinks have no place in the DEF" % missing)
    levels = 1 + max(level for _, level, _ in drivers)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_number, colour, fill):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (layer_number, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), node)

    add(100, 0x404040, False)
    add(101, 0xd0d0d0, True)
    # Deep levels first, so that the trunk is drawn over the leaves
    for style in sorted(level_layers, reverse=True):
        add(style + 1, int(LEVEL_STYLE[style][0][1:], 16), True)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)
    print("clock picture: %s, %d cells, %d sinks, %d levels" % (arguments.out, cells, sinks, levels))


if __name__ == "__main__":
    main()
