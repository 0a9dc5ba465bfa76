# ---------------------------------------------------------------
# gds_merge.py : stream a routed DEF to GDS with cell layouts
# ---------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes (datatype 16) are also drawn on datatype 20
PIN_LAYERS       = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE     = 16
DRAWING_DATATYPE = 20


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF with absolute LEF paths, since the technology's own list counts
    # from the DEF's folder and a missed LEF drops the vias silently
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts in place of the LEF abstracts
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    missing = []
    replaced = 0
    for cell_index in list(top.each_child_cell()):
        cell = layout.cell(cell_index)
        if cell.name.startswith("VIA_"):
            continue
        source = None
        for library in libraries:
            if library.has_cell(cell.name):
                source = library.cell(cell.name)
                break
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    if missing:
        print(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    # Pin shapes also on the drawing datatype, so that wires reaching a pin
    # from outside the block meet metal there
    copied = 0
    for layer_number in PIN_LAYERS:
        pins = layout.find_layer(layer_number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer_number, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1

    layout.write(arguments.out)
    print(f"gds_merge: {arguments.out}: {replaced} cells from GDS, {copied} pin shapes copied to datatype 20")
    return 0


if __name__ == "__main__":
    sys.exit(main())
