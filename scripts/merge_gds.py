#!/usr/bin/env python3
# =============================================================================
# merge_gds.py  Final DEF streamed with the cells' layouts
# =============================================================================
"""Streams a routed DEF to GDS and fills in the layout of every cell.

The DEF is read with the platform's layer map and the LEF views, and each
LEF macro is then replaced by its layout from the GDS libraries. Macros that
have no layout stay as empty cells only where --allow-empty names them.
Exits 1 on any macro without a layout that is not allowed, or on a read
that produced no wiring.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def lef_via_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of macros without layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.lyt)
    # LEF paths count from the DEF's folder, so the LEFs are named here in
    # full. The options hand out copies, hence the write-back.
    lefs = [os.path.abspath(path) for path in arguments.lef]
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"merge_gds: FAIL, {len(tops)} top cells after reading the DEF", file=sys.stderr)
        return 1
    top = tops[0]

    library = db.Layout()
    for path in arguments.gds:
        library.read(path)

    # Without its LEFs a DEF still reads, but its wires lose the LEF's vias.
    macros = lef_macros(lefs)
    lef_vias = lef_via_names(lefs[0])
    if not any(layout.has_cell("VIA_" + name) for name in lef_vias):
        print("merge_gds: FAIL, none of the technology LEF's vias was read", file=sys.stderr)
        return 1

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is not None:
            cell.ghost_cell = False
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif allowed is not None and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            empty.append(cell.name)
        else:
            missing.append(cell.name)

    if missing:
        print(f"merge_gds: FAIL, no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
    vias = [cell.name for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and cell.name not in macros]
    if shapes == 0:
        print(f"merge_gds: FAIL, the top cell holds {shapes} shapes and {len(vias)} via cells",
              file=sys.stderr)
        return 1

    layout.write(arguments.out)
    print(f"merge_gds: {replaced} cells from GDS, {len(empty)} left empty "
          f"({', '.join(sorted(empty)) or 'none'}), {len(vias)} via cells, {shapes} shapes in {top.name}, "
          f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
