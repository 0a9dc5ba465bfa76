#!/usr/bin/env python3
# ---------------------------------------------------------------
# compare_front_end.py : GDS comparison of the layers below mcon
# ---------------------------------------------------------------

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers at mcon and above, by the name before the purpose
BACK_END = {
    "mcon", "met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4",
    "rdl", "pad", "capm", "capm2", "nsm", "pmm", "pmm2", "ubm", "bump", "target", "padCenter", "inductor",
    "cmm1", "cmm2", "cmm3", "cmm4", "cmm5", "cviam", "cviam2", "cviam3", "cviam4", "cctm1", "cpmm", "cpmm2",
    "cpdm", "cpbo", "ccu1m", "cubm", "cbump", "cnsm",
}

# Listed in the report even where both files leave them empty
PRINCIPAL = [
    "nwell.drawing", "pwell.drawing", "dnwell.drawing", "diff.drawing", "tap.drawing", "poly.drawing",
    "licon1.drawing", "li1.drawing", "npc.drawing", "nsdm.drawing", "psdm.drawing", "hvtp.drawing",
    "lvtn.drawing", "hvi.drawing", "areaid.standardc",
]

LAYER_PATTERN = re.compile(r"([A-Za-z]\w*(?:\.\w+)?)\s*:\s*(\d+)/(\d+)")
SOURCE_PATTERN = re.compile(r"^(\d+)/(\d+)")


class ComparisonError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the layers below mcon of two GDS files by geometry")
    parser.add_argument("reference", help="GDS of the base revision")
    parser.add_argument("revised", help="GDS of the metal-only revision")
    parser.add_argument("--map", action="append", required=True,
                        help="KLayout technology (.lyt) or layer properties (.lyp) naming the layers")
    parser.add_argument("--known", action="append", default=[], metavar="L/D=NAME",
                        help="a layer that the maps do not name, compared like a layer below mcon")
    parser.add_argument("--top", help="top cell of both files (default: the single top cell of each)")
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="report file, also printed")
    return parser.parse_args()


# ---------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------

def read_technology_map(path):
    names = {}
    for element in ElementTree.parse(path).getroot().iter("layer-map"):
        for name, layer, datatype in LAYER_PATTERN.findall(element.text or ""):
            names.setdefault((int(layer), int(datatype)), []).append(name)
    return names


def read_layer_properties(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = (properties.findtext("name") or "").split(" - ")[0].strip()
        match = SOURCE_PATTERN.match((properties.findtext("source") or "").strip())
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), []).append(name)
    return names


def read_layer_names(paths, known):
    names = {}
    for path in paths:
        if not Path(path).is_file():
            raise ComparisonError(f"layer map {path} missing")
        found = read_layer_properties(path) if path.endswith(".lyp") else read_technology_map(path)
        if not found:
            raise ComparisonError(f"layer map {path} names no layers")
        for key, candidates in found.items():
            if key in names:
                continue
            drawing = [name for name in candidates if name.endswith(".drawing")]
            names[key] = (drawing or candidates)[0]

    for entry in known:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
        if not match:
            raise ComparisonError(f"--known {entry}: expected LAYER/DATATYPE=NAME")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            raise ComparisonError(f"--known {entry}: the map already names {key[0]}/{key[1]} {names[key]}")
        names[key] = match.group(3)
    return names


def below_mcon(name):
    return name.split(".")[0] not in BACK_END


# ---------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------

def read_layout(path, top_name):
    if not Path(path).is_file():
        raise ComparisonError(f"{path} missing")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        if not layout.has_cell(top_name):
            raise ComparisonError(f"{path} has no cell {top_name}")
        return layout, layout.cell(top_name)
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = " ".join(cell.name for cell in tops) or "none"
        raise ComparisonError(f"{path} has {len(tops)} top cells ({listed}), give --top")
    return layout, tops[0]


# Each cell's placements under the top, so that flat shape counts come
# from the hierarchy without flattening the SRAM arrays
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        if counts.get(cell_index, 0) == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[cell_index] * instance.cell_inst.size()
    return counts


def flat_counts(layout, top):
    multiplicity = placements(layout, top)
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = texts = 0
        for cell_index, number in multiplicity.items():
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            total = cell_shapes.size()
            if total == 0:
                continue
            text_count = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += (total - text_count) * number
            texts += text_count * number
        if shapes or texts:
            counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def layer_index(layout, key):
    return layout.layer(db.LayerInfo(key[0], key[1]))


# ---------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------

class XorReceiver(db.TileOutputReceiver):
    def __init__(self, samples):
        self.area = 0
        self.polygons = 0
        self.boxes = []
        self.samples = samples

    def put(self, ix, iy, tile, region, dbu, clip):
        if region.is_empty():
            return
        self.area += region.area()
        self.polygons += region.count()
        for polygon in region.each():
            if len(self.boxes) >= self.samples:
                break
            self.boxes.append(polygon.bbox())


