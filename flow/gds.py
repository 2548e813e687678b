import argparse
import re
import sys

import klayout.db as db

METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN = 0
PIN = 251


def lef_macros(paths):
    names = set()
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()

    # DESIGN
    # The DEF is read with the technology's layer map and every LEF given by path, so that vias keep their shapes
    # wherever the DEF lies.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds: the DEF has no cell %s" % args.top)

    # CELLS
    # Every cell that a LEF defines loses its abstract and takes its shapes from the layouts. A macro without a
    # layout stays empty, so it is a black box in the GDS.
    library = lef_macros(args.lef)
    placed = {layout.cell(index).name for index in top.called_cells()}
    masters = placed & library
    for name in masters:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    # Cells that the layouts brought in and the design does not use are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        if layout.is_valid_cell_index(index):
            layout.delete_cell(index)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in masters if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit("gds: no layout for %s" % ", ".join(missing))
    if empty:
        print("gds: left empty: %s" % ", ".join(empty))

    # PINS
    # The block's pins are drawn on the pin datatype; the DRC deck reads metal on the drawn one alone, so the pin
    # shapes are copied there too.
    copied = 0
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        shapes = top.shapes(pins)
        top.shapes(layout.layer(number, DRAWN)).insert(shapes)
        copied += shapes.size()
    print("gds: %d pin shapes copied to the drawn datatype" % copied)

    layout.write(args.output)
    print("gds: wrote %s with %d cells" % (args.output, layout.cells()))


if __name__ == "__main__":
    main()
