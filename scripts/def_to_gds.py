"""Write the block's GDS from its final DEF, with the kit's cell and SRAM layouts.

    python3 scripts/def_to_gds.py OUT.gds DEF LYT --lef TECH.lef [--lef CELLS.lef ...]
        --gds CELLS.gds [--gds SRAM.gds ...]

KLayout reads the DEF with the platform's layer map. Each cell that the DEF
places is then emptied and filled with a copy of its layout from the given
GDS files. Every GDS file is read into a layout of its own, so that leaf
cells that two SRAM files both carry under one name stay two cells with
their own contents; reading them into one layout would add the shapes of
one to the other.

Fails on an unreadable input, a placed cell that no GDS file holds, a
placed cell held by two GDS files, a cell left with no shape at all
(other than those that the kit draws empty), and two cells of one name in
the result.
"""
import argparse
import os
import re
import sys

import klayout.db as db

# Cells that the kit's SRAM files hold empty: frame cells of the bit array.
EMPTY_IN_KIT = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")


def fail(message):
    sys.exit(f"def_to_gds: {message}")


def read(path, options=None):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path, options) if options else layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error)[:300]}")
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("def_file")
    parser.add_argument("lyt")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    args = parser.parse_args()
    if not args.lef or not args.gds:
        fail("give the LEF files and the cells' GDS files")

    tech = db.Technology()
    if not os.path.isfile(args.lyt):
        fail(f"no file {args.lyt}")
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.lyt)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1  # LEF views first; their contents are replaced below
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.read_all_layers = False
    for path in config.lef_files:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    layout = read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the DEF gave {len(tops)} top cells")
    top = tops[0]

    sources = [(path, read(path)) for path in args.gds]
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    macros = {name for name in placed if not name.startswith("VIA_")}
    for name in sorted(macros):
        found = [(path, source) for path, source in sources if source.has_cell(name)]
        if not found:
            fail(f"no GDS file holds the placed cell {name}")
        if len(found) > 1:
            fail(f"{name} is in {found[0][0]} and {found[1][0]}")
        path, source = found[0]
        if abs(source.dbu - layout.dbu) > 1e-9:
            fail(f"{path} has a database unit of {source.dbu}, the DEF {layout.dbu}")
        cell = layout.cell(name)
        cell.clear()
        cell.copy_tree(source.cell(name))
        if cell.is_empty():
            fail(f"the layout of {name} in {path} is empty")
    layout.cleanup()

    names = {}
    for cell in layout.each_cell():
        if cell.name in names:
            fail(f"two cells are named {cell.name}")
        names[cell.name] = cell
    for cell in layout.each_cell():
        if cell.is_empty() and not EMPTY_IN_KIT.match(cell.name):
            fail(f"cell {cell.name} has no shape")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False  # the same DEF gives the same bytes
    layout.write(args.out, options)
    print(f"def_to_gds: {args.out}: top cell {top.name}, {len(macros)} placed cells from "
          f"{len(sources)} GDS files, {layout.cells()} cells")


if __name__ == "__main__":
    main()