def xor_layer(reference, revised, key, arguments):
    layout_a, top_a = reference
    layout_b, top_b = revised
    receiver = XorReceiver(samples=3)
    processor = db.TilingProcessor()
    processor.input("a", layout_a, top_a.cell_index(), layer_index(layout_a, key))
    processor.input("b", layout_b, top_b.cell_index(), layer_index(layout_b, key))
    processor.dbu = layout_a.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    processor.output("xor", receiver)
    processor.queue("_output(xor, _tile ? (a ^ b) & _tile : a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return receiver


def flat_texts(layout, top, key):
    texts = Counter()
    iterator = top.begin_shapes_rec(layer_index(layout, key))
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

COLUMNS = "{:<24} {:>7}  {:<11} {:>10} {:>10} {:>8} {:>8} {:>14}  {}"


def report_line(name, key, level, counts_a, counts_b, area, verdict):
    return COLUMNS.format(name, f"{key[0]}/{key[1]}", level, counts_a[0], counts_b[0], counts_a[1], counts_b[1],
                          area, verdict)


def compare(arguments, lines):
    started = time.time()
    names = read_layer_names(arguments.map, arguments.known)
    reference = read_layout(arguments.reference, arguments.top)
    revised = read_layout(arguments.revised, arguments.top)
    dbu = reference[0].dbu
    if abs(dbu - revised[0].dbu) > 1e-12:
        raise ComparisonError(f"database units differ: {dbu} and {revised[0].dbu} um")

    counts_a = flat_counts(*reference)
    counts_b = flat_counts(*revised)
    present = set(counts_a) | set(counts_b)
    principal = {key for key, name in names.items() if name in PRINCIPAL}

    lines += [
        f"reference  {arguments.reference} (top {reference[1].name})",
        f"revised    {arguments.revised} (top {revised[1].name})",
        f"maps       {' '.join(arguments.map)}",
        f"tiles      {arguments.tile:g} um, {arguments.threads} threads",
        "",
        COLUMNS.format("layer", "gds", "level", "shapes ref", "shapes rev", "text ref", "text rev", "xor um2",
                       "verdict"),
    ]

    unknown = sorted(key for key in present if key not in names)
    differing = []
    changed_back_end = []
    for key in sorted(present | principal, key=lambda key: (not below_mcon(names.get(key, "?")), key)):
        name = names.get(key, "unknown")
        empty = (0, 0)
        count_a, count_b = counts_a.get(key, empty), counts_b.get(key, empty)
        if key not in names:
            lines.append(report_line(name, key, "unknown", count_a, count_b, "-", "FAIL unknown"))
            continue
        level = "below mcon" if below_mcon(name) else "mcon up"

        receiver = xor_layer(reference, revised, key, arguments)
        texts_same = count_a[1] == count_b[1]
        if texts_same and count_a[1] and below_mcon(name):
            texts_same = flat_texts(*reference, key) == flat_texts(*revised, key)
        same = receiver.polygons == 0 and texts_same

        if same:
            verdict = "same" if below_mcon(name) else "same (information)"
        elif below_mcon(name):
            verdict = "DIFFERS"
            differing.append(f"{name} {key[0]}/{key[1]}")
        else:
            verdict = "changed (information)"
            changed_back_end.append(name)
        if receiver.polygons == 0 and not texts_same:
            verdict += ", labels"
        area = f"{receiver.area * dbu * dbu:.6f}"
        lines.append(report_line(name, key, level, count_a, count_b, area, verdict))
        for box in receiver.boxes if below_mcon(name) else []:
            lines.append(f"    xor at {box.to_dtype(dbu)}")

    untouched = sum(1 for key, name in names.items() if below_mcon(name) and key not in present | principal)
    lines += [
        "",
        f"{untouched} further layers of the maps below mcon are empty in both files",
        f"layers changed at mcon and above: {' '.join(changed_back_end) or 'none'}",
        f"layers that differ below mcon: {', '.join(differing) or 'none'}",
        f"time {time.time() - started:.0f} s",
    ]
    if unknown:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unknown)
        lines.append(f"FAIL layers unknown to the maps: {listed}")
    if differing:
        lines.append(f"FAIL front-end layers differ: {', '.join(differing)}")
    if unknown or differing:
        return 1
    lines.append("front-end layers unchanged")
    return 0


def main():
    arguments = parse_arguments()
    lines = []
    if arguments.report:
        Path(arguments.report).unlink(missing_ok=True)
    try:
        status = compare(arguments, lines)
    except (ComparisonError, RuntimeError) as error:
        lines.append(f"FAIL front-end comparison did not run: {error}")
        status = 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
